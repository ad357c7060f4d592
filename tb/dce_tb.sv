// Maar-DCE top-level testbench
`timescale 1ns/1ps

module dce_tb;

  // chunk states
  localparam int ST_IDLE    = 0;
  localparam int ST_QUEUED  = 1;
  localparam int ST_SENDING = 2;
  localparam int ST_SENT    = 3;
  localparam int ST_DONE    = 4;
  localparam int ST_CUT     = 5;

  // register offsets
  localparam logic [7:0] REG_ID     = 8'h00;
  localparam logic [7:0] REG_CTRL   = 8'h04;
  localparam logic [7:0] REG_CMD    = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_CHUNKS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h14;
  localparam logic [7:0] REG_BYTES  = 8'h18;

  // STATUS bits
  localparam int ST_CORE_RESET    = 0;
  localparam int ST_CFG_BUSY      = 1;
  localparam int ST_CMD_BUSY      = 2;
  localparam int ST_IDLE_BIT      = 3;
  localparam int ST_BIST_DONE     = 4;
  localparam int ST_BIST_FAIL     = 5;
  localparam int ST_CORE_IN_RESET = 6;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_FAULT  = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam logic [31:0] ID_VALUE     = 32'h4443_4502;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DCE_0001;

  localparam int STREAM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int MAX_CHUNKS   = 4096;

  // clocks

  // Every model samples the ports a skew before the rising edge of its clock
  // and drives them a skew after it, so that no port is read or moved in the
  // time step of an edge. The skew is an eighth of the period.
  real core_period = 1.176;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real TCK_PERIOD    = 20.0;
  localparam real FABRIC_SKEW   = FABRIC_PERIOD / 8.0;
  localparam real TCK_SKEW      = TCK_PERIOD / 8.0;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck   = 1'b0;

  event core_smp;
  event core_drv;
  event fabric_smp;
  event tck_smp;

  function automatic realtime ps(input longint value);
    return value / 1000.0;
  endfunction

  // Place each rising edge at its exact time in whole picoseconds, so that a
  // period finer than the time precision does not drift.
  initial begin : core_clock
    longint k;
    longint rise;
    longint next_rise;
    longint skew;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    k = 0;
    rise = 313;
    forever begin
      next_rise = 313 + longint'(real'(k + 1) * core_period * 1000.0);
      skew = (next_rise - rise) / 8;
      if (skew < 1)
        skew = 1;
      #(ps(rise - skew) - $realtime);
      -> core_smp;
      #(ps(skew));
      core_clk = 1'b1;
      #(ps(skew));
      -> core_drv;
      #(ps((next_rise - rise) / 2 - skew));
      core_clk = 1'b0;
      rise = next_rise;
      k++;
    end
  end

  initial begin : fabric_clock
    #(0.771 - FABRIC_SKEW);
    forever begin
      -> fabric_smp;
      #(FABRIC_SKEW);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0 - FABRIC_SKEW);
    end
  end

  initial begin : tck_clock
    #(3.137 - TCK_SKEW);
    forever begin
      -> tck_smp;
      #(TCK_SKEW);
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
      #(TCK_PERIOD / 2.0 - TCK_SKEW);
    end
  end

  // step to the drive point after the next rising edge
  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_SKEW);
  endtask

  // step to the drive point after the next falling edge of TCK
  task automatic tck_step();
    @(negedge jtag_tck);
    #(TCK_SKEW);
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
  logic         m_axi_awready = 1'b0;
  wire  [47:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire          m_axi_wvalid;
  logic         m_axi_wready  = 1'b0;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  logic         m_axi_bvalid  = 1'b0;
  wire          m_axi_bready;
  logic [1:0]   m_axi_bresp   = 2'b00;

  wire          sts_valid;
  logic         sts_ready     = 1'b0;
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

  // failure reporting

  int error_count = 0;

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // case storage

  string case_dir = "tests/cases";
  string case_name = "";

  logic [131:0] stream_mem [STREAM_DEPTH];
  logic [319:0] expect_mem [EXPECT_DEPTH];

  int          n_chunks = 0;
  int          c_first      [MAX_CHUNKS];
  int          c_beats      [MAX_CHUNKS];
  int          c_tag        [MAX_CHUNKS];
  int          c_out_len    [MAX_CHUNKS];
  int          c_lit_count  [MAX_CHUNKS];
  int          c_tok_count  [MAX_CHUNKS];
  int          c_match_count[MAX_CHUNKS];
  logic [47:0] c_addr       [MAX_CHUNKS];
  logic [63:0] c_status     [MAX_CHUNKS];
  int          c_data_beats [MAX_CHUNKS];
  int          c_line       [MAX_CHUNKS];
  int          tag_chunk    [int];

  // per-chunk run state
  int          c_state      [MAX_CHUNKS];
  longint      c_start_cycle[MAX_CHUNKS];
  bit          c_bound      [MAX_CHUNKS];
  bit          c_data_ok    [MAX_CHUNKS];
  bit          c_b_done     [MAX_CHUNKS];
  logic [1:0]  c_bresp      [MAX_CHUNKS];
  int          c_sends      [MAX_CHUNKS];
  int          packets_in       = 0;
  realtime     packet_in_time [MAX_CHUNKS];

  function automatic int code_of(input logic [63:0] record);
    return int'(record[19:16]);
  endfunction

  function automatic logic [31:0] beat_mask(input int out_len, input int beat);
    int valid_bytes;
    valid_bytes = out_len - 32 * beat;
    if (valid_bytes >= 32)
      return 32'hFFFF_FFFF;
    if (valid_bytes <= 0)
      return 32'h0;
    return (32'h1 << valid_bytes) - 32'h1;
  endfunction

  // load a case and index its chunks
  task automatic load_case(input string name);
    string stream_file;
    string expect_file;
    int    fd;
    int    beat;
    int    line;
    int    start;
    logic [3:0] flags;

    case_name = name;
    stream_file = {case_dir, "/", name, ".stream.hex"};
    expect_file = {case_dir, "/", name, ".expect.hex"};
    $display("case %s: loading %s", name, stream_file);

    fd = $fopen(stream_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", stream_file));
      return;
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      return;
    end
    $fclose(fd);

    // Fill with a marker first, so a short file shows up as a missing end line.
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = {4'hE, 128'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'hE, 316'h0};
    $readmemh(stream_file, stream_mem);
    $readmemh(expect_file, expect_mem);

    // split the stream into packets
    n_chunks = 0;
    beat = 0;
    start = 0;
    tag_chunk.delete();
    forever begin
      if (beat >= STREAM_DEPTH) begin
        fail($sformatf("%s has no end line", stream_file));
        return;
      end
      flags = stream_mem[beat][131:128];
      if (flags == 4'hF)
        break;
      if (flags > 4'h1) begin
        fail($sformatf("%s: beat %0d has flags %h", stream_file, beat, flags));
        return;
      end
      if (flags[0]) begin
        if (n_chunks >= MAX_CHUNKS) begin
          fail("case has too many chunks for the bench");
          return;
        end
        c_first[n_chunks] = start;
        c_beats[n_chunks] = beat - start + 1;
        c_tag[n_chunks] = int'(stream_mem[start][15:0]);
        c_out_len[n_chunks] = int'(stream_mem[start][28:16]);
        c_lit_count[n_chunks] = int'(stream_mem[start][44:32]);
        c_tok_count[n_chunks] = int'(stream_mem[start][60:48]);
        c_match_count[n_chunks] = int'(stream_mem[start][76:64]);
        c_addr[n_chunks] = (beat > start) ? stream_mem[start + 1][47:0] : 48'h0;
        n_chunks++;
        start = beat + 1;
      end
      beat++;
    end
    if (start != beat) begin
      fail($sformatf("%s ends inside a packet", stream_file));
      return;
    end
    if (n_chunks == 0) begin
      fail($sformatf("%s holds no chunk", stream_file));
      return;
    end

    // read one expected record per chunk, in stream order
    line = 0;
    for (int i = 0; i < n_chunks; i++) begin
      logic [319:0] entry;
      int tag;
      entry = expect_mem[line];
      if (entry[319:316] != 4'h1) begin
        fail($sformatf("%s line %0d: status line expected for chunk %0d", expect_file, line, i));
        return;
      end
      c_status[i] = entry[63:0];
      tag = int'(entry[15:0]);
      if (tag != c_tag[i]) begin
        fail($sformatf("%s: chunk %0d has tag %0d in the stream and %0d in the expected file",
                       case_name, i, c_tag[i], tag));
        return;
      end
      if (tag_chunk.exists(tag)) begin
        fail($sformatf("%s: tag %0d is used twice", case_name, tag));
        return;
      end
      tag_chunk[tag] = i;
      c_data_beats[i] = int'(entry[127:112]);
      c_line[i] = line + 1;
      if (code_of(c_status[i]) == 0) begin
        if (entry[111:64] != c_addr[i] || c_out_len[i] != int'(c_status[i][44:32]) ||
            c_data_beats[i] != (c_out_len[i] + 31) / 32) begin
          fail($sformatf("%s: chunk %0d (tag %0d) header and expected record disagree", case_name, i, tag));
          return;
        end
      end else if (c_data_beats[i] != 0) begin
        fail($sformatf("%s: error chunk %0d (tag %0d) has data beats", case_name, i, tag));
        return;
      end
      for (int k = 0; k < c_data_beats[i]; k++) begin
        entry = expect_mem[line + 1 + k];
        if (entry[319:316] != 4'h2 || entry[303:256] != c_addr[i] + 48'(32 * k)) begin
          fail($sformatf("%s line %0d: data beat %0d of tag %0d is malformed", expect_file, line + 1 + k, k, tag));
          return;
        end
      end
      line += 1 + c_data_beats[i];
      if (line >= EXPECT_DEPTH) begin
        fail($sformatf("%s is too long for the bench", expect_file));
        return;
      end
    end
    if (expect_mem[line][319:316] != 4'hF) begin
      fail($sformatf("%s: end line expected at line %0d", expect_file, line));
      return;
    end

    for (int i = 0; i < n_chunks; i++) begin
      c_state[i] = ST_IDLE;
      c_sends[i] = 0;
    end
    $display("case %s: %0d chunks, %0d beats, last chunk %0d beats", name, n_chunks, beat,
             c_beats[n_chunks - 1]);
  endtask

  // run controls

  int          gap_pct       = 0;
  int          awready_pct   = 100;
  int          wready_pct    = 100;
  int          sts_ready_pct = 100;
  int          bdelay_max    = 0;
  bit          exokay_mix    = 1'b0;
  bit          slverr_on     = 1'b0;
  logic [47:0] slverr_addr   = '0;
  bit          decerr_on     = 1'b0;
  logic [47:0] decerr_addr   = '0;
  bit          hold_aw       = 1'b0;
  bit          hold_w        = 1'b0;
  bit          hold_sts      = 1'b0;
  bit          hold_b        = 1'b0;
  logic [3:0]  cfg_awcache   = 4'h0;
  logic [2:0]  cfg_awprot    = 3'h0;

  bit          checks_on        = 1'b0;
  bit          verbose          = 1'b0;
  bit          enable_written   = 1'b0;
  bit          disable_taken    = 1'b0;
  bit          stream_hold      = 1'b0;
  bit          stream_abort     = 1'b0;

  // core-side bench state

  longint      cycle            = 0;
  realtime     first_sample_time = 0.0;
  realtime     last_sample_time  = 0.0;
  longint      last_progress    = 0;
  int          send_queue [$];
  int          cur_chunk        = -1;
  int          cur_beat         = 0;
  int          beats_taken      = 0;
  int          status_count     = 0;
  realtime     last_beat_time   = -1.0;
  realtime     first_w_time     = -1.0;
  realtime     first_aw_time    = -1.0;
  longint      first_beat_cycle = -1;
  longint      last_status_cycle = -1;
  longint      out_bytes        = 0;
  int          code_seen [16];

  // counters as the engine should hold them
  longint      tally_chunks     = 0;
  longint      tally_errors     = 0;
  longint      tally_bytes      = 0;

  // write slave
  int          aw_count         = 0;
  int          w_burst          = 0;
  int          w_beat           = 0;
  int          w_total          = 0;
  int          b_count          = 0;
  int          b_queued         = 0;
  int          max_outstanding  = 0;
  logic [47:0] burst_addr  [int];
  int          burst_len   [int];
  int          burst_chunk [int];
  longint      b_ready_at  [$];
  int          b_burst     [$];
  logic [255:0] mem_data   [longint];

  // previous-cycle samples for the stability rules
  logic         prev_awvalid  = 1'b0;
  logic         prev_awready  = 1'b0;
  logic [47:0]  prev_awaddr;
  logic [7:0]   prev_awlen;
  logic [2:0]   prev_awsize;
  logic [1:0]   prev_awburst;
  logic [3:0]   prev_awcache;
  logic [2:0]   prev_awprot;
  logic         prev_wvalid   = 1'b0;
  logic         prev_wready   = 1'b0;
  logic [255:0] prev_wdata;
  logic [31:0]  prev_wstrb;
  logic         prev_wlast;
  logic         prev_sts_valid = 1'b0;
  logic         prev_sts_ready = 1'b0;
  logic [63:0]  prev_sts_data;

  // reset windows
  bit          warm_active      = 1'b0;
  bit          warm_released    = 1'b0;
  bit          warm_transition  = 1'b0;
  bit          warm_cut_on      = 1'b0;
  bit          burst_zeroed     = 1'b0;
  int          warm_started     = 0;
  int          warm_last_data   = 0;
  bit          warm_sts_held    = 1'b0;
  bit          cold_active      = 1'b0;
  bit          cold_acted       = 1'b0;
  bit          slave_flush      = 1'b0;
  longint      bready_from      = 0;

  // BIST observation
  bit          bist_watch       = 1'b0;
  realtime     bist_start_times [$];
  realtime     bist_end_times   [$];
  realtime     bist_ready_times [$];

  function automatic logic [63:0] expected_record(input int ch);
    logic [63:0] record;
    record = c_status[ch];
    if (code_of(record) == 0 &&
        ((slverr_on && c_addr[ch] == slverr_addr) || (decerr_on && c_addr[ch] == decerr_addr))) begin
      record = '0;
      record[15:0] = 16'(c_tag[ch]);
      record[19:16] = 4'd9;
    end
    return record;
  endfunction

  function automatic logic [1:0] response_for(input logic [47:0] addr);
    if (slverr_on && addr == slverr_addr)
      return 2'b10;
    if (decerr_on && addr == decerr_addr)
      return 2'b11;
    if (exokay_mix && $urandom_range(3) == 0)
      return 2'b01;
    return 2'b00;
  endfunction

  // find the chunk in flight that a burst to this address belongs to
  function automatic int bind_burst(input int burst, input logic [47:0] addr, input int len);
    for (int i = 0; i < n_chunks; i++) begin
      if (c_addr[i] == addr && code_of(c_status[i]) == 0 && !c_bound[i] &&
          (c_state[i] == ST_SENDING || c_state[i] == ST_SENT || c_state[i] == ST_CUT) && c_start_cycle[i] >= 0) begin
        c_bound[i] = 1'b1;
        if (len != c_data_beats[i] - 1)
          fail($sformatf("burst to %h for tag %0d has awlen %0d, expected %0d",
                         addr, c_tag[i], len, c_data_beats[i] - 1));
        return i;
      end
    end
    fail($sformatf("burst %0d to %h matches no good chunk in flight", burst, addr));
    return -1;
  endfunction

  function automatic void check_beat(input int ch, input int beat, input logic [31:0] strb,
                                     input logic [255:0] data, input bit must_be_zero);
    logic [319:0] entry;
    logic [31:0]  want;
    if (ch < 0)
      return;
    if (beat >= c_data_beats[ch]) begin
      fail($sformatf("tag %0d: write beat %0d beyond its %0d beats", c_tag[ch], beat, c_data_beats[ch]));
      return;
    end
    entry = expect_mem[c_line[ch] + beat];
    want = beat_mask(c_out_len[ch], beat);
    if (must_be_zero) begin
      if (strb != 32'h0)
        fail($sformatf("tag %0d beat %0d: strobe %h after the warm reset acted, expected 0",
                       c_tag[ch], beat, strb));
      return;
    end
    if (strb != want)
      fail($sformatf("tag %0d beat %0d: strobe %h, expected %h", c_tag[ch], beat, strb, want));
    for (int j = 0; j < 32; j++) begin
      if (strb[j] && data[8 * j +: 8] != entry[8 * j +: 8]) begin
        fail($sformatf("tag %0d beat %0d byte %0d (address %h): got %h, expected %h",
                       c_tag[ch], beat, j, c_addr[ch] + 48'(32 * beat + j),
                       data[8 * j +: 8], entry[8 * j +: 8]));
        return;
      end
    end
  endfunction

  function automatic void store_beat(input logic [47:0] addr, input logic [31:0] strb, input logic [255:0] data);
    longint key;
    logic [255:0] old;
    key = longint'(addr >> 5);
    old = mem_data.exists(key) ? mem_data[key] : '0;
    for (int j = 0; j < 32; j++)
      if (strb[j])
        old[8 * j +: 8] = data[8 * j +: 8];
    mem_data[key] = old;
  endfunction

  // values for the core-side inputs, applied at the next drive point
  logic         drv_tvalid   = 1'b0;
  logic [127:0] drv_tdata    = '0;
  logic         drv_tlast    = 1'b0;
  logic         drv_awready  = 1'b0;
  logic         drv_wready   = 1'b0;
  logic         drv_bvalid   = 1'b0;
  logic [1:0]   drv_bresp    = 2'b00;
  logic         drv_sts_ready = 1'b0;

  // core-clock models and checkers, all in one block so that their order
  // within a cycle is fixed. The block samples before the rising edge and
  // leaves its new input values for the drive point after it.

  always @(core_smp) begin : core_side
    bit          beat_hs;
    bit          aw_hs;
    bit          w_hs;
    bit          b_hs;
    bit          sts_hs;
    bit          present;
    bit          sts_allowed;
    int          burst_len_now;
    logic [47:0] burst_addr_now;
    int          ch;
    bit          must_zero;
    bit          may_zero;

    cycle++;
    if (cycle == 1)
      first_sample_time = $realtime;
    last_sample_time = $realtime;
    beat_hs = s_axis_tvalid && s_axis_tready;
    aw_hs   = m_axi_awvalid && m_axi_awready;
    w_hs    = m_axi_wvalid && m_axi_wready;
    b_hs    = m_axi_bvalid && m_axi_bready;
    sts_hs  = sts_valid && sts_ready;

    // take stream beats
    if (beat_hs && cur_chunk >= 0) begin
      if (checks_on) begin
        if (!enable_written)
          fail("stream beat accepted while the engine is disabled");
        if (cur_beat == 0 && disable_taken)
          fail($sformatf("tag %0d started after ENABLE was cleared", c_tag[cur_chunk]));
      end
      if (cur_beat == 0) begin
        c_start_cycle[cur_chunk] = cycle;
        if (c_state[cur_chunk] == ST_QUEUED)
          c_state[cur_chunk] = ST_SENDING;
        if (bist_watch)
          bist_start_times.push_back($realtime);
      end
      if (bist_watch && s_axis_tlast)
        bist_end_times.push_back($realtime);
      if (s_axis_tlast) begin
        if (packets_in < MAX_CHUNKS)
          packet_in_time[packets_in] = $realtime;
        packets_in++;
        if (verbose)
          $display("%0.1f ns: tag %0d in", $realtime, c_tag[cur_chunk]);
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_time = $realtime;
      beats_taken++;
      last_progress = cycle;
    end
    if (bist_watch && s_axis_tready)
      bist_ready_times.push_back($realtime);
    if (checks_on && (warm_active || cold_acted) && s_axis_tready)
      fail("s_axis_tready high while the core is in reset");

    // present the next beat
    if (stream_abort) begin
      if (cur_chunk >= 0 && c_start_cycle[cur_chunk] >= 0 && c_state[cur_chunk] != ST_DONE)
        c_state[cur_chunk] = ST_CUT;
      else if (cur_chunk >= 0)
        send_queue.push_front(cur_chunk);
      cur_chunk = -1;
      stream_abort = 1'b0;
      present = 1'b0;
    end else begin
      if (beat_hs && cur_chunk >= 0) begin
        if (cur_beat == c_beats[cur_chunk] - 1) begin
          if (c_state[cur_chunk] == ST_SENDING)
            c_state[cur_chunk] = ST_SENT;
          cur_chunk = -1;
        end else begin
          cur_beat++;
        end
      end
      if (cur_chunk < 0 && !stream_hold && send_queue.size() > 0) begin
        cur_chunk = send_queue.pop_front();
        cur_beat = 0;
        c_start_cycle[cur_chunk] = -1;
      end
      if (cur_chunk < 0)
        present = 1'b0;
      else if (s_axis_tvalid && !beat_hs)
        present = 1'b1;
      else
        present = ($urandom_range(99) >= gap_pct);
    end
    drv_tvalid = present;
    if (present) begin
      drv_tdata = stream_mem[c_first[cur_chunk] + cur_beat][127:0];
      drv_tlast = stream_mem[c_first[cur_chunk] + cur_beat][128];
    end else begin
      drv_tlast = 1'b0;
    end

    // flush the write slave on a cold reset
    if (slave_flush) begin
      aw_count = 0;
      w_burst = 0;
      w_beat = 0;
      w_total = 0;
      b_count = 0;
      b_queued = 0;
      burst_addr.delete();
      burst_len.delete();
      burst_chunk.delete();
      b_ready_at.delete();
      b_burst.delete();
      warm_cut_on = 1'b0;
      burst_zeroed = 1'b0;
      slave_flush = 1'b0;
    end

    if (checks_on && !cold_active) begin
      // check handshake stability
      if (prev_awvalid && !prev_awready) begin
        if (!m_axi_awvalid)
          fail("m_axi_awvalid dropped before m_axi_awready");
        else if (m_axi_awaddr != prev_awaddr || m_axi_awlen != prev_awlen || m_axi_awsize != prev_awsize ||
                 m_axi_awburst != prev_awburst || m_axi_awcache != prev_awcache || m_axi_awprot != prev_awprot)
          fail("write address changed while waiting for m_axi_awready");
      end
      if (prev_wvalid && !prev_wready) begin
        if (!m_axi_wvalid)
          fail("m_axi_wvalid dropped before m_axi_wready");
        else if (m_axi_wdata != prev_wdata || m_axi_wstrb != prev_wstrb || m_axi_wlast != prev_wlast)
          fail("write beat changed while waiting for m_axi_wready");
      end
      if (prev_sts_valid && !prev_sts_ready) begin
        if (!sts_valid)
          fail("sts_valid dropped before sts_ready");
        else if (sts_data != prev_sts_data)
          fail("sts_data changed while waiting for sts_ready");
      end
      if (cycle >= bready_from && !m_axi_bready)
        fail("m_axi_bready low outside a cold reset");

      // check write address rules
      if (m_axi_awvalid && first_aw_time < 0)
        first_aw_time = $realtime;
      if (m_axi_awvalid) begin
        if (m_axi_awsize != 3'd5)
          fail($sformatf("m_axi_awsize %0d, expected 5", m_axi_awsize));
        if (m_axi_awburst != 2'b01)
          fail($sformatf("m_axi_awburst %0d, expected INCR", m_axi_awburst));
        if (m_axi_awaddr[11:0] != 12'h0)
          fail($sformatf("m_axi_awaddr %h is not 4 KB aligned", m_axi_awaddr));
        if (m_axi_awlen > 8'd127)
          fail($sformatf("m_axi_awlen %0d above 127", m_axi_awlen));
        if (m_axi_awcache != cfg_awcache || m_axi_awprot != cfg_awprot)
          fail($sformatf("m_axi_awcache/awprot %h/%h, CTRL holds %h/%h",
                         m_axi_awcache, m_axi_awprot, cfg_awcache, cfg_awprot));
        if (warm_active && aw_count >= warm_started)
          fail("new write address presented during a warm reset");
      end
      if (m_axi_wvalid) begin
        if (w_burst >= aw_count + (m_axi_awvalid ? 1 : 0))
          fail($sformatf("write beat of burst %0d sent before its address", w_burst));
        if (warm_active && w_burst >= warm_started)
          fail("write beat of a new burst during a warm reset");
      end

      // take a write response
      if (b_hs) begin
        ch = burst_chunk.exists(b_burst[0]) ? burst_chunk[b_burst[0]] : -1;
        if (ch >= 0) begin
          c_b_done[ch] = 1'b1;
          c_bresp[ch] = m_axi_bresp;
        end
        void'(b_burst.pop_front());
        void'(b_ready_at.pop_front());
        b_count++;
        last_progress = cycle;
      end

      // take a write address
      if (aw_hs) begin
        if (aw_count - b_count >= 4)
          fail($sformatf("fifth outstanding burst (address %h)", m_axi_awaddr));
        if (aw_count - b_count + 1 > max_outstanding)
          max_outstanding = aw_count - b_count + 1;
        if (verbose)
          $display("%0.1f ns: burst %0d to %h, %0d beats", $realtime, aw_count, m_axi_awaddr, m_axi_awlen + 1);
        burst_addr[aw_count] = m_axi_awaddr;
        burst_len[aw_count] = int'(m_axi_awlen);
        if (!burst_chunk.exists(aw_count))
          burst_chunk[aw_count] = bind_burst(aw_count, m_axi_awaddr, int'(m_axi_awlen));
        aw_count++;
        last_progress = cycle;
      end

      // take a write beat
      if (w_hs) begin
        if (w_burst < aw_count) begin
          burst_addr_now = burst_addr[w_burst];
          burst_len_now = burst_len[w_burst];
        end else begin
          burst_addr_now = m_axi_awaddr;
          burst_len_now = int'(m_axi_awlen);
          if (!burst_chunk.exists(w_burst))
            burst_chunk[w_burst] = bind_burst(w_burst, m_axi_awaddr, int'(m_axi_awlen));
        end
        if (first_w_time < 0)
          first_w_time = $realtime;
        if (m_axi_wlast != (w_beat == burst_len_now))
          fail($sformatf("m_axi_wlast %0d on beat %0d of a burst with awlen %0d",
                         m_axi_wlast, w_beat, burst_len_now));
        ch = burst_chunk[w_burst];

        // Between the assertion of a warm reset and its action any beat may
        // already carry zero strobes. After it, every beat of a started
        // burst past the presented one must.
        must_zero = warm_cut_on && w_burst < warm_started && w_total > warm_last_data;
        may_zero = must_zero ||
                   ((warm_transition || (warm_cut_on && w_burst < warm_started)) && m_axi_wstrb == 32'h0);
        if (may_zero) begin
          check_beat(ch, w_beat, m_axi_wstrb, m_axi_wdata, 1'b1);
          burst_zeroed = 1'b1;
          if (must_zero && ch >= 0 && c_state[ch] != ST_CUT)
            fail($sformatf("tag %0d has zero strobes but was not cut by the reset", c_tag[ch]));
        end else begin
          check_beat(ch, w_beat, m_axi_wstrb, m_axi_wdata, 1'b0);
        end
        store_beat(burst_addr_now + 48'(32 * w_beat), m_axi_wstrb, m_axi_wdata);
        w_total++;
        if (m_axi_wlast || w_beat >= burst_len_now) begin
          if (ch >= 0 && !burst_zeroed)
            c_data_ok[ch] = 1'b1;
          burst_zeroed = 1'b0;
          w_burst++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
        last_progress = cycle;
      end

      // queue responses for bursts with address and data both in
      while (b_queued < aw_count && b_queued < w_burst) begin
        b_burst.push_back(b_queued);
        b_ready_at.push_back(cycle + longint'($urandom_range(bdelay_max)));
        b_queued++;
      end
    end

    // drive the write slave
    if (cold_active) begin
      drv_awready = 1'b0;
      drv_wready = 1'b0;
      drv_bvalid = 1'b0;
    end else begin
      drv_awready = !hold_aw && ($urandom_range(99) < awready_pct);
      drv_wready = !hold_w && ($urandom_range(99) < wready_pct);
      if (m_axi_bvalid && !b_hs) begin
        drv_bvalid = 1'b1;
      end else if (b_burst.size() > 0 && cycle >= b_ready_at[0] && checks_on && !hold_b) begin
        drv_bvalid = 1'b1;
        drv_bresp = response_for(burst_addr[b_burst[0]]);
      end else begin
        drv_bvalid = 1'b0;
      end
    end

    // take status records
    if (checks_on && !cold_active) begin
      if (warm_active && sts_valid && !warm_sts_held)
        fail("sts_valid raised during a warm reset");
      if (sts_hs) begin
        int tag;
        logic [63:0] want;
        tag = int'(sts_data[15:0]);
        warm_sts_held = 1'b0;
        if (!tag_chunk.exists(tag)) begin
          fail($sformatf("status record %h has an unknown tag", sts_data));
        end else begin
          ch = tag_chunk[tag];
          want = expected_record(ch);
          if (c_state[ch] == ST_CUT)
            fail($sformatf("status record %h for tag %0d, a chunk cut by a reset", sts_data, tag));
          else if (c_state[ch] == ST_DONE)
            fail($sformatf("second status record for tag %0d", tag));
          else if (c_state[ch] != ST_SENDING && c_state[ch] != ST_SENT)
            fail($sformatf("status record for tag %0d, which was not sent", tag));
          else if (sts_data != want)
            fail($sformatf("tag %0d: status record %h, expected %h", tag, sts_data, want));
          else if (code_of(want) == 0 && !(c_data_ok[ch] && c_b_done[ch] && !c_bresp[ch][1]))
            fail($sformatf("tag %0d: status OK before its burst was written and answered", tag));
          else if (code_of(want) == 9 && !(c_b_done[ch] && c_bresp[ch][1]))
            fail($sformatf("tag %0d: status WRESP without an error response", tag));
          c_state[ch] = ST_DONE;
          code_seen[code_of(sts_data)]++;
          tally_chunks++;
          if (code_of(sts_data) != 0)
            tally_errors++;
          tally_bytes += longint'(sts_data[44:32]);
          out_bytes += longint'(sts_data[44:32]);
        end
        if (verbose)
          $display("%0.1f ns: status %h", $realtime, sts_data);
        status_count++;
        last_status_cycle = cycle;
        last_progress = cycle;
      end
    end
    drv_sts_ready = !hold_sts && !cold_active && ($urandom_range(99) < sts_ready_pct);

    // sample for the next cycle
    prev_awvalid   = m_axi_awvalid;
    prev_awready   = m_axi_awready;
    prev_awaddr    = m_axi_awaddr;
    prev_awlen     = m_axi_awlen;
    prev_awsize    = m_axi_awsize;
    prev_awburst   = m_axi_awburst;
    prev_awcache   = m_axi_awcache;
    prev_awprot    = m_axi_awprot;
    prev_wvalid    = m_axi_wvalid;
    prev_wready    = m_axi_wready;
    prev_wdata     = m_axi_wdata;
    prev_wstrb     = m_axi_wstrb;
    prev_wlast     = m_axi_wlast;
    prev_sts_valid = sts_valid;
    prev_sts_ready = sts_ready;
    prev_sts_data  = sts_data;

    // hold outputs low in a cold reset
    if (checks_on && cold_acted && (m_axi_awvalid || m_axi_wvalid || sts_valid || m_axi_bready))
      fail("write, status or response handshake active during a cold reset");

    // end the warm reset once the port side is done
    if (warm_active && warm_released && w_burst >= warm_started && b_count >= warm_started && !sts_valid)
      warm_active = 1'b0;
  end

  // apply the core-side inputs after the edge
  always @(core_drv) begin : core_drive
    s_axis_tvalid = drv_tvalid;
    s_axis_tdata  = drv_tdata;
    s_axis_tlast  = drv_tlast;
    m_axi_awready = drv_awready;
    m_axi_wready  = drv_wready;
    m_axi_bvalid  = drv_bvalid;
    m_axi_bresp   = drv_bresp;
    sts_ready     = drv_sts_ready;
  end

  // traffic control, called at falling edges of core_clk

  function automatic void queue_chunk(input int ch);
    if (c_state[ch] != ST_IDLE && c_state[ch] != ST_DONE && c_state[ch] != ST_CUT) begin
      fail($sformatf("tag %0d queued while still in flight", c_tag[ch]));
      return;
    end
    c_state[ch] = ST_QUEUED;
    c_start_cycle[ch] = -1;
    c_bound[ch] = 1'b0;
    c_data_ok[ch] = 1'b0;
    c_b_done[ch] = 1'b0;
    c_bresp[ch] = 2'b00;
    c_sends[ch]++;
    send_queue.push_back(ch);
  endfunction

  task automatic queue_range(input int first, input int last);
    @(negedge core_clk);
    for (int i = first; i <= last && i < n_chunks; i++)
      queue_chunk(i);
  endtask

  function automatic int chunks_pending();
    int pending;
    pending = 0;
    for (int i = 0; i < n_chunks; i++)
      if (c_state[i] == ST_QUEUED || c_state[i] == ST_SENDING || c_state[i] == ST_SENT)
        pending++;
    return pending;
  endfunction

  function automatic string pending_tags();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < n_chunks && shown < 8; i++) begin
      if (c_state[i] == ST_QUEUED || c_state[i] == ST_SENDING || c_state[i] == ST_SENT) begin
        text = {text, $sformatf(" %0d", c_tag[i])};
        shown++;
      end
    end
    return text;
  endfunction

  // wait until every queued chunk has its status, or fail after a stall
  task automatic wait_traffic(input int stall_cycles);
    forever begin
      @(negedge core_clk);
      if (chunks_pending() == 0 && send_queue.size() == 0 && cur_chunk < 0)
        break;
      if (cycle - last_progress > stall_cycles) begin
        fail($sformatf("no progress for %0d cycles, %0d chunks without status (tags%s), %0d beats taken",
                       stall_cycles, chunks_pending(), pending_tags(), beats_taken));
        break;
      end
    end
  endtask

  task automatic wait_statuses(input int count, input int stall_cycles);
    forever begin
      @(negedge core_clk);
      if (status_count >= count)
        break;
      if (cycle - last_progress > stall_cycles) begin
        fail($sformatf("no progress for %0d cycles waiting for %0d status records", stall_cycles, count));
        break;
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AHB-Lite master, zero-wait slave

  // sample the data phase before the edge that ends it
  task automatic ahb_data_phase(input logic [7:0] addr, output logic [31:0] rdata);
    @(fabric_smp);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB data phase at %h: hreadyout %b, hresp %b", addr, ahb_hreadyout, ahb_hresp));
    @(posedge fabric_clk);
  endtask

  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    // address phase
    fabric_step();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;

    // data phase
    fabric_step();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    ahb_data_phase(addr, rdata);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, 3'd2, data, unused);
  endtask

  task automatic ahb_write_sized(input logic [7:0] addr, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, size, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 3'd2, 32'h0, data);
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
  endtask

  // poll STATUS until a bit reaches a value
  task automatic ahb_poll(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
      repeat (16) @(posedge fabric_clk);
    end
    fail($sformatf("%s: STATUS bit %0d did not reach %0d", what, bit_index, value));
  endtask

  task automatic write_ctrl(input bit enable, input logic [3:0] cache, input logic [2:0] prot);
    cfg_awcache = cache;
    cfg_awprot = prot;
    ahb_write(REG_CTRL, {21'h0, prot, cache, 3'h0, enable});
    if (enable)
      enable_written = 1'b1;
  endtask

  task automatic check_counters(input string what);
    longint chunks;
    longint errors;
    longint bytes;
    chunks = tally_chunks;
    errors = tally_errors;
    bytes = tally_bytes;
    ahb_write(REG_CMD, 32'h1);
    ahb_poll(ST_CMD_BUSY, 1'b0, 200, {what, ": snapshot"});
    ahb_expect(REG_CHUNKS, 32'(chunks), {what, ": CHUNKS"});
    ahb_expect(REG_ERRORS, 32'(errors), {what, ": ERRORS"});
    ahb_expect(REG_BYTES, 32'(bytes), {what, ": BYTES"});
    $display("counters %s: %0d chunks, %0d errors, %0d bytes", what, chunks, errors, bytes);
  endtask

  // JTAG driver

  realtime tap_capture_time;

  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    tck_step();
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(tck_smp);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic tap_move(input bit tms);
    bit unused;
    tap_cycle(tms, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, ir[i], tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] din, output logic [63:0] dout);
    bit tdo;
    dout = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_load(input logic [3:0] ir);
    logic [3:0] captured;
    tap_ir(ir, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b, IEEE 1149.1 requires 01 in the low bits", captured));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, value[31:0], IDCODE_VALUE));
  endtask

  // Release TRST between TCK edges and start an IDCODE scan on the very next
  // rising edge. A TAP that leaves reset late misses the first TMS step.
  task automatic tap_release_and_read(input string what);
    tck_step();
    jtag_tms = 1'b0;
    #(TCK_PERIOD / 4.0 - TCK_SKEW);
    jtag_trst_n = 1'b1;
    @(posedge jtag_tck);
    tap_check_idcode(what);
  endtask

  // back to Test-Logic-Reset by TMS alone, then to Run-Test/Idle
  task automatic tap_soft_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // IDCODE scan with a pause after 16 bits
  task automatic tap_check_idcode_paused(input string what);
    bit tdo;
    logic [31:0] value;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 15 || i == 31, 1'b0, tdo);
      value[i] = tdo;
      if (i == 15) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (value !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, value, IDCODE_VALUE));
  endtask

  // instruction scan with a pause after two bits
  task automatic tap_load_paused(input logic [3:0] ir);
    bit tdo;
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 1 || i == 3, ir[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b through a pause", captured));
  endtask

  // After a BIST request the stream may finish its open packet and must
  // then stay closed while BIST runs. The request needs a few core cycles to
  // cross, and the busy bit is up to three TCK periods late.
  function automatic bit bist_stream_closed(input realtime request_time, input realtime first_busy,
                                            input realtime last_running, output realtime boundary);
    boundary = request_time + 20.0 * core_period;
    foreach (bist_end_times[i]) begin
      if (bist_end_times[i] > boundary) begin
        boundary = bist_end_times[i];
        break;
      end
    end
    foreach (bist_start_times[i]) begin
      if (bist_start_times[i] > request_time + 20.0 * core_period &&
          bist_start_times[i] < last_running - 3.0 * TCK_PERIOD) begin
        fail($sformatf("packet started at %0.1f ns, after the BIST request at %0.1f ns",
                       bist_start_times[i], request_time));
        return 1'b0;
      end
    end
    foreach (bist_ready_times[i]) begin
      if (bist_ready_times[i] > boundary + 2.0 * core_period && bist_ready_times[i] > first_busy &&
          bist_ready_times[i] < last_running - 3.0 * TCK_PERIOD) begin
        fail($sformatf("s_axis_tready high at %0.1f ns while BIST ran", bist_ready_times[i]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Leave a DR scan through Pause-DR and Exit2-DR, skip Shift-DR once, and
  // update the IR with its capture value, whose low bits 01 select no BIST.
  task automatic tap_scan_exits();
    bit tdo;
    logic [31:0] value;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h through Exit2-DR, expected %h", value, IDCODE_VALUE));
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_soft_reset();
  endtask

  // run memory BIST through the TAP and return done and fail
  task automatic tap_bist(input logic [3:0] start_ir, input int limit_polls, input bit watch_stream,
                          output bit done, output bit failed);
    logic [63:0] value;
    bit          seen_busy;
    bit          closed;
    realtime     first_busy;
    realtime     last_running;
    realtime     request_time;
    realtime     boundary;

    bist_start_times.delete();
    bist_end_times.delete();
    bist_ready_times.delete();
    bist_watch = watch_stream;
    tap_load(start_ir);
    request_time = $realtime;
    tap_load(IR_MBIST_STATUS);
    seen_busy = 1'b0;
    closed = 1'b1;
    first_busy = 0.0;
    last_running = 0.0;
    boundary = 0.0;
    done = 1'b0;
    failed = 1'b0;
    for (int i = 0; i < limit_polls; i++) begin
      tap_dr(3, 64'h0, value);
      if (value[2]) begin
        if (!seen_busy)
          first_busy = tap_capture_time;
        seen_busy = 1'b1;
        last_running = tap_capture_time;
        if (watch_stream && closed)
          closed = bist_stream_closed(request_time, first_busy, last_running, boundary);
      end else if (seen_busy) begin
        done = value[0];
        failed = value[1];
        if (done)
          break;
      end
      repeat (20) @(posedge jtag_tck);
    end
    bist_watch = 1'b0;
    if (!seen_busy)
      fail("BIST busy was never seen");
    if (!done)
      fail("BIST did not report done");
    if (value[2])
      fail("BIST busy and done together");
    if (watch_stream)
      $display("BIST %b: requested at %0.1f ns, stream closed by %0.1f ns, busy seen %0.1f to %0.1f ns, %s",
               start_ir, request_time, boundary, first_busy, last_running, failed ? "fail" : "pass");
    else
      $display("BIST %b: requested at %0.1f ns while idle, busy seen %0.1f to %0.1f ns, %s",
               start_ir, request_time, first_busy, last_running, failed ? "fail" : "pass");
  endtask

  // resets

  task automatic power_up(input bit release_tap, input bit from_scan);
    core_por_n = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;

    // shift random data first, so that the cold reset must clear scan state
    if (from_scan) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (100) begin
        @(negedge core_clk);
        scan_in = 89'({$urandom(), $urandom(), $urandom()});
      end
      @(negedge core_clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      $display("scan shift of 100 cycles done at %0.1f ns", $realtime);
    end
    repeat (24) @(negedge core_clk);

    // check outputs in reset, once the synchronizers have passed it on
    if (s_axis_tready || m_axi_awvalid || m_axi_wvalid || sts_valid || m_axi_bready)
      fail("port handshakes active in the cold reset");
    $asserton;
    core_por_n = 1'b1;
    core_rst_n = 1'b1;
    fabric_step();
    fabric_rst_n = 1'b1;
    if (release_tap) begin
      tck_step();
      jtag_trst_n = 1'b1;
    end
    @(negedge core_clk);
    bready_from = cycle + 8;
    checks_on = 1'b1;
    $display("reset released at %0.1f ns", $realtime);
  endtask

  function automatic int started_bursts();
    int by_address;
    int by_data;
    by_address = aw_count + (m_axi_awvalid ? 1 : 0);
    by_data = w_burst + ((w_beat > 0 || m_axi_wvalid) ? 1 : 0);
    return (by_address > by_data) ? by_address : by_data;
  endfunction

  // mark every chunk already in the engine as cut, except a held status record
  int cut_total = 0;

  function automatic int cut_in_flight(input bit keep_presented);
    int cut;
    int held;
    cut = 0;
    held = (keep_presented && sts_valid) ? int'(sts_data[15:0]) : -1;
    for (int i = 0; i < n_chunks; i++) begin
      if ((c_state[i] == ST_SENDING || c_state[i] == ST_SENT) && c_start_cycle[i] >= 0 && c_tag[i] != held) begin
        c_state[i] = ST_CUT;
        cut++;
      end
    end
    cut_total += cut;
    return cut;
  endfunction

  // warm reset of the core alone, held for hold_cycles
  task automatic warm_reset(input int hold_cycles, input int port_hold_cycles, input bit open_stream);
    int cut;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    hold_sts = 1'b1;
    warm_cut_on = 1'b0;
    warm_transition = 1'b1;
    $display("warm reset asserted at %0.1f ns", $realtime);
    core_cycles(6);

    // note what the reset cut
    warm_started = started_bursts();
    warm_last_data = m_axi_wvalid ? w_total : w_total - 1;
    warm_sts_held = sts_valid;
    warm_cut_on = 1'b1;
    warm_transition = 1'b0;
    warm_released = 1'b0;
    warm_active = 1'b1;
    cut = cut_in_flight(1'b1);
    $display("warm reset acted: %0d chunks cut, %0d bursts started, %0d beats sent, address %s, beat %s, status %s",
             cut, warm_started, w_total, m_axi_awvalid ? "held" : "idle", m_axi_wvalid ? "held" : "idle",
             sts_valid ? "held" : "idle");

    // present the next header through the reset
    if (open_stream)
      stream_hold = 1'b0;
    core_cycles(port_hold_cycles);
    hold_aw = 1'b0;
    hold_w = 1'b0;
    hold_sts = 1'b0;
    core_cycles(hold_cycles);
    core_rst_n = 1'b1;
    warm_released = 1'b1;
    $display("warm reset released at %0.1f ns", $realtime);
  endtask

  // cold reset of the core, with the stream source and memory side reset too
  task automatic cold_reset(input int hold_cycles);
    int cut;
    @(negedge core_clk);
    core_por_n = 1'b0;
    cold_active = 1'b1;
    stream_abort = 1'b1;
    stream_hold = 1'b1;
    $display("cold reset asserted at %0.1f ns", $realtime);
    core_cycles(6);
    cold_acted = 1'b1;
    slave_flush = 1'b1;
    cut = cut_in_flight(1'b0);
    tally_chunks = 0;
    tally_errors = 0;
    tally_bytes = 0;
    $display("cold reset acted: %0d chunks cut", cut);
    core_cycles(hold_cycles);
    core_por_n = 1'b1;
    cold_acted = 1'b0;
    core_cycles(10);
    bready_from = cycle + 2;
    cold_active = 1'b0;
    stream_hold = 1'b0;
    $display("cold reset released");
  endtask

  // fabric reset, released on a fabric_clk edge, with an access in the
  // first cycle after it
  task automatic fabric_reset_then(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
    fabric_step();
    fabric_rst_n = 1'b0;
    repeat (6) fabric_step();
    fabric_rst_n = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    fabric_step();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    ahb_data_phase(addr, rdata);
    $display("fabric reset at %0.1f ns, first access %s %h", $realtime, write ? "write" : "read", addr);
  endtask

  function automatic void step(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // end of run

  task automatic check_memory();
    int checked;
    int shared_addr;
    int addr_uses [logic [47:0]];
    checked = 0;
    shared_addr = 0;
    for (int i = 0; i < n_chunks; i++)
      if (c_sends[i] > 0 && code_of(c_status[i]) == 0)
        addr_uses[c_addr[i]] = addr_uses.exists(c_addr[i]) ? addr_uses[c_addr[i]] + 1 : 1;
    for (int i = 0; i < n_chunks; i++) begin
      if (c_state[i] != ST_DONE || code_of(c_status[i]) != 0)
        continue;
      if (addr_uses[c_addr[i]] > 1) begin
        shared_addr++;
        continue;
      end
      for (int k = 0; k < c_data_beats[i]; k++) begin
        longint key;
        logic [255:0] got;
        logic [319:0] entry;
        logic [31:0] mask;
        key = longint'((c_addr[i] + 48'(32 * k)) >> 5);
        got = mem_data.exists(key) ? mem_data[key] : '0;
        entry = expect_mem[c_line[i] + k];
        mask = beat_mask(c_out_len[i], k);
        for (int j = 0; j < 32; j++) begin
          if (mask[j] && got[8 * j +: 8] != entry[8 * j +: 8]) begin
            fail($sformatf("memory at %h: %h, tag %0d expects %h", c_addr[i] + 48'(32 * k + j),
                           got[8 * j +: 8], c_tag[i], entry[8 * j +: 8]));
            return;
          end
        end
      end
      checked++;
    end
    $display("memory: %0d chunks checked, %0d skipped for a shared address", checked, shared_addr);
  endtask

  task automatic finish_run();
    // wait for late or stray records
    core_cycles(200);
    if (aw_count != w_burst || w_beat != 0)
      fail($sformatf("%0d write addresses against %0d complete bursts", aw_count, w_burst));
    if (b_count != aw_count)
      fail($sformatf("%0d write responses collected for %0d bursts", b_count, aw_count));
    if (sts_valid)
      fail("status record left at the end");
    if (chunks_pending() != 0)
      fail($sformatf("%0d chunks without status (tags%s)", chunks_pending(), pending_tags()));
    check_memory();
    $display("core clock: %0d cycles, average period %0.4f ns", cycle - 1,
             (last_sample_time - first_sample_time) / real'(cycle - 1));
    $display("run: %0d beats in, %0d bursts (up to %0d outstanding), %0d status records, %0d chunks cut, codes 0..9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             beats_taken, aw_count, max_outstanding, status_count, cut_total, code_seen[0], code_seen[1], code_seen[2], code_seen[3],
             code_seen[4], code_seen[5], code_seen[6], code_seen[7], code_seen[8], code_seen[9]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  endtask

  // runs

  // plain traffic of one case
  task automatic run_case(input string name, input int stall_cycles);
    load_case(name);
    if (error_count != 0)
      return;
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    queue_range(0, n_chunks - 1);
    wait_traffic(stall_cycles);
  endtask

  // long offset streams in every tile, and chunks with 9 to 11 spare items
  task automatic run_matches600();
    int long_streams;
    int spare_faults;
    load_case("matches600");
    if (error_count != 0)
      return;
    long_streams = 0;
    spare_faults = 0;
    for (int i = 0; i < n_chunks; i++) begin
      if (c_match_count[i] >= 540 && code_of(c_status[i]) == 0)
        long_streams++;
      if (c_match_count[i] < 100 && code_of(c_status[i]) == 6)
        spare_faults++;
    end
    $display("mix: %0d chunks of 540 or more matches, %0d short chunks failing on spare offset items",
             long_streams, spare_faults);
    if (long_streams < 20 || spare_faults < 2) begin
      fail("matches600 case needs 20 good chunks of 540 or more matches and 2 that fail on spare offset items");
      return;
    end
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    queue_range(0, n_chunks - 1);
    wait_traffic(20000);
  endtask

  task automatic run_sustained();
    longint cycles;
    longint lit_sum;
    longint match_sum;
    longint tok_sum;
    longint beat_sum;
    int     full_chunks;

    load_case("sustained");
    if (error_count != 0)
      return;
    full_chunks = 0;
    lit_sum = 0;
    match_sum = 0;
    tok_sum = 0;
    beat_sum = 0;
    for (int i = 0; i < n_chunks; i++) begin
      if (c_out_len[i] == 4096 && code_of(c_status[i]) == 0)
        full_chunks++;
      lit_sum += c_lit_count[i];
      match_sum += c_match_count[i];
      tok_sum += c_tok_count[i];
      beat_sum += c_beats[i];
    end
    $display("mix: %0d chunks (%0d of 4096 bytes), per chunk %0d literals, %0d tokens, %0d matches, %0d bytes compressed, ratio %0.2f",
             n_chunks, full_chunks, lit_sum / n_chunks, tok_sum / n_chunks, match_sum / n_chunks,
             16 * beat_sum / n_chunks, (4096.0 * full_chunks) / (16.0 * beat_sum));
    if (full_chunks < 64)
      fail($sformatf("sustained case holds %0d good chunks of 4096 bytes, at least 64 needed", full_chunks));

    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    queue_range(0, n_chunks - 1);
    wait_traffic(20000);
    cycles = last_status_cycle - first_beat_cycle;
    if (cycles > 0)
      $display("FIGURE output_bytes_per_kcycle %0d", (out_bytes * 1000) / cycles);
    else
      fail("no cycles measured");
    $display("sustained: %0d bytes in %0d cycles", out_bytes, cycles);
  endtask

  // The peak case brings every copy unit to its far matches as the last
  // decoder starts its literal chunk, and the first copy to end closes the
  // overlap. Its tile completes and the first write address follows 14 core
  // cycles after its last full-load cycle, so the window is the 426 cycles
  // before that. Neither edge shows at the ports, and the peak check in
  // tests/peak/ confirms the window with probes inside the design.
  task automatic run_peak();
    int      lead_cycles;
    int      window_cycles;
    realtime window_end;
    realtime window_start;
    longint  start_ns;
    longint  end_ns;
    lead_cycles = 14;
    window_cycles = 426;
    run_case("peak", 20000);
    if (n_chunks < 16 || packets_in < 16 || first_aw_time < 0) begin
      fail("peak run gave no first wave of sixteen chunks");
      return;
    end
    window_end = first_aw_time - lead_cycles * core_period;
    window_start = window_end - window_cycles * core_period;
    $display("peak: sixteenth chunk in at %0.1f ns, first write address at %0.1f ns, input ended at %0.1f ns",
             packet_in_time[15], first_aw_time, last_beat_time);
    if (window_start <= packet_in_time[15])
      fail($sformatf("peak window at %0.1f ns starts before the sixteenth chunk is in (%0.1f ns)",
                     window_start, packet_in_time[15]));

    // round both ends inwards to whole nanoseconds
    start_ns = longint'($ceil(window_start));
    end_ns = longint'($floor(window_end));
    $display("peak: window of %0d core cycles, %0.3f to %0.3f ns", window_cycles, window_start, window_end);
    $display("FIGURE peak_start_ns %0d", start_ns);
    $display("FIGURE peak_end_ns %0d", end_ns);
  endtask

  // Append a chunk whose token stream is empty while lit_count is 5. Its
  // runs then cannot add up to lit_count, which is COUNT. With out_len equal
  // to lit_count the output cannot overtake the packed stream, so no other
  // code is allowed.
  function automatic void add_empty_token_chunk();
    int first;
    int tag;
    logic [127:0] header;
    if (n_chunks >= MAX_CHUNKS)
      return;
    first = c_first[n_chunks - 1] + c_beats[n_chunks - 1];
    if (first + 19 >= STREAM_DEPTH)
      return;

    // pick an unused tag
    tag = 16'hE000;
    while (tag_chunk.exists(tag))
      tag++;

    // build the header, address and empty code-length tables
    header = '0;
    header[15:0] = 16'(tag);
    header[28:16] = 13'd5;
    header[44:32] = 13'd5;
    stream_mem[first] = {4'h0, header};
    stream_mem[first + 1] = {4'h0, 80'h0, 48'h0000_7E00_0000};
    for (int b = 2; b < 18; b++)
      stream_mem[first + b] = {4'h0, 128'h0};
    stream_mem[first + 17][128] = 1'b1;
    stream_mem[first + 18] = {4'hF, 128'h0};

    // record the chunk and its expected COUNT record
    c_first[n_chunks] = first;
    c_beats[n_chunks] = 18;
    c_tag[n_chunks] = tag;
    c_out_len[n_chunks] = 5;
    c_lit_count[n_chunks] = 5;
    c_tok_count[n_chunks] = 0;
    c_match_count[n_chunks] = 0;
    c_addr[n_chunks] = 48'h0000_7E00_0000;
    c_status[n_chunks] = 64'(tag) | (64'd6 << 16);
    c_data_beats[n_chunks] = 0;
    c_line[n_chunks] = 0;
    c_state[n_chunks] = ST_IDLE;
    c_sends[n_chunks] = 0;
    tag_chunk[tag] = n_chunks;
    n_chunks++;
    $display("case %s: chunk with an empty token stream added as tag %0d", case_name, tag);
  endfunction

  task automatic run_errors();
    int good;
    load_case("errors");
    if (error_count != 0)
      return;
    add_empty_token_chunk();

    // answer SLVERR to the first good chunk and DECERR to the second
    good = 0;
    for (int i = 0; i < n_chunks && good < 2; i++) begin
      if (code_of(c_status[i]) == 0) begin
        if (good == 0) begin
          slverr_on = 1'b1;
          slverr_addr = c_addr[i];
        end else begin
          decerr_on = 1'b1;
          decerr_addr = c_addr[i];
        end
        good++;
      end
    end
    if (good < 2)
      fail("errors case needs two good chunks for the write response errors");

    // hold back records, so that dispatcher errors wait for the status path
    sts_ready_pct = 40;
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    queue_range(0, n_chunks - 1);

    step("records held back for 2,000 cycles");
    wait_statuses(8, 20000);
    @(negedge core_clk);
    hold_sts = 1'b1;
    core_cycles(2000);
    hold_sts = 1'b0;
    last_progress = cycle;
    wait_traffic(20000);
    for (int code = 1; code <= 9; code++)
      if (code_seen[code] == 0)
        fail($sformatf("no status record with code %0d in the errors run", code));
  endtask

  task automatic run_backpressure();
    gap_pct = 20;
    awready_pct = 60;
    wready_pct = 55;
    bdelay_max = 64;
    sts_ready_pct = 45;
    exokay_mix = 1'b1;
    load_case("mixed");
    if (error_count != 0)
      return;
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    queue_range(0, n_chunks - 1);

    step("responses held until four bursts are outstanding");
    wait_statuses(6, 20000);
    @(negedge core_clk);
    hold_b = 1'b1;
    for (int i = 0; i < 40000 && aw_count - b_count < 4; i++)
      @(negedge core_clk);
    if (aw_count - b_count < 4)
      fail("four outstanding bursts never reached");
    core_cycles(600);
    hold_b = 1'b0;
    last_progress = cycle;
    wait_traffic(20000);
  endtask

  // Slices 1 to 3 take slow copies and slice 0 tiny chunks while the write
  // channel is held, and four match-only chunks wait in staging behind them.
  // The release writes the tiny chunks first, so that only slice 0 has free
  // tiles and its four lanes start together at two bytes a cycle.
  task automatic run_fill_queues();
    localparam int HELD = 21;
    load_case("fill_queues");
    if (error_count != 0)
      return;

    // check the layout of the held chunks
    if (n_chunks <= HELD) begin
      fail($sformatf("fill_queues case holds %0d chunks, more than %0d needed", n_chunks, HELD));
      return;
    end
    for (int i = 0; i < HELD; i++) begin
      if ((i % 4 == 0 && i < 17) ? c_out_len[i] > 64 : c_out_len[i] < 1024) begin
        fail($sformatf("fill_queues chunk %0d has %0d bytes, against the layout of the run", i, c_out_len[i]));
        return;
      end
    end

    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h0, 3'h0);
    @(negedge core_clk);
    hold_aw = 1'b1;
    hold_w = 1'b1;
    queue_range(0, HELD - 1);
    step("write channel held until 21 chunks are in");
    for (int i = 0; i < 20000 && packets_in < HELD; i++)
      @(negedge core_clk);
    if (packets_in < HELD)
      fail($sformatf("only %0d of %0d held chunks entered", packets_in, HELD));
    core_cycles(200);
    hold_aw = 1'b0;
    hold_w = 1'b0;
    last_progress = cycle;
    step("write channel released");
    queue_range(HELD, n_chunks - 1);
    wait_traffic(20000);
  endtask

  // wait for the write channel to be in the middle of a long burst
  task automatic wait_mid_burst(input int min_beat, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (w_burst < aw_count && burst_len[w_burst] >= 2 * min_beat && w_beat >= min_beat && m_axi_wvalid)
        return;
    end
    fail("no long burst seen to cut");
  endtask

  task automatic wait_mid_packet(input int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (cur_chunk >= 0 && cur_beat >= 4 && cur_beat + 4 < c_beats[cur_chunk])
        return;
    end
    fail("no open packet seen to cut");
  endtask

  task automatic run_core_reset();
    int held_responses;
    load_case("sustained");
    if (error_count != 0)
      return;
    if (n_chunks < 64) begin
      fail("core_reset needs 64 chunks of the sustained case");
      return;
    end
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h5, 3'h2);
    ahb_poll(ST_CFG_BUSY, 1'b0, 20, "CFG_BUSY after enabling");
    ahb_write(REG_STATUS, 32'h1);
    ahb_poll(ST_CORE_RESET, 1'b0, 4, "CORE_RESET cleared after power-up");

    step("warm reset mid-burst with awready and wready low");
    queue_range(0, 23);
    wait_mid_burst(16, 50000);
    @(negedge core_clk);
    hold_aw = 1'b1;
    hold_w = 1'b1;
    bdelay_max = 80;
    core_cycles(3);
    warm_reset(30, 12, 1'b0);
    wait_traffic(20000);
    bdelay_max = 0;
    ahb_poll(ST_CORE_RESET, 1'b1, 4, "CORE_RESET after the warm reset");
    ahb_write(REG_STATUS, 32'h1);
    ahb_poll(ST_CORE_RESET, 1'b0, 4, "CORE_RESET cleared");

    step("warm reset with a write address waiting");
    @(negedge core_clk);
    hold_aw = 1'b1;
    hold_w = 1'b1;
    queue_range(0, 5);
    for (int i = 0; i < 40000 && !m_axi_awvalid; i++)
      @(negedge core_clk);
    if (!m_axi_awvalid)
      fail("no write address to hold through the reset");
    core_cycles(10);
    warm_reset(20, 12, 1'b0);
    wait_traffic(20000);

    step("warm reset mid-packet with a status record held");
    queue_range(24, 47);
    wait_statuses(status_count + 4, 20000);
    @(negedge core_clk);
    hold_sts = 1'b1;
    for (int i = 0; i < 20000 && !sts_valid; i++)
      @(negedge core_clk);
    if (!sts_valid)
      fail("no status record to hold through the reset");

    // let a second record queue behind the held one
    held_responses = b_count;
    for (int i = 0; i < 4000 && b_count <= held_responses; i++)
      @(negedge core_clk);
    $display("%0d write responses collected behind the held record", b_count - held_responses);
    wait_mid_packet(50000);
    warm_reset(20, 0, 1'b0);
    wait_traffic(20000);

    step("warm reset between packets with the next header waiting");
    @(negedge core_clk);
    stream_hold = 1'b1;
    queue_range(48, 55);
    core_cycles(4);
    warm_reset(20, 0, 1'b1);
    wait_traffic(20000);

    step("cold reset mid-traffic");
    ahb_write(REG_STATUS, 32'h1);
    queue_range(56, 63);
    queue_range(0, 9);
    wait_mid_burst(8, 50000);
    cold_reset(20);
    wait_traffic(20000);
    queue_range(10, 15);
    wait_traffic(20000);
    ahb_poll(ST_CORE_RESET, 1'b1, 4, "CORE_RESET after the cold reset");
    check_counters("after the cold reset");

    step("two warm resets eight cycles apart");
    @(negedge core_clk);
    stream_hold = 1'b1;
    queue_range(16, 23);
    warm_reset(10, 0, 1'b0);
    core_cycles(8);
    warm_reset(10, 0, 1'b1);
    wait_traffic(20000);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    int third;
    load_case("mixed");
    if (error_count != 0)
      return;
    power_up(1'b1, 1'b0);
    write_ctrl(1'b1, 4'h3, 3'h2);
    third = n_chunks / 3;
    queue_range(0, n_chunks - 1);

    step("fabric reset, then a read in the first cycle");
    wait_statuses(third, 20000);
    fabric_reset_then(1'b0, REG_CTRL, 32'h0, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %h in the first cycle after the fabric reset", value));
    ahb_expect(REG_ID, ID_VALUE, "ID after the fabric reset");
    ahb_expect(REG_CHUNKS, 32'h0, "CHUNKS after the fabric reset");
    ahb_expect(REG_ERRORS, 32'h0, "ERRORS after the fabric reset");
    ahb_expect(REG_BYTES, 32'h0, "BYTES after the fabric reset");
    ahb_read(REG_STATUS, value);
    if (value[ST_CFG_BUSY] || value[ST_CMD_BUSY] || value[ST_CORE_IN_RESET])
      fail($sformatf("STATUS %h after the fabric reset", value));

    step("fabric reset, then a write in the first cycle");
    wait_statuses(2 * third, 20000);
    fabric_reset_then(1'b1, REG_CTRL, {21'h0, 3'h2, 4'h3, 3'h0, 1'b1}, value);
    ahb_expect(REG_CTRL, {21'h0, 3'h2, 4'h3, 3'h0, 1'b1}, "CTRL written in the first cycle after the fabric reset");

    wait_traffic(20000);
    ahb_poll(ST_IDLE_BIT, 1'b1, 20, "IDLE after traffic");
    check_counters("after the fabric resets");
  endtask

  task automatic run_bist();
    bit done;
    bit failed;
    logic [31:0] value;
    logic [63:0] bypass;
    logic [63:0] mstatus;
    realtime     request_time;
    int half;

    load_case("mixed");
    if (error_count != 0)
      return;
    power_up(1'b0, 1'b0);
    tap_release_and_read("IDCODE in the first TCK cycle after TRST");

    step("BYPASS and an unused instruction");
    tap_load(IR_BYPASS);
    tap_dr(8, 64'hA5, bypass);
    if (bypass[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted out %h, expected 4a", bypass[7:0]));
    tap_load_paused(4'b0101);
    tap_dr(8, 64'h3C, bypass);
    if (bypass[7:0] !== 8'h78)
      fail($sformatf("unused instruction 0101 shifted out %h, expected 78", bypass[7:0]));

    step("TMS reset and paused scans");
    tap_soft_reset();
    tap_check_idcode_paused("IDCODE after a TMS reset, paused scan");
    tap_load_paused(IR_IDCODE);
    tap_check_idcode("IDCODE loaded through a paused instruction scan");

    step("scans that leave through Exit2 or skip Shift");
    tap_scan_exits();
    tap_check_idcode("IDCODE after scans without a shift");

    write_ctrl(1'b1, 4'h0, 3'h0);

    // The start reaches the core a few core cycles after Update-IR, and its
    // request stays up for about three TCK periods. The reset ends inside
    // that window, after the start has reached the core, which must drop it.
    step("BIST requested while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ahb_poll(ST_CORE_IN_RESET, 1'b1, 20, "CORE_IN_RESET before the BIST request");
    tap_load(IR_MBIST_START);
    request_time = $realtime;
    core_cycles(8);
    core_rst_n = 1'b1;
    $display("BIST 1000: requested at %0.1f ns in a core reset released at %0.1f ns", request_time, $realtime);
    ahb_poll(ST_CORE_IN_RESET, 1'b0, 20, "CORE_IN_RESET after the BIST request");
    tap_load(IR_MBIST_STATUS);
    for (int i = 0; i < 8; i++) begin
      tap_dr(3, 64'h0, mstatus);
      if (mstatus[2:0] !== 3'b000)
        fail($sformatf("MBIST_STATUS %b at %0.1f ns after a start dropped by the core reset, expected 000",
                       mstatus[2:0], tap_capture_time));
      repeat (20) @(posedge jtag_tck);
    end
    ahb_read(REG_STATUS, value);
    if (value[ST_BIST_DONE] || value[ST_BIST_FAIL])
      fail($sformatf("STATUS %h after a start dropped by the core reset", value));

    step("BIST while idle");
    tap_bist(IR_MBIST_START, 400, 1'b0, done, failed);
    if (failed)
      fail("BIST failed on good memories");
    ahb_read(REG_STATUS, value);
    if (!value[ST_BIST_DONE] || value[ST_BIST_FAIL])
      fail($sformatf("STATUS %h after a passing BIST", value));

    step("BIST requested during traffic");
    half = n_chunks / 2;
    queue_range(0, half - 1);
    wait_statuses(4, 20000);
    tap_bist(IR_MBIST_START, 400, 1'b1, done, failed);
    if (failed)
      fail("BIST during traffic failed");
    wait_traffic(20000);

    step("BIST with an injected fault");
    tap_bist(IR_MBIST_FAULT, 400, 1'b0, done, failed);
    if (!failed)
      fail("BIST with the injected fault did not fail");
    ahb_read(REG_STATUS, value);
    if (!value[ST_BIST_DONE] || !value[ST_BIST_FAIL])
      fail($sformatf("STATUS %h after a failing BIST", value));

    step("traffic after BIST");
    queue_range(half, half + 7);
    wait_traffic(20000);

    step("TRST in the middle of an instruction scan");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    #(TCK_PERIOD / 3.0);
    jtag_trst_n = 1'b0;
    #(2.0 * TCK_PERIOD);
    tap_release_and_read("IDCODE after TRST");
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int odd;
    int first_good;

    load_case("errors");
    if (error_count != 0)
      return;
    if (n_chunks < 64) begin
      fail("regs needs 64 chunks of the errors case");
      return;
    end
    power_up(1'b1, 1'b1);

    step("beat offered while the engine is disabled");
    queue_range(0, 0);

    step("reset values and unmapped addresses");
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CTRL, 32'h0, "CTRL after reset");
    ahb_expect(REG_CMD, 32'h0, "CMD");
    ahb_expect(REG_CHUNKS, 32'h0, "CHUNKS after reset");
    ahb_expect(REG_ERRORS, 32'h0, "ERRORS after reset");
    ahb_expect(REG_BYTES, 32'h0, "BYTES after reset");
    ahb_poll(ST_IDLE_BIT, 1'b1, 20, "IDLE after reset");
    ahb_read(REG_STATUS, value);
    if (value[ST_CFG_BUSY] || value[ST_CMD_BUSY] || value[ST_BIST_DONE] || value[ST_BIST_FAIL] ||
        value[ST_CORE_IN_RESET])
      fail($sformatf("STATUS %h after reset", value));
    ahb_write(REG_STATUS, 32'h1);
    ahb_read(REG_STATUS, value);
    if (value[6:0] != 7'h1 << ST_IDLE_BIT)
      fail($sformatf("STATUS %h after clearing CORE_RESET, expected IDLE alone", value));
    for (int addr = 'h1C; addr <= 'hFC; addr += 4) begin
      ahb_write(8'(addr), 32'hFFFF_FFFF);
      ahb_expect(8'(addr), 32'h0, "unmapped address");
    end
    ahb_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    step("word, halfword and byte writes to CTRL");
    write_ctrl(1'b0, 4'hA, 3'h5);
    ahb_expect(REG_CTRL, 32'h0000_05A0, "CTRL word write");
    ahb_write_sized(REG_CTRL + 8'h1, 3'd0, 32'h0000_0300);
    ahb_expect(REG_CTRL, 32'h0000_03A0, "CTRL byte write to byte 1");
    ahb_write_sized(REG_CTRL, 3'd1, 32'h0000_0260);
    ahb_expect(REG_CTRL, 32'h0000_0260, "CTRL halfword write");
    ahb_write_sized(REG_CTRL + 8'h2, 3'd1, 32'h0000_0000);
    ahb_expect(REG_CTRL, 32'h0000_0260, "CTRL halfword write to the upper half");
    ahb_write_sized(REG_CTRL, 3'd3, 32'h0000_0190);
    ahb_expect(REG_CTRL, 32'h0000_0190, "CTRL write with a size above a word");

    step("transfers that start nothing");
    fabric_step();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    fabric_step();
    ahb_hwdata = 32'h0000_0FF1;
    ahb_htrans = 2'b01;
    fabric_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    fabric_step();
    ahb_hsel = 1'b1;
    ahb_hready = 1'b0;
    fabric_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    @(posedge fabric_clk);
    ahb_expect(REG_CTRL, 32'h0000_0190, "CTRL after transfers that start nothing");

    step("two CTRL writes while CFG_BUSY is set");
    cfg_awcache = 4'h6;
    cfg_awprot = 3'h3;
    ahb_write(REG_CTRL, 32'h0000_0230);
    ahb_write(REG_CTRL, 32'h0000_0360);
    ahb_poll(ST_CFG_BUSY, 1'b0, 20, "CFG_BUSY after the CTRL writes");
    core_cycles(50);
    if (cur_chunk != 0 || c_start_cycle[0] >= 0)
      fail("a beat was accepted before ENABLE was set");

    step("ENABLE set by a byte write");
    ahb_write_sized(REG_CTRL, 3'd0, 32'h0000_0061);
    enable_written = 1'b1;
    ahb_expect(REG_CTRL, 32'h0000_0361, "CTRL after the enabling byte write");

    step("single chunks, one of odd length");
    wait_traffic(20000);
    odd = -1;
    first_good = -1;
    for (int i = 1; i < n_chunks; i++) begin
      if (odd < 0 && c_beats[i] % 2 == 1 && code_of(c_status[i]) == 0)
        odd = i;
      if (first_good < 0 && code_of(c_status[i]) == 0)
        first_good = i;
    end
    if (odd < 0)
      fail("errors case has no good chunk with an odd beat count");
    else begin
      $display("odd chunk alone: tag %0d, %0d beats", c_tag[odd], c_beats[odd]);
      queue_range(odd, odd);
      wait_traffic(20000);
    end
    check_counters("after the first chunks");

    step("IDLE with a chunk in flight");
    if (first_good >= 0) begin
      queue_range(first_good, first_good);
      do
        @(negedge core_clk);
      while (c_start_cycle[first_good] < 0 || c_state[first_good] == ST_QUEUED);
      repeat (4) @(posedge fabric_clk);
      ahb_read(REG_STATUS, value);
      if (value[ST_IDLE_BIT] && c_state[first_good] != ST_DONE)
        fail("IDLE reads 1 with a chunk in flight");
      wait_traffic(20000);
      ahb_poll(ST_IDLE_BIT, 1'b1, 20, "IDLE after the chunk");
    end

    step("SNAPSHOT and CLEAR");
    queue_range(1, 16);
    wait_traffic(20000);
    check_counters("after 16 chunks");
    ahb_write(REG_CMD, 32'h2);
    ahb_poll(ST_CMD_BUSY, 1'b0, 200, "clear");
    tally_chunks = 0;
    tally_errors = 0;
    tally_bytes = 0;
    check_counters("after CLEAR");

    // The counters now run ahead of the snapshot registers, which must keep
    // the last snapshot through a CLEAR written alone.
    step("CLEAR alone keeps the last snapshot");
    queue_range(17, 24);
    wait_traffic(20000);
    ahb_write(REG_CMD, 32'h2);
    ahb_poll(ST_CMD_BUSY, 1'b0, 200, "clear alone");
    ahb_expect(REG_CHUNKS, 32'h0, "CHUNKS after a CLEAR alone");
    ahb_expect(REG_ERRORS, 32'h0, "ERRORS after a CLEAR alone");
    ahb_expect(REG_BYTES, 32'h0, "BYTES after a CLEAR alone");
    tally_chunks = 0;
    tally_errors = 0;
    tally_bytes = 0;
    queue_range(25, 32);
    wait_traffic(20000);

    step("SNAPSHOT and CLEAR in one write");
    ahb_write(REG_CMD, 32'h3);
    ahb_poll(ST_CMD_BUSY, 1'b0, 200, "snapshot with clear");
    ahb_expect(REG_CHUNKS, 32'(tally_chunks), "CHUNKS from snapshot with clear");
    ahb_expect(REG_ERRORS, 32'(tally_errors), "ERRORS from snapshot with clear");
    ahb_expect(REG_BYTES, 32'(tally_bytes), "BYTES from snapshot with clear");
    tally_chunks = 0;
    tally_errors = 0;
    tally_bytes = 0;
    check_counters("after snapshot with clear");

    step("command written during a core reset");
    queue_range(33, 44);
    wait_traffic(20000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ahb_poll(ST_CORE_IN_RESET, 1'b1, 20, "CORE_IN_RESET");
    ahb_write(REG_CMD, 32'h1);
    core_cycles(40);
    ahb_read(REG_STATUS, value);
    if (!value[ST_CMD_BUSY])
      fail("CMD_BUSY low for a command written during the core reset");

    // write the pending snapshot again
    ahb_write(REG_CMD, 32'h1);
    ahb_read(REG_STATUS, value);
    if (!value[ST_CMD_BUSY])
      fail("CMD_BUSY low after the command was written again");
    ahb_expect(REG_CHUNKS, 32'h0, "CHUNKS before the held snapshot");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ahb_poll(ST_CMD_BUSY, 1'b0, 200, "held snapshot");
    ahb_expect(REG_CHUNKS, 32'(tally_chunks), "CHUNKS from the snapshot held over the reset");
    ahb_expect(REG_ERRORS, 32'(tally_errors), "ERRORS from the snapshot held over the reset");
    ahb_expect(REG_BYTES, 32'(tally_bytes), "BYTES from the snapshot held over the reset");
    ahb_poll(ST_CORE_IN_RESET, 1'b0, 20, "CORE_IN_RESET after the reset");
    ahb_read(REG_STATUS, value);
    if (!value[ST_CORE_RESET])
      fail("CORE_RESET not set by the warm reset");
    ahb_write(REG_STATUS, 32'h1);
    ahb_read(REG_STATUS, value);
    if (value[ST_CORE_RESET])
      fail("CORE_RESET not cleared by writing 1");

    step("ENABLE cleared during traffic");
    queue_range(45, n_chunks - 1);
    wait_statuses(status_count + 2, 20000);
    write_ctrl(1'b0, 4'h6, 3'h3);
    ahb_poll(ST_CFG_BUSY, 1'b0, 20, "CFG_BUSY after clearing ENABLE");
    @(negedge core_clk);
    disable_taken = 1'b1;
    ahb_poll(ST_IDLE_BIT, 1'b1, 400, "IDLE after clearing ENABLE");
    @(negedge core_clk);
    if (chunks_pending() - (cur_chunk >= 0 ? 1 : 0) - send_queue.size() != 0)
      fail("accepted chunks left unfinished after ENABLE was cleared");
    @(negedge core_clk);
    disable_taken = 1'b0;
    write_ctrl(1'b1, 4'h6, 3'h3);
    wait_traffic(20000);

    step("back-to-back transfers");
    fabric_step();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    fabric_step();
    ahb_hwdata = 32'h0000_0360;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    fabric_step();
    ahb_haddr = REG_CTRL;
    @(fabric_smp);
    value = ahb_hrdata;
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h behind a write", value));
    fabric_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(fabric_smp);
    value = ahb_hrdata;
    if (value !== 32'h0000_0360)
      fail($sformatf("CTRL reads %h after back-to-back transfers, expected 00000360", value));
    @(posedge fabric_clk);
    ahb_write(REG_CTRL, 32'h0000_0361);
  endtask

  // main

  string test_name;
  longint watchdog_ns;

  initial begin
    int seed;
    // Gate-level runs start every register at random, so the design's own
    // assertions are judged only from the first release of the resets.
    $assertoff;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    foreach (code_seen[i])
      code_seen[i] = 0;
    $display("run %s, core clock %0.3f ns", test_name, core_period);

    case (test_name)
      "sustained":      run_sustained();
      "peak":           run_peak();
      "limits":         run_case("limits", 20000);
      "errors":         run_errors();
      "matches600":     run_matches600();
      "backpressure":   run_backpressure();
      "core_reset":     run_core_reset();
      "fabric_reset":   run_fabric_reset();
      "bist":           run_bist();
      "regs":           run_regs();
      "fill_queues":    run_fill_queues();
      "reclaim":        run_case("reclaim", 20000);
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 150_000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

endmodule
