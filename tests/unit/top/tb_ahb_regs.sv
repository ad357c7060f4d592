// AHB registers and crossings testbench
`timescale 1ps / 1ps

module tb_ahb_regs;

  localparam int FABRIC_PERIOD = 2000;
  localparam int CORE_PERIOD = 1176;

  // The fabric clock's half period changes only for the last sweep, which
  // runs the fabric slower than its specified period.
  int fabric_half = FABRIC_PERIOD / 2;
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  always #(fabric_half) fabric_clk = !fabric_clk;
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic        fabric_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        core_rst_n = 1'b0;
  logic        core_in_reset = 1'b1;
  logic        core_idle = 1'b1;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [31:0] chunks = 32'd0;
  logic [31:0] errors_count = 32'd0;
  logic [31:0] bytes = 32'd0;
  logic        cfg_enable;
  logic [3:0]  cfg_awcache;
  logic [2:0]  cfg_awprot;
  logic        cmd_snapshot;
  logic        cmd_clear;

  // core-side inputs of the register block: the bench's own model, or in the
  // core reset cases the core's reset controller and write engine
  logic        engine_mode = 1'b0;
  logic        regs_core_rst_n;
  logic        regs_in_reset;
  logic [31:0] regs_chunks;
  logic [31:0] regs_errors;
  logic [31:0] regs_bytes;
  logic        engine_rst_n;
  logic        engine_in_reset;
  logic [31:0] delayed_chunks;
  logic [31:0] delayed_errors;
  logic [31:0] delayed_bytes;

  assign regs_core_rst_n = engine_mode ? engine_rst_n : core_rst_n;
  assign regs_in_reset = engine_mode ? engine_in_reset : core_in_reset;
  assign regs_chunks = engine_mode ? delayed_chunks : chunks;
  assign regs_errors = engine_mode ? delayed_errors : errors_count;
  assign regs_bytes = engine_mode ? delayed_bytes : bytes;

  ahb_regs dut (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (regs_core_rst_n),
    .core_in_reset (regs_in_reset),
    .core_idle     (core_idle),
    .core_bist_done(bist_done),
    .core_bist_fail(bist_fail),
    .core_chunks   (regs_chunks),
    .core_errors   (regs_errors),
    .core_bytes    (regs_bytes),
    .cfg_enable    (cfg_enable),
    .cfg_awcache   (cfg_awcache),
    .cfg_awprot    (cfg_awprot),
    .cmd_snapshot  (cmd_snapshot),
    .cmd_clear     (cmd_clear)
  );

  // the core's own reset controller, counters and snapshot registers
  // Only the counters of the write engine take part: no record, completion or
  // AXI response reaches it.
  logic        engine_por_n = 1'b0;
  logic        engine_warm_n = 1'b1;
  logic        engine_cold_rst_n;
  logic        engine_axi_rst_n;
  logic        engine_port_rst_n;
  logic        engine_axi_quiet;
  logic [31:0] engine_chunks;
  logic [31:0] engine_errors;
  logic [31:0] engine_bytes;
  logic        engine_header_ready;
  logic [3:0]  engine_drn_req_valid;
  logic [1:0]  engine_drn_req_tile;
  logic [7:0]  engine_drn_req_beats;
  logic [3:0]  engine_drn_credit;
  logic        engine_awvalid;
  logic [47:0] engine_awaddr;
  logic [7:0]  engine_awlen;
  logic [2:0]  engine_awsize;
  logic [1:0]  engine_awburst;
  logic [3:0]  engine_awcache;
  logic [2:0]  engine_awprot;
  logic        engine_wvalid;
  logic [255:0] engine_wdata;
  logic [31:0] engine_wstrb;
  logic        engine_wlast;
  logic        engine_bready;
  logic        engine_sts_valid;
  logic [63:0] engine_sts_data;
  logic        engine_idle;

  core_reset_ctrl u_core_reset (
    .clk       (core_clk),
    .test_mode (1'b0),
    .por_n     (engine_por_n),
    .warm_n    (engine_warm_n),
    .axi_quiet (engine_axi_quiet),
    .cold_rst_n(engine_cold_rst_n),
    .rst_n     (engine_rst_n),
    .axi_rst_n (engine_axi_rst_n),
    .port_rst_n(engine_port_rst_n),
    .in_reset  (engine_in_reset)
  );

  write_engine u_engine (
    .clk               (core_clk),
    .rst_n             (engine_rst_n),
    .axi_rst_n         (engine_axi_rst_n),
    .cold_rst_n        (engine_cold_rst_n),
    .cfg_awcache       (cfg_awcache),
    .cfg_awprot        (cfg_awprot),
    .cpl_valid         (4'd0),
    .cpl_tile          ('0),
    .cpl_err           ('0),
    .tile_tag          ('0),
    .tile_addr         ('0),
    .tile_out_len      ('0),
    .tile_dec_err      ('0),
    .drn_req_valid     (engine_drn_req_valid),
    .drn_req_tile      (engine_drn_req_tile),
    .drn_req_beats     (engine_drn_req_beats),
    .drn_credit        (engine_drn_credit),
    .drn_valid         (4'd0),
    .drn_data          ('0),
    .drn_last          (4'd0),
    .header_error_valid(1'b0),
    .header_error_ready(engine_header_ready),
    .header_error_tag  (16'd0),
    .header_error_code (4'd0),
    .m_axi_awvalid     (engine_awvalid),
    .m_axi_awready     (1'b1),
    .m_axi_awaddr      (engine_awaddr),
    .m_axi_awlen       (engine_awlen),
    .m_axi_awsize      (engine_awsize),
    .m_axi_awburst     (engine_awburst),
    .m_axi_awcache     (engine_awcache),
    .m_axi_awprot      (engine_awprot),
    .m_axi_wvalid      (engine_wvalid),
    .m_axi_wready      (1'b1),
    .m_axi_wdata       (engine_wdata),
    .m_axi_wstrb       (engine_wstrb),
    .m_axi_wlast       (engine_wlast),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (engine_bready),
    .m_axi_bresp       (2'b00),
    .sts_valid         (engine_sts_valid),
    .sts_ready         (1'b1),
    .sts_data          (engine_sts_data),
    .snapshot          (cmd_snapshot),
    .clear             (cmd_clear),
    .snap_chunks       (engine_chunks),
    .snap_errors       (engine_errors),
    .snap_bytes        (engine_bytes),
    .axi_quiet         (engine_axi_quiet),
    .idle              (engine_idle)
  );

  // Each half of each snapshot word reaches the register block after its own
  // delay, within the constraints' bound of one core period: the low halves
  // 0.1 ns and the high halves 1.1 ns after the core edge, or the other way
  // round with high_first set.
  localparam int SHORT_DELAY = 100;
  localparam int LONG_DELAY = 1100;
  logic        high_first = 1'b0;
  logic [95:0] engine_words;
  logic [95:0] low_first_words;
  logic [95:0] high_first_words;

  assign engine_words = {engine_bytes, engine_errors, engine_chunks};
  for (genvar word = 0; word < 3; word++) begin : g_delay
    assign #(SHORT_DELAY) low_first_words[32 * word +: 16] = engine_words[32 * word +: 16];
    assign #(LONG_DELAY) low_first_words[32 * word + 16 +: 16] = engine_words[32 * word + 16 +: 16];
    assign #(LONG_DELAY) high_first_words[32 * word +: 16] = engine_words[32 * word +: 16];
    assign #(SHORT_DELAY) high_first_words[32 * word + 16 +: 16] = engine_words[32 * word + 16 +: 16];
  end
  assign {delayed_bytes, delayed_errors, delayed_chunks} = high_first ? high_first_words : low_first_words;

  // CMD request and acknowledge paths
  // With channel_delays set, the CMD request reaches the core's synchronizer
  // 0.6 ns after its fabric edge and the acknowledge reaches the fabric's
  // synchronizer 1.1 ns after its core edge, both within the constraints'
  // bound of one core period. The synchronizer inputs are forced to the
  // delayed copies, again at each change, since a force here takes the value
  // at the moment it is made.
  localparam int REQ_DELAY = 600;
  localparam int ACK_DELAY = 1100;
  logic channel_delays = 1'b0;
  logic cmd_req_late;
  logic cmd_ack_late;

  assign #(REQ_DELAY) cmd_req_late = dut.cmd_req;
  assign #(ACK_DELAY) cmd_ack_late = dut.cmd_ack;

  always @(cmd_req_late or channel_delays) begin
    if (channel_delays)
      force dut.u_cmd_req_sync.d = cmd_req_late;
    else
      release dut.u_cmd_req_sync.d;
  end

  always @(cmd_ack_late or channel_delays) begin
    if (channel_delays)
      force dut.u_cmd_ack_sync.d = cmd_ack_late;
    else
      release dut.u_cmd_ack_sync.d;
  end

  // one status record, accepted by the write engine at the edge that loads
  // the snapshot registers and so counted at the next
  // It is a record of an error with 16 bytes: CHUNKS and ERRORS count one
  // and BYTES 16. Armed per case, it comes with the first snapshot load.
  logic record_armed = 1'b0;
  int records_counted = 0;

  always @(negedge core_clk) begin
    if (record_armed && cmd_snapshot) begin
      record_armed = 1'b0;
      force u_engine.sts_valid = 1'b1;
      force u_engine.sts_data = {19'd0, 13'd16, 12'd0, 4'd1, 16'h0A5A};
      @(posedge core_clk);
      #1;
      release u_engine.sts_valid;
      release u_engine.sts_data;
      records_counted++;
    end
  end

  // core side model: counters and command counts
  int snapshots = 0;
  int clears = 0;
  logic [31:0] snap_chunks = '0;

  always @(posedge core_clk) begin
    if (cmd_snapshot) begin
      snapshots++;
      snap_chunks <= chunks;
    end
    if (cmd_clear)
      clears++;
  end

  // Counters in the model are the snapshot registers of the core
  always @(posedge core_clk) begin
    if (cmd_snapshot) begin
      errors_count <= chunks + 32'd7;
      bytes <= chunks * 32'd100;
    end
  end

  // configuration changes seen by the core
  logic [7:0] cfg_word;
  logic [7:0] cfg_last = '0;
  int cfg_changes = 0;

  assign cfg_word = {cfg_awprot, cfg_awcache, cfg_enable};

  always @(posedge core_clk) begin
    if (cfg_word != cfg_last)
      cfg_changes++;
    cfg_last <= cfg_word;
  end

  // commands change only at core clock edges
  // Both are decoded from the held bits without a register, so a change
  // between edges is a held bit that moved under an open request.
  time last_core_edge = 0;
  time last_glitch = 0;
  int command_glitches = 0;

  always @(posedge core_clk)
    last_core_edge = $time;

  always @(cmd_snapshot or cmd_clear) begin
    if ($time != last_core_edge) begin
      last_glitch = $time;
      command_glitches++;
    end
  end

  // AHB master, one transfer per call with a pipelined data phase
  // Drive 1 ps after the edge. Verilator sometimes committed a bench drive
  // made on the edge before the registers had sampled that edge, which moved
  // an address phase one cycle early.
  task automatic ahb_write(input logic [7:0] addr, input logic [2:0] size, input logic [31:0] data);
    hsel <= #1 1'b1;
    haddr <= #1 addr;
    htrans <= #1 2'b10;
    hwrite <= #1 1'b1;
    hsize <= #1 size;
    @(posedge fabric_clk);
    hsel <= #1 1'b0;
    htrans <= #1 2'b00;
    hwrite <= #1 1'b0;
    hwdata <= #1 data;
    @(posedge fabric_clk);
    check(hreadyout && !hresp, "write completes at once with OKAY");
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    hsel <= #1 1'b1;
    haddr <= #1 addr;
    htrans <= #1 2'b10;
    hwrite <= #1 1'b0;
    hsize <= #1 3'd2;
    @(posedge fabric_clk);
    hsel <= #1 1'b0;
    htrans <= #1 2'b00;
    #1;
    data = hrdata;
    @(posedge fabric_clk);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    check(data == value, $sformatf("%s: read %h expected %h", what, data, value));
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb_read(8'h0C, data);
      tries++;
    end while (data[bit_index] && tries < 100);
    check(!data[bit_index], {what, ": busy bit falls"});
  endtask

  // cut a CTRL write with a fabric reset
  // Call on a fabric edge. The reset falls offset ps after the edge that
  // completes the write, is held for five core cycles, and is released on a
  // fabric edge. The core must keep a whole word, the old or the written one.
  task automatic cut_ctrl_write(input int offset, input logic [31:0] old_value, input logic [31:0] value);
    logic [31:0] data;
    logic [7:0] old_word;
    logic [7:0] new_word;
    old_word = {old_value[10:8], old_value[7:4], old_value[0]};
    new_word = {value[10:8], value[7:4], value[0]};
    fork
      begin
        #(2 * FABRIC_PERIOD + offset);
        fabric_rst_n = 1'b0;
      end
    join_none
    ahb_write(8'h04, 3'd2, value);
    wait (!fabric_rst_n);
    repeat (5) @(posedge core_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= #1 1'b1;
    repeat (200) @(posedge core_clk);
    @(posedge fabric_clk);
    check(cfg_word == old_word || cfg_word == new_word,
          $sformatf("CTRL %h cut at %0d ps: core holds %h, expected %h or %h", value, offset, cfg_word, old_word, new_word));
    expect_read(8'h04, 32'h0, "CTRL after the cut write");
    ahb_read(8'h0C, data);
    check(data[2:0] == 3'b000, $sformatf("CTRL cut at %0d ps: STATUS %h has a pending flag", offset, data));

    // write the old value again for the next case
    ahb_write(8'h04, 3'd2, old_value);
    wait_status_clear(1, "CTRL after the cut");
    check(cfg_word == old_word, "core takes CTRL again after the cut");
  endtask

  // cut a CMD write with a fabric reset, timed as for CTRL
  // The command runs at most once, its outputs change only at core edges,
  // and CHUNKS reads 0 or the counter at the snapshot.
  task automatic cut_cmd_write(input int offset, input logic [1:0] command);
    logic [31:0] data;
    int snapshots_before;
    int clears_before;
    int glitches_before;
    snapshots_before = snapshots;
    clears_before = clears;
    glitches_before = command_glitches;
    fork
      begin
        #(2 * FABRIC_PERIOD + offset);
        fabric_rst_n = 1'b0;
      end
    join_none
    ahb_write(8'h08, 3'd2, {30'd0, command});
    wait (!fabric_rst_n);
    repeat (5) @(posedge core_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= #1 1'b1;
    repeat (200) @(posedge core_clk);
    @(posedge fabric_clk);
    check(command_glitches == glitches_before,
          $sformatf("CMD %0d cut at %0d ps: command output changed between core edges at %0t", command, offset, last_glitch));
    check(snapshots - snapshots_before <= int'(command[0]) && clears - clears_before <= int'(command[1]),
          $sformatf("CMD %0d cut at %0d ps: %0d snapshots and %0d clears", command, offset,
                    snapshots - snapshots_before, clears - clears_before));
    ahb_read(8'h0C, data);
    check(data[2:0] == 3'b000, $sformatf("CMD cut at %0d ps: STATUS %h has a pending flag", offset, data));
    ahb_read(8'h10, data);
    check(data == 32'd0 || data == chunks, $sformatf("CMD cut at %0d ps: CHUNKS reads %0d", offset, data));
  endtask

  // change the BIST pair as the core does and poll STATUS through it
  // Call on a fabric edge with from_word settled. Both bits leave the core
  // phase ps later, each reaching its synchronizer after its own delay.
  // Every read must give one of the two words, {fail, done}.
  int bist_bad_reads = 0;
  int bist_bad_by_skew [string];

  task automatic bist_case(input logic [1:0] from_word, input logic [1:0] to_word, input int phase,
                           input int done_delay, input int fail_delay);
    logic [31:0] data;
    logic [1:0] word;
    fork
      begin
        #(phase + done_delay);
        bist_done = to_word[0];
      end
      begin
        #(phase + fail_delay);
        bist_fail = to_word[1];
      end
    join_none
    for (int i = 0; i < 10; i++) begin
      ahb_read(8'h0C, data);
      word = {data[5], data[4]};
      if (word != from_word && word != to_word) begin
        if (bist_bad_reads < 10)
          $display("  read at %0t: STATUS %h, {fail, done} %b between %b and %b (phase %0d, done %0d ps, fail %0d ps)",
                   $time, data, word, from_word, to_word, phase, done_delay, fail_delay);
        bist_bad_reads++;
        bist_bad_by_skew[$sformatf("done %0d ps, fail %0d ps", done_delay, fail_delay)]++;
      end
    end
    check(word == to_word, $sformatf("BIST pair %b reads %b at the end", to_word, word));
  endtask

  // a failed run whose done lasts only held ps before the next run starts
  // Each bit has its own delay for each change, within the bound. Every read
  // must give the running word or the failed one.
  task automatic bist_short_case(input int phase, input int held, input int done_rise, input int done_fall,
                                 input int fail_rise, input int fail_fall);
    logic [31:0] data;
    logic [1:0] word;
    fork
      begin
        #(phase + done_rise);
        bist_done = 1'b1;
        #(held - done_rise + done_fall);
        bist_done = 1'b0;
      end
      begin
        #(phase + fail_rise);
        bist_fail = 1'b1;
        #(held - fail_rise + fail_fall);
        bist_fail = 1'b0;
      end
    join_none
    for (int i = 0; i < 10; i++) begin
      ahb_read(8'h0C, data);
      word = {data[5], data[4]};
      if (word != 2'b00 && word != 2'b11) begin
        if (bist_bad_reads < 10)
          $display("  read at %0t: STATUS %h, {fail, done} %b with done held %0d ps (phase %0d, done %0d/%0d ps, fail %0d/%0d ps)",
                   $time, data, word, held, phase, done_rise, done_fall, fail_rise, fail_fall);
        bist_bad_reads++;
        bist_bad_by_skew[$sformatf("done held %0d ps, done %0d/%0d ps, fail %0d/%0d ps",
                                   held, done_rise, done_fall, fail_rise, fail_fall)]++;
      end
    end
    check(word == 2'b00, $sformatf("BIST pair reads %b after a short done", word));
  endtask

  // cut a SNAPSHOT with a cold reset of the core
  // Call on a fabric edge with the core out of reset. The counters are set as
  // that many records would leave them, the command is written, and core_por_n
  // falls offset ps after the write starts and is held for three fabric cycles.
  // CHUNKS, ERRORS and BYTES must each read a value that the core held: the
  // counters before the reset, or 0, which both a snapshot taken again after
  // the reset and the counters cleared by it give.
  int snapshot_cut_cases = 0;
  int snapshot_cut_torn = 0;

  task automatic snapshot_cut(input int offset);
    logic [31:0] data;
    logic [31:0] held [3];
    logic [31:0] read [3];
    string names [3];
    string side;
    names = '{"CHUNKS", "ERRORS", "BYTES"};
    held = '{32'h0001_0001, 32'h0002_FFFF, 32'h0003_8000 + 32'(offset)};
    force u_engine.chunks = held[0];
    force u_engine.errors = held[1];
    force u_engine.bytes = held[2];
    @(posedge core_clk);
    release u_engine.chunks;
    release u_engine.errors;
    release u_engine.bytes;
    @(posedge fabric_clk);
    fork
      begin
        #(offset);
        engine_por_n = 1'b0;
        #(3 * FABRIC_PERIOD);
        engine_por_n = 1'b1;
      end
    join_none
    ahb_write(8'h08, 3'd2, 32'h1);
    wait (!engine_por_n);
    wait (engine_por_n);
    wait (!engine_in_reset);
    repeat (4) @(posedge fabric_clk);
    wait_status_clear(2, $sformatf("SNAPSHOT cut by a cold reset at %0d ps", offset));
    ahb_read(8'h10, read[0]);
    ahb_read(8'h14, read[1]);
    ahb_read(8'h18, read[2]);
    snapshot_cut_cases++;
    side = high_first ? "high halves first" : "low halves first";
    for (int i = 0; i < 3; i++) begin
      if (read[i] != held[i] && read[i] != 32'd0) begin
        if (snapshot_cut_torn < 10)
          $display("  %s reads %h after a SNAPSHOT cut by a cold reset at %0d ps (%s); the core held %h and then 0",
                   names[i], read[i], offset, side, held[i]);
        snapshot_cut_torn++;
      end
    end
    ahb_read(8'h0C, data);
    check(data[0] && data[2:1] == 2'b00, $sformatf("SNAPSHOT cut at %0d ps: STATUS %h, expected CORE_RESET and no busy flag", offset, data));
    ahb_write(8'h0C, 3'd2, 32'h1);
  endtask

  // cut a SNAPSHOT with a warm reset of the core
  // Call on a fabric edge with the core out of reset. The counters are set
  // below a carry out of bit 15, the record above is armed, the command is
  // written, and core_rst_n falls offset ps after the write starts and is
  // held for low_time ps. CHUNKS, ERRORS and BYTES must each read a value
  // that the core held: the counters before the record, or after it, which a
  // warm reset keeps. A core that acknowledged the request and then loads
  // its snapshot registers again for the same request is counted; the check
  // is on the values read.
  int warm_cut_cases = 0;
  int warm_cut_torn = 0;
  int warm_cut_taken_again = 0;

  task automatic snapshot_warm_cut(input int offset, input int low_time);
    logic [31:0] data;
    logic [31:0] held [3];
    logic [31:0] counted [3];
    logic [31:0] read [3];
    string names [3];
    string side;
    int loads_before;
    names = '{"CHUNKS", "ERRORS", "BYTES"};
    held = '{32'h0001_FFFF, 32'h0002_FFFF, 32'h0003_FFF8};
    counted = '{32'h0002_0000, 32'h0003_0000, 32'h0004_0008};
    force u_engine.chunks = held[0];
    force u_engine.errors = held[1];
    force u_engine.bytes = held[2];
    @(posedge core_clk);
    release u_engine.chunks;
    release u_engine.errors;
    release u_engine.bytes;
    record_armed = 1'b1;
    loads_before = snapshots;
    @(posedge fabric_clk);
    fork
      begin
        #(offset);
        engine_warm_n = 1'b0;
        #(low_time);
        engine_warm_n = 1'b1;
      end
    join_none
    ahb_write(8'h08, 3'd2, 32'h1);
    wait (!engine_warm_n);
    wait (engine_warm_n);
    wait (!engine_in_reset);
    repeat (4) @(posedge fabric_clk);
    wait_status_clear(2, $sformatf("SNAPSHOT cut by a warm reset at %0d ps", offset));
    ahb_read(8'h10, read[0]);
    ahb_read(8'h14, read[1]);
    ahb_read(8'h18, read[2]);
    warm_cut_cases++;
    check(!record_armed, $sformatf("SNAPSHOT cut by a warm reset at %0d ps: the snapshot registers loaded", offset));
    record_armed = 1'b0;
    if (snapshots - loads_before > 1)
      warm_cut_taken_again++;
    side = high_first ? "high halves first" : "low halves first";
    for (int i = 0; i < 3; i++) begin
      if (read[i] != held[i] && read[i] != counted[i]) begin
        if (warm_cut_torn < 10)
          $display("  %s reads %h after a SNAPSHOT cut by a warm reset at %0d ps (%s); the core held %h and then %h",
                   names[i], read[i], offset, side, held[i], counted[i]);
        warm_cut_torn++;
      end
    end
    ahb_read(8'h0C, data);
    check(data[0] && data[2:1] == 2'b00, $sformatf("SNAPSHOT cut by a warm reset at %0d ps: STATUS %h, expected CORE_RESET and no busy flag", offset, data));
    ahb_write(8'h0C, 3'd2, 32'h1);
  endtask

  logic [31:0] data;
  int count_before;

  initial begin
    // Power-up leaves flops at any value. Start with every channel's request
    // and held bits set, which the resets must not pass to the core.
    $display("tb_ahb_regs: power-up with a request left in each channel");
    force dut.ctrl_req = 1'b1;
    force dut.ctrl_held = 8'hFF;
    force dut.cmd_req = 1'b1;
    force dut.snapshot_held = 1'b1;
    force dut.clear_held = 1'b1;
    #1;
    release dut.ctrl_req;
    release dut.ctrl_held;
    release dut.cmd_req;
    release dut.snapshot_held;
    release dut.clear_held;

    $display("tb_ahb_regs: resets, and an access in the first cycle after fabric reset");
    repeat (3) @(posedge fabric_clk);
    // release synchronously and start a read in the same cycle
    fabric_rst_n <= #1 1'b1;
    hsel <= #1 1'b1;
    haddr <= #1 8'h00;
    htrans <= #1 2'b10;
    hwrite <= #1 1'b0;
    @(posedge fabric_clk);
    hsel <= #1 1'b0;
    htrans <= #1 2'b00;
    #1;
    check(hrdata == 32'h4443_4502, $sformatf("ID in the first cycle after reset, read %h", hrdata));
    @(posedge fabric_clk);

    $display("tb_ahb_regs: CTRL waits for the core to leave reset");
    ahb_write(8'h04, 3'd2, 32'h0000_05B1);
    repeat (20) @(posedge fabric_clk);
    check(cfg_enable == 1'b0, "no configuration while the core is in reset");
    ahb_read(8'h0C, data);
    check(data[1] && data[6], "CFG_BUSY and CORE_IN_RESET while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= #1 1'b1;
    core_in_reset <= #1 1'b0;
    wait_status_clear(1, "CTRL after core reset");
    check(cfg_enable && cfg_awcache == 4'hB && cfg_awprot == 3'h5, "core took CTRL");
    expect_read(8'h04, 32'h0000_05B1, "CTRL");
    check(cfg_changes == 1, $sformatf("core took only the written CTRL after power-up (%0d changes)", cfg_changes));
    check(snapshots == 0 && clears == 0, "no command after power-up");

    $display("tb_ahb_regs: byte and halfword writes");
    ahb_write(8'h05, 3'd0, 32'h0000_0200);
    expect_read(8'h04, 32'h0000_02B1, "byte write to bits 15:8");
    ahb_write(8'h04, 3'd0, 32'hFFFF_FF00);
    expect_read(8'h04, 32'h0000_0200, "byte write to bits 7:0");
    ahb_write(8'h06, 3'd1, 32'hFFFF_0000);
    expect_read(8'h04, 32'h0000_0200, "halfword write to the upper half changes nothing");
    ahb_write(8'h04, 3'd1, 32'h0000_0371);
    expect_read(8'h04, 32'h0000_0371, "halfword write to the lower half");
    wait_status_clear(1, "CTRL");
    check(cfg_enable && cfg_awcache == 4'h7 && cfg_awprot == 3'h3, "core took the last value");

    $display("tb_ahb_regs: unmapped addresses");
    expect_read(8'h1C, 32'h0, "unmapped read");
    ahb_write(8'h40, 3'd2, 32'hFFFF_FFFF);
    expect_read(8'h04, 32'h0000_0371, "unmapped write ignored");
    expect_read(8'h08, 32'h0, "CMD reads 0");

    $display("tb_ahb_regs: snapshot and clear");
    chunks = 32'd1234;
    count_before = snapshots;
    ahb_write(8'h08, 3'd2, 32'h1);
    wait_status_clear(2, "SNAPSHOT");
    check(snapshots == count_before + 1, "one snapshot");
    expect_read(8'h10, 32'd1234, "CHUNKS");
    expect_read(8'h14, 32'd1241, "ERRORS");
    expect_read(8'h18, 32'd123400, "BYTES");
    count_before = clears;
    ahb_write(8'h08, 3'd2, 32'h2);
    ahb_write(8'h08, 3'd2, 32'h2);
    wait_status_clear(2, "CLEAR");
    check(clears == count_before + 1, $sformatf("a command written twice while pending runs once (%0d)", clears - count_before));

    $display("tb_ahb_regs: commands written while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= #1 1'b0;
    core_in_reset <= #1 1'b1;
    repeat (6) @(posedge fabric_clk);
    ahb_read(8'h0C, data);
    check(data[0] && data[6], "CORE_RESET and CORE_IN_RESET set");
    count_before = snapshots;
    chunks = 32'd77;
    ahb_write(8'h08, 3'd2, 32'h1);
    repeat (20) @(posedge fabric_clk);
    check(snapshots == count_before, "no command while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= #1 1'b1;
    core_in_reset <= #1 1'b0;
    wait_status_clear(2, "command after reset");
    check(snapshots == count_before + 1, "command carried out after the reset");
    expect_read(8'h10, 32'd77, "CHUNKS after the reset");
    wait_status_clear(1, "CTRL sent again");
    check(cfg_enable && cfg_awcache == 4'h7 && cfg_awprot == 3'h3, "CTRL sent again after the core reset");

    $display("tb_ahb_regs: CORE_RESET is write-one-to-clear");
    ahb_write(8'h0C, 3'd2, 32'h0);
    ahb_read(8'h0C, data);
    check(data[0], "writing 0 keeps CORE_RESET");
    ahb_write(8'h0C, 3'd2, 32'h1);
    ahb_read(8'h0C, data);
    check(!data[0], "writing 1 clears CORE_RESET");

    $display("tb_ahb_regs: status bits");
    bist_done = 1'b1;
    bist_fail = 1'b1;
    core_idle = 1'b0;
    repeat (4) @(posedge fabric_clk);
    ahb_read(8'h0C, data);
    check(data[4] && data[5] && !data[3], "BIST_DONE, BIST_FAIL and IDLE follow the core");

    $display("tb_ahb_regs: fabric reset alone");
    count_before = snapshots;
    @(posedge fabric_clk);
    fabric_rst_n <= #1 1'b0;
    repeat (3) @(posedge fabric_clk);
    fabric_rst_n <= #1 1'b1;
    hsel <= #1 1'b1;
    haddr <= #1 8'h04;
    htrans <= #1 2'b10;
    @(posedge fabric_clk);
    hsel <= #1 1'b0;
    htrans <= #1 2'b00;
    #1;
    check(hrdata == 32'h0, "CTRL back to its reset value, read in the first cycle");
    @(posedge fabric_clk);
    repeat (20) @(posedge fabric_clk);
    check(cfg_enable && cfg_awcache == 4'h7, "core keeps its configuration");
    check(snapshots == count_before, "a fabric reset creates no command");
    expect_read(8'h10, 32'd0, "CHUNKS back to 0");
    ahb_read(8'h0C, data);
    check(data[2:0] == 3'b000, "no pending flag after the fabric reset");

    $display("tb_ahb_regs: fabric reset cut into a CTRL write of the value CTRL holds");
    ahb_write(8'h04, 3'd2, 32'h0000_05B1);
    wait_status_clear(1, "CTRL before the cuts");
    for (int offset = -1740; offset <= 8000; offset += 250)
      cut_ctrl_write(offset, 32'h0000_05B1, 32'h0000_05B1);

    $display("tb_ahb_regs: fabric reset cut into a CTRL write of a new value");
    for (int offset = -1740; offset <= 8000; offset += 250)
      cut_ctrl_write(offset, 32'h0000_05B1, 32'h0000_0271);

    $display("tb_ahb_regs: fabric reset cut into SNAPSHOT, CLEAR and both");
    for (int command = 1; command <= 3; command++) begin
      for (int offset = -1740; offset <= 8000; offset += 250) begin
        chunks = 32'd1000 + 32'(offset + 1740) / 250 + 32'(command) * 100;
        cut_cmd_write(offset, 2'(command));
      end
    end
    check(command_glitches == 0, $sformatf("%0d command output changes between core edges", command_glitches));

    $display("tb_ahb_regs: BIST done and fail with skew, every STATUS read");
    core_idle = 1'b1;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    repeat (10) @(posedge fabric_clk);
    for (int phase = 50; phase < 2 * FABRIC_PERIOD; phase += 100) begin
      // done then fail, fail then done, 400 ps and 1,100 ps apart, and together
      bist_case(2'b00, 2'b11, phase, 0, 400);
      bist_case(2'b11, 2'b00, phase, 0, 400);
      bist_case(2'b00, 2'b11, phase, 400, 0);
      bist_case(2'b11, 2'b00, phase, 400, 0);
      bist_case(2'b00, 2'b11, phase, 0, 1100);
      bist_case(2'b11, 2'b00, phase, 0, 1100);
      bist_case(2'b00, 2'b11, phase, 1100, 0);
      bist_case(2'b11, 2'b00, phase, 1100, 0);
      bist_case(2'b00, 2'b01, phase, 0, 400);
      bist_case(2'b01, 2'b00, phase, 400, 0);
      bist_case(2'b00, 2'b11, phase, 600, 600);
      bist_case(2'b11, 2'b00, phase, 600, 600);
    end
    $display("tb_ahb_regs: BIST done held for one to three core cycles before the next run");
    for (int phase = 50; phase < 2 * FABRIC_PERIOD; phase += 100) begin
      for (int held = CORE_PERIOD; held <= 3 * CORE_PERIOD; held += CORE_PERIOD) begin
        // delays as done rise, done fall, fail rise, fail fall
        bist_short_case(phase, held, 0, 0, 1100, 1100);
        bist_short_case(phase, held, 1100, 1100, 0, 0);
        bist_short_case(phase, held, 0, 1100, 1100, 0);
        bist_short_case(phase, held, 1100, 0, 0, 1100);
        bist_short_case(phase, held, 0, 400, 400, 0);
      end
    end
    foreach (bist_bad_by_skew[skew])
      $display("  %0d bad reads with %s", bist_bad_by_skew[skew], skew);
    check(bist_bad_reads == 0, $sformatf("%0d STATUS reads with a BIST pair that the core never held", bist_bad_reads));

    $display("tb_ahb_regs: cold reset of the core cut into SNAPSHOT, snapshot halves 0.1 and 1.1 ns late");
    // hand the register block's core side to the core's reset controller and
    // write engine, and bring them out of cold reset
    bist_done = 1'b0;
    bist_fail = 1'b0;
    engine_por_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= #1 1'b0;
    core_in_reset <= #1 1'b1;
    engine_mode = 1'b1;
    wait (!engine_in_reset);
    repeat (4) @(posedge fabric_clk);
    wait_status_clear(1, "CTRL after the write engine's cold reset");
    wait_status_clear(2, "CMD after the write engine's cold reset");
    ahb_write(8'h0C, 3'd2, 32'h1);
    for (int offset = 0; offset <= 20000; offset += 50)
      snapshot_cut(offset);
    $display("tb_ahb_regs: the same, halves 1.1 and 0.1 ns late");
    high_first = 1'b1;
    for (int offset = 0; offset <= 20000; offset += 50)
      snapshot_cut(offset);
    check(snapshot_cut_torn == 0, $sformatf("%0d counter reads of %0d SNAPSHOTs cut by a cold reset give a value that the core never held",
                                            snapshot_cut_torn, snapshot_cut_cases));

    // warm resets of the shortest length that the integration notes allow:
    // four core cycles and two fabric cycles, here four core cycles and 20 ps
    $display("tb_ahb_regs: warm reset of the core cut into SNAPSHOT, request 0.6 ns and acknowledge 1.1 ns late, halves 0.1 and 1.1 ns late");
    channel_delays = 1'b1;
    high_first = 1'b0;
    for (int offset = 0; offset <= 24000; offset += 13)
      snapshot_warm_cut(offset, 4 * CORE_PERIOD + 20);
    $display("tb_ahb_regs: the same, halves 1.1 and 0.1 ns late");
    high_first = 1'b1;
    for (int offset = 0; offset <= 24000; offset += 13)
      snapshot_warm_cut(offset, 4 * CORE_PERIOD + 20);
    $display("  %0d cuts, %0d records counted, %0d requests taken again after the reset", warm_cut_cases, records_counted, warm_cut_taken_again);
    check(warm_cut_torn == 0, $sformatf("%0d counter reads of %0d SNAPSHOTs cut by a warm reset give a value that the core never held",
                                        warm_cut_torn, warm_cut_cases));

    // The clocks may run slower than their periods. With the request and
    // acknowledge undelayed, the fabric clock at 5.0 ns reaches the same cut.
    $display("tb_ahb_regs: warm reset cut into SNAPSHOT, fabric_clk at 5.0 ns, request and acknowledge undelayed");
    channel_delays = 1'b0;
    warm_cut_torn = 0;
    warm_cut_cases = 0;
    records_counted = 0;
    warm_cut_taken_again = 0;
    @(posedge fabric_clk);
    fabric_half = 2500;
    @(posedge fabric_clk);
    for (int side = 0; side < 2; side++) begin
      high_first = side == 1;
      for (int offset = 0; offset <= 24000; offset += 13)
        snapshot_warm_cut(offset, 2 * 5000 + 20);
    end
    $display("  %0d cuts, %0d records counted, %0d requests taken again after the reset", warm_cut_cases, records_counted, warm_cut_taken_again);
    check(warm_cut_torn == 0, $sformatf("%0d counter reads of %0d SNAPSHOTs cut by a warm reset at fabric_clk 5.0 ns give a value that the core never held",
                                        warm_cut_torn, warm_cut_cases));

    $display("tb_ahb_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_ahb_regs: PASS");
    else
      $display("tb_ahb_regs: FAIL");
    $finish;
  end

endmodule
