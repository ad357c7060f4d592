// Reset testbench of dce_top
`timescale 1ns/1ps

module reset_tb;

  localparam logic [7:0] REG_CTRL   = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h0C;

  localparam int STATUS_CORE_RESET    = 0;
  localparam int STATUS_IDLE          = 3;
  localparam int STATUS_CORE_IN_RESET = 6;

  localparam int PHASES        = 5;
  localparam int QUIET_CYCLES  = 2000;
  localparam int FINISH_CYCLES = 20000;
  localparam int ACT_CYCLES    = 8;
  localparam int HOLD_CYCLES   = 24;
  localparam int WARM_CYCLES   = 50;
  localparam int GAP_CYCLES    = 200;
  localparam int STREAM_DEPTH  = 1 << 16;
  localparam int EXPECT_DEPTH  = 1 << 16;

  // clocks

  real core_period = 1.176;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real TCK_PERIOD    = 20.0;
  localparam real FABRIC_SKEW   = FABRIC_PERIOD / 8.0;
  localparam real TCK_SKEW      = TCK_PERIOD / 8.0;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck   = 1'b0;

  event core_sample;
  event core_drive;
  event fabric_sample;

  function automatic realtime ps(input longint value);
    return value / 1000.0;
  endfunction

  // Place every rising edge at its exact time in whole picoseconds, so that
  // a period finer than the time precision does not drift.
  initial begin : core_clock
    longint count;
    longint rise;
    longint next_rise;
    longint skew;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    count = 0;
    rise = 419;
    forever begin
      next_rise = 419 + longint'(real'(count + 1) * core_period * 1000.0);
      skew = (next_rise - rise) / 8;
      if (skew < 1)
        skew = 1;
      #(ps(rise - skew) - $realtime);
      -> core_sample;
      #(ps(skew));
      core_clk = 1'b1;
      #(ps(skew));
      -> core_drive;
      #(ps((next_rise - rise) / 2 - skew));
      core_clk = 1'b0;
      rise = next_rise;
      count++;
    end
  end

  initial begin : fabric_clock
    #(1.237 - FABRIC_SKEW);
    forever begin
      -> fabric_sample;
      #(FABRIC_SKEW);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0 - FABRIC_SKEW);
    end
  end

  initial begin : tck_clock
    #(6.571);
    forever begin
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_SKEW);
  endtask

  task automatic tck_step();
    @(negedge jtag_tck);
    #(TCK_SKEW);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // design under test

  logic         core_por_n    = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic         jtag_trst_n   = 1'b0;
  logic         jtag_tms      = 1'b1;
  logic         jtag_tdi      = 1'b0;
  wire          jtag_tdo;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [88:0]  scan_in       = '0;
  wire  [88:0]  scan_out;

  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tlast  = 1'b0;

  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  wire  [47:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire          m_axi_wvalid;
  logic         m_axi_wready  = 1'b1;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  logic         m_axi_bvalid  = 1'b0;
  wire          m_axi_bready;
  logic [1:0]   m_axi_bresp   = 2'b00;

  wire          sts_valid;
  logic         sts_ready     = 1'b1;
  wire  [63:0]  sts_data;

  logic         ahb_hsel      = 1'b0;
  logic [7:0]   ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  dce_top dut (
    .core_clk      (core_clk),
    .core_por_n    (core_por_n),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_data      (sts_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // phase verdicts

  int    phase          = 0;
  string phase_title    = "";
  string phase_reason   = "";
  int    phase_failures = 0;
  int    verdicts       = 0;
  string failed_phases [$];

  function automatic void flag(input string reason);
    phase_failures++;
    if (phase_reason == "")
      phase_reason = $sformatf("%s, at %0.3f ns", reason, $realtime);
    $display("phase %0d: error: %s, at %0.3f ns", phase, reason, $realtime);
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] phase %0d: %s", $realtime, phase, text);
  endfunction

  // case

  string       stream_file = "tests/cases/sustained.stream.hex";
  string       expect_file = "";
  logic [131:0] stream_mem [STREAM_DEPTH];
  logic [319:0] expect_mem [EXPECT_DEPTH];
  int          chunk_first  [PHASES];
  int          chunk_beats  [PHASES];
  int          chunk_tag    [PHASES];
  logic [63:0] chunk_record [PHASES];

  // read the first chunks and their expected records
  function automatic bit load_case();
    int fd;
    int beat;
    int line;
    int start;
    int chunk;
    logic [3:0] flags;

    void'($value$plusargs("case=%s", stream_file));
    if (stream_file.len() < 11 || stream_file.substr(stream_file.len() - 11, stream_file.len() - 1) != ".stream.hex") begin
      $display("reset_tb: case %s is not a .stream.hex file", stream_file);
      return 1'b0;
    end
    expect_file = {stream_file.substr(0, stream_file.len() - 12), ".expect.hex"};
    fd = $fopen(stream_file, "r");
    if (fd == 0) begin
      $display("reset_tb: case file %s is missing", stream_file);
      return 1'b0;
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      $display("reset_tb: case file %s is missing", expect_file);
      return 1'b0;
    end
    $fclose(fd);

    // Fill with a marker first, so that a short file is seen.
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = {4'hE, 128'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'hE, 316'h0};
    $readmemh(stream_file, stream_mem);
    $readmemh(expect_file, expect_mem);

    // split the first packets
    beat = 0;
    start = 0;
    chunk = 0;
    while (chunk < PHASES) begin
      if (beat >= STREAM_DEPTH) begin
        $display("reset_tb: %s has no end line", stream_file);
        return 1'b0;
      end
      flags = stream_mem[beat][131:128];
      if (flags > 4'h1) begin
        $display("reset_tb: %s ends or is malformed at beat %0d (flags %h) before %0d chunks",
                 stream_file, beat, flags, PHASES);
        return 1'b0;
      end
      if (flags[0]) begin
        chunk_first[chunk] = start;
        chunk_beats[chunk] = beat - start + 1;
        chunk_tag[chunk] = int'(stream_mem[start][15:0]);
        chunk++;
        start = beat + 1;
      end
      beat++;
    end

    // one status line per chunk, followed by its write beats
    line = 0;
    for (int i = 0; i < PHASES; i++) begin
      if (expect_mem[line][319:316] != 4'h1) begin
        $display("reset_tb: %s line %0d is not the status line of chunk %0d", expect_file, line, i);
        return 1'b0;
      end
      chunk_record[i] = expect_mem[line][63:0];
      if (int'(chunk_record[i][15:0]) != chunk_tag[i]) begin
        $display("reset_tb: chunk %0d has tag %0d in the stream and %0d in %s",
                 i, chunk_tag[i], chunk_record[i][15:0], expect_file);
        return 1'b0;
      end
      line += 1 + int'(expect_mem[line][127:112]);
    end
    $display("reset_tb: case %s, chunks of %0d, %0d, %0d, %0d and %0d beats", stream_file,
             chunk_beats[0], chunk_beats[1], chunk_beats[2], chunk_beats[3], chunk_beats[4]);
    return 1'b1;
  endfunction

  // core-side models

  longint cycle          = 0;
  longint release_cycle  = 0;
  string  release_name   = "the resets";
  bit     models_on      = 1'b0;
  bit     beats_closed   = 1'b0;
  bit     flush_slave    = 1'b0;
  int     next_chunk     = -1;
  int     source_chunk   = -1;
  int     source_beat    = 0;
  int     beats_taken    = 0;
  int     closed_beats   = 0;
  int     records        = 0;
  bit     record_seen [PHASES];
  bit     chunk_sent  [PHASES];
  int     aw_count       = 0;
  int     bursts_done    = 0;
  int     b_count        = 0;

  logic         drive_tvalid  = 1'b0;
  logic [127:0] drive_tdata   = '0;
  logic         drive_tlast   = 1'b0;
  logic         drive_bvalid  = 1'b0;

  // sample before the rising edge, leave new inputs for the drive point
  always @(core_sample) begin : core_side
    bit beat_taken;
    bit record_taken;
    int owed;

    cycle++;
    beat_taken = s_axis_tvalid && s_axis_tready;
    record_taken = sts_valid && sts_ready;

    // stream source
    if (models_on && beat_taken && source_chunk >= 0) begin
      beats_taken++;
      if (beats_closed) begin
        closed_beats++;
        if (closed_beats == 1)
          flag($sformatf("beat %0d of tag %0d accepted before ENABLE was written, at core cycle %0d, %0d cycles after %s released",
                         source_beat, chunk_tag[source_chunk], cycle, cycle - release_cycle, release_name));
      end
      if (source_beat == chunk_beats[source_chunk] - 1) begin
        chunk_sent[source_chunk] = 1'b1;
        source_chunk = -1;
      end else begin
        source_beat++;
      end
    end
    if (source_chunk < 0 && next_chunk >= 0) begin
      source_chunk = next_chunk;
      source_beat = 0;
      next_chunk = -1;
    end
    drive_tvalid = source_chunk >= 0;
    if (source_chunk >= 0) begin
      drive_tdata = stream_mem[chunk_first[source_chunk] + source_beat][127:0];
      drive_tlast = stream_mem[chunk_first[source_chunk] + source_beat][128];
    end else begin
      drive_tdata = '0;
      drive_tlast = 1'b0;
    end

    // write slave, OKAY to every burst in order
    if (flush_slave) begin
      aw_count = 0;
      bursts_done = 0;
      b_count = 0;
      flush_slave = 1'b0;
    end
    if (models_on) begin
      if (m_axi_bvalid && m_axi_bready)
        b_count++;
      if (m_axi_awvalid && m_axi_awready)
        aw_count++;
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
        bursts_done++;
      owed = ((aw_count < bursts_done) ? aw_count : bursts_done) - b_count;
      drive_bvalid = owed > 0;
    end else begin
      drive_bvalid = 1'b0;
    end

    // status sink
    if (models_on && record_taken) begin
      int chunk;
      records++;
      chunk = -1;
      for (int i = 0; i < PHASES; i++)
        if (int'(sts_data[15:0]) == chunk_tag[i])
          chunk = i;
      if (chunk < 0)
        flag($sformatf("status record %h has a tag of no chunk sent", sts_data));
      else if (record_seen[chunk])
        flag($sformatf("second status record for tag %0d", chunk_tag[chunk]));
      else if (!chunk_sent[chunk])
        flag($sformatf("status record for tag %0d before its last beat was taken", chunk_tag[chunk]));
      else if (sts_data !== chunk_record[chunk])
        flag($sformatf("tag %0d: status record %h, expected %h", chunk_tag[chunk], sts_data, chunk_record[chunk]));
      if (chunk >= 0)
        record_seen[chunk] = 1'b1;
    end
  end

  always @(core_drive) begin : core_inputs
    s_axis_tvalid = drive_tvalid;
    s_axis_tdata  = drive_tdata;
    s_axis_tlast  = drive_tlast;
    m_axi_bvalid  = drive_bvalid;
  end

  // AHB-Lite master

  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    // address phase
    fabric_step();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;

    // data phase, sampled before the edge that ends it
    fabric_step();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(fabric_sample);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      flag($sformatf("AHB data phase at %h: hreadyout %b, hresp %b", addr, ahb_hreadyout, ahb_hresp));
    @(posedge fabric_clk);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want,
                                 input string name);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== want)
      flag($sformatf("%s reads %h, expected %h under mask %h", name, value, want, mask));
    else
      note($sformatf("%s reads %h", name, value));
  endtask

  // poll STATUS until a bit reaches a value
  task automatic poll_status(input int index, input bit value, input int limit, input string name);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[index] === value) begin
        note($sformatf("STATUS.%s reads %0d (STATUS %h)", name, value, status));
        return;
      end
      repeat (8) @(posedge fabric_clk);
    end
    flag($sformatf("STATUS.%s did not read %0d in %0d polls", name, value, limit));
  endtask

  // phase steps

  task automatic begin_phase(input int number, input string title);
    phase = number;
    phase_title = title;
    phase_reason = "";
    phase_failures = 0;
    closed_beats = 0;
    $display("phase %0d: %s", number, title);
  endtask

  task automatic end_phase();
    verdicts++;
    if (phase_failures == 0) begin
      $display("phase %0d: PASS (%0d beats, %0d status records so far)", phase, beats_taken, records);
    end else begin
      $display("phase %0d: FAIL, %0d errors, first: %s", phase, phase_failures, phase_reason);
      failed_phases.push_back($sformatf("phase %0d: %s", phase, phase_reason));
    end
  endtask

  // Present the phase's chunk once the reset has acted. The handshake
  // outputs must already be low, because the engine was idle.
  task automatic present_in_reset(input int chunk, input bit closed);
    if (s_axis_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || sts_valid !== 1'b0)
      flag($sformatf("handshake outputs in reset: tready %b, awvalid %b, wvalid %b, sts_valid %b",
                     s_axis_tready, m_axi_awvalid, m_axi_wvalid, sts_valid));
    beats_closed = closed;
    next_chunk = chunk;
    note($sformatf("tag %0d presented (%0d beats)", chunk_tag[chunk], chunk_beats[chunk]));
  endtask

  // wait until the chunk is taken whole and its record has arrived
  task automatic wait_chunk(input int chunk, input string from);
    longint start;
    string  taken;
    string  record;
    start = cycle;
    while (!(chunk_sent[chunk] && record_seen[chunk])) begin
      @(negedge core_clk);
      if (cycle - start > FINISH_CYCLES) begin
        taken = "taken whole";
        if (!chunk_sent[chunk])
          taken = $sformatf("%0d of %0d beats taken", source_beat, chunk_beats[chunk]);
        record = "no record";
        if (record_seen[chunk])
          record = "record seen";
        flag($sformatf("tag %0d not finished %0d core cycles after %s: %s, %s", chunk_tag[chunk], FINISH_CYCLES,
                       from, taken, record));
        return;
      end
    end
    note($sformatf("tag %0d taken whole and its record in %0d core cycles after %s", chunk_tag[chunk],
                   cycle - start, from));
  endtask

  // wait out the quiet window, then check that ENABLE starts the chunk
  task automatic quiet_then_enable(input int chunk);
    while (cycle - release_cycle < QUIET_CYCLES)
      @(negedge core_clk);
    note($sformatf("%0d core cycles since %s released, %0d beats accepted", cycle - release_cycle,
                   release_name, closed_beats));
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    beats_closed = 1'b0;
    ahb_write(REG_CTRL, 32'h1);
    note("CTRL.ENABLE written");
    wait_chunk(chunk, "the ENABLE write");
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_por_n = 1'b1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    release_name = "core_por_n and core_rst_n";
  endtask

  task automatic release_fabric();
    fabric_step();
    fabric_rst_n = 1'b1;
    release_cycle = cycle;
    release_name = "fabric_rst_n";
  endtask

  // phases

  task automatic phase_power_up();
    begin_phase(1, "power-up from a random start");
    core_cycles(ACT_CYCLES);
    models_on = 1'b1;
    present_in_reset(0, 1'b1);
    core_cycles(HOLD_CYCLES - ACT_CYCLES);

    // The design's assertions judge it only from here, because it starts
    // from random state.
    $asserton;
    release_core();
    release_fabric();
    tck_step();
    jtag_trst_n = 1'b1;
    release_cycle = cycle;
    release_name = "jtag_trst_n";
    note("resets released");
    quiet_then_enable(0);
    end_phase();
  endtask

  task automatic phase_power_up_again();
    begin_phase(2, "power-up sequence on a running engine");
    poll_status(STATUS_IDLE, 1'b1, 100, "IDLE");
    @(negedge core_clk);
    core_por_n = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(ACT_CYCLES);
    flush_slave = 1'b1;
    present_in_reset(1, 1'b1);
    core_cycles(HOLD_CYCLES - ACT_CYCLES);
    release_core();
    release_fabric();
    note("resets released");
    quiet_then_enable(1);
    end_phase();
  endtask

  task automatic phase_warm_in_fabric();
    begin_phase(3, "warm reset inside a fabric reset");
    poll_status(STATUS_IDLE, 1'b1, 100, "IDLE");
    fabric_step();
    fabric_rst_n = 1'b0;
    repeat (4) fabric_step();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(ACT_CYCLES);
    present_in_reset(2, 1'b1);
    core_cycles(WARM_CYCLES - ACT_CYCLES);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    release_name = "core_rst_n";
    note("core_rst_n released");
    core_cycles(GAP_CYCLES);
    release_fabric();
    note("fabric_rst_n released");
    quiet_then_enable(2);
    end_phase();
  endtask

  task automatic phase_disable_in_warm();
    begin_phase(4, "warm reset with ENABLE cleared during it");
    poll_status(STATUS_IDLE, 1'b1, 100, "IDLE");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(ACT_CYCLES);
    present_in_reset(3, 1'b1);
    poll_status(STATUS_CORE_IN_RESET, 1'b1, 50, "CORE_IN_RESET");
    ahb_write(REG_CTRL, 32'h0);
    note("CTRL written with ENABLE 0");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    release_name = "core_rst_n";
    note("core_rst_n released");
    quiet_then_enable(3);
    end_phase();
  endtask

  task automatic phase_cold_resend();
    begin_phase(5, "cold reset alone, configuration sent again");
    poll_status(STATUS_IDLE, 1'b1, 100, "IDLE");
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_RESET);
    expect_register(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h0, "STATUS after clearing CORE_RESET");
    @(negedge core_clk);
    core_por_n = 1'b0;
    core_cycles(ACT_CYCLES);
    flush_slave = 1'b1;
    present_in_reset(4, 1'b0);
    core_cycles(HOLD_CYCLES - ACT_CYCLES);
    core_por_n = 1'b1;
    release_cycle = cycle;
    release_name = "core_por_n";
    note("core_por_n released");
    wait_chunk(4, "the release");
    expect_register(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET,
                    "STATUS after the cold reset");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    end_phase();
  endtask

  // main

  longint watchdog_ns = 400_000;

  initial begin : main
    // Random start: the design's assertions stay off until the resets act.
    $assertoff;
    $display("reset_tb: core clock %0.3f ns, fabric clock %0.1f ns, TCK %0.1f ns", core_period, FABRIC_PERIOD,
             TCK_PERIOD);
    if (!load_case()) begin
      $display("reset_tb: FAIL (case not loaded)");
      $fatal(1, "case not loaded");
    end
    foreach (record_seen[i]) begin
      record_seen[i] = 1'b0;
      chunk_sent[i] = 1'b0;
    end

    phase_power_up();
    phase_power_up_again();
    phase_warm_in_fabric();
    phase_disable_in_warm();
    phase_cold_resend();

    $display("reset_tb: %0d beats accepted, %0d status records, %0d of %0d verdicts", beats_taken, records,
             verdicts, PHASES);
    if (verdicts == PHASES && failed_phases.size() == 0) begin
      $display("reset_tb: PASS");
      $finish(0);
    end else begin
      foreach (failed_phases[i])
        $display("reset_tb: FAIL %s", failed_phases[i]);
      if (verdicts != PHASES)
        $display("reset_tb: FAIL, %0d verdicts of %0d", verdicts, PHASES);
      $fatal(1, "reset_tb failed");
    end
  end

  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    $display("reset_tb: FAIL phase %0d (%s): watchdog after %0d ns", phase, phase_title, watchdog_ns);
    $fatal(1, "watchdog");
  end

endmodule
