// Write engine testbench
`timescale 1ps / 1ps

module tb_write_engine;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // resets through the controller
  logic por_n = 1'b0;
  logic warm_n = 1'b1;
  logic cold_rst_n;
  logic rst_n;
  logic axi_rst_n;
  logic in_reset;
  logic axi_quiet;

  core_reset_ctrl u_reset (
    .clk       (clk),
    .test_mode (1'b0),
    .por_n     (por_n),
    .warm_n    (warm_n),
    .axi_quiet (axi_quiet),
    .cold_rst_n(cold_rst_n),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .port_rst_n(),
    .in_reset  (in_reset)
  );

  // stimulus
  logic [3:0]        cpl_valid = '0;
  logic [3:0][1:0]   cpl_tile = '0;
  logic [3:0][3:0]   cpl_err = '0;
  logic [15:0][15:0] tile_tag;
  logic [15:0][35:0] tile_addr;
  logic [15:0][12:0] tile_out_len;
  logic [15:0][3:0]  tile_dec_err;
  logic [3:0]        drn_req_valid;
  logic [1:0]        drn_req_tile;
  logic [7:0]        drn_req_beats;
  logic [3:0]        drn_credit;
  logic [3:0]        drn_valid = '0;
  logic [3:0][255:0] drn_data;
  logic [3:0]        drn_last = '0;
  logic              header_error_valid = 1'b0;
  logic              header_error_ready;
  logic [15:0]       header_error_tag = '0;
  logic [3:0]        header_error_code = '0;
  logic              awvalid;
  logic              awready = 1'b1;
  logic [47:0]       awaddr;
  logic [7:0]        awlen;
  logic [2:0]        awsize;
  logic [1:0]        awburst;
  logic [3:0]        awcache;
  logic [2:0]        awprot;
  logic              wvalid;
  logic              wready = 1'b1;
  logic [255:0]      wdata;
  logic [31:0]       wstrb;
  logic              wlast;
  logic              bvalid = 1'b0;
  logic              bready;
  logic [1:0]        bresp = '0;
  logic              sts_valid;
  logic              sts_ready = 1'b1;
  logic [63:0]       sts_data;
  logic              snapshot = 1'b0;
  logic              clear = 1'b0;
  logic [31:0]       snap_chunks;
  logic [31:0]       snap_errors;
  logic [31:0]       snap_bytes;
  logic              idle;

  write_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .cold_rst_n        (cold_rst_n),
    .cfg_awcache       (4'hB),
    .cfg_awprot        (3'h2),
    .cpl_valid         (cpl_valid),
    .cpl_tile          (cpl_tile),
    .cpl_err           (cpl_err),
    .tile_tag          (tile_tag),
    .tile_addr         (tile_addr),
    .tile_out_len      (tile_out_len),
    .tile_dec_err      (tile_dec_err),
    .drn_req_valid     (drn_req_valid),
    .drn_req_tile      (drn_req_tile),
    .drn_req_beats     (drn_req_beats),
    .drn_credit        (drn_credit),
    .drn_valid         (drn_valid),
    .drn_data          (drn_data),
    .drn_last          (drn_last),
    .header_error_valid(header_error_valid),
    .header_error_ready(header_error_ready),
    .header_error_tag  (header_error_tag),
    .header_error_code (header_error_code),
    .m_axi_awvalid     (awvalid),
    .m_axi_awready     (awready),
    .m_axi_awaddr      (awaddr),
    .m_axi_awlen       (awlen),
    .m_axi_awsize      (awsize),
    .m_axi_awburst     (awburst),
    .m_axi_awcache     (awcache),
    .m_axi_awprot      (awprot),
    .m_axi_wvalid      (wvalid),
    .m_axi_wready      (wready),
    .m_axi_wdata       (wdata),
    .m_axi_wstrb       (wstrb),
    .m_axi_wlast       (wlast),
    .m_axi_bvalid      (bvalid),
    .m_axi_bready      (bready),
    .m_axi_bresp       (bresp),
    .sts_valid         (sts_valid),
    .sts_ready         (sts_ready),
    .sts_data          (sts_data),
    .snapshot          (snapshot),
    .clear             (clear),
    .snap_chunks       (snap_chunks),
    .snap_errors       (snap_errors),
    .snap_bytes        (snap_bytes),
    .axi_quiet         (axi_quiet),
    .idle              (idle)
  );

  // beat k of tile i
  function automatic logic [255:0] pattern(input int index, input int k);
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = {8'(index), 8'(k), 8'(w), 8'hA5};
    return value;
  endfunction

  // slice drain models
  int  credits [4];
  int  beats_to_send [4];
  int  beat_number [4];
  int  drain_tile [4];
  int  releases = 0;
  int  drains = 0;
  int  send_gap = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credits[s] = 0;
        beats_to_send[s] = 0;
        drn_valid[s] <= 1'b0;
        drn_last[s] <= 1'b0;
      end else begin
        if (drn_credit[s])
          credits[s]++;
        if (drn_req_valid[s]) begin
          check(beats_to_send[s] == 0, "drain request while a drain is in progress");
          if (drn_req_beats == 0) begin
            releases++;
          end else begin
            drains++;
            beats_to_send[s] = drn_req_beats;
            beat_number[s] = 0;
            drain_tile[s] = 4 * s + drn_req_tile;
          end
        end
        drn_valid[s] <= 1'b0;
        drn_last[s] <= 1'b0;
        if (credits[s] > 0 && beats_to_send[s] > 0 && ($urandom % 100) >= send_gap) begin
          drn_valid[s] <= 1'b1;
          drn_data[s] <= pattern(drain_tile[s], beat_number[s]);
          drn_last[s] <= beats_to_send[s] == 1;
          credits[s]--;
          beats_to_send[s]--;
          beat_number[s]++;
        end
      end
    end
  end

  // AXI slave model
  typedef struct {
    logic [47:0] addr;
    int          beats;
    int          index;
    logic [1:0]  resp;
  } burst_t;

  burst_t expect_bursts [$];
  burst_t data_bursts [$];
  burst_t response_bursts [$];
  int     w_beat = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  int     aw_ready_percent = 100;
  int     w_ready_percent = 100;
  int     b_delay_percent = 0;
  bit     b_hold = 1'b0;
  bit     warm_phase = 1'b0;
  int     zero_strobe_beats = 0;
  logic [1:0] resp_for_tag [int];

  // a burst counts from the cycle its address is presented
  bit aw_presented = 1'b0;

  always @(posedge clk) begin
    if (awvalid && !aw_presented) begin
      burst_t burst;
      check(expect_bursts.size() != 0, "unexpected burst");
      if (expect_bursts.size() != 0) begin
        burst = expect_bursts.pop_front();
        check(awaddr == burst.addr, $sformatf("awaddr %h expected %h", awaddr, burst.addr));
        check(int'(awlen) == burst.beats - 1, $sformatf("awlen %0d expected %0d", awlen, burst.beats - 1));
        check(awsize == 3'd5 && awburst == 2'b01, "awsize or awburst");
        check(awcache == 4'hB && awprot == 3'h2, "awcache or awprot");
        data_bursts.push_back(burst);
      end
      outstanding++;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
    end
    aw_presented = awvalid && !awready;
    if (wvalid && wready) begin
      burst_t burst;
      check(data_bursts.size() != 0, "beat ahead of its address");
      if (data_bursts.size() != 0) begin
        burst = data_bursts[0];
        check(wlast == (w_beat == burst.beats - 1), $sformatf("wlast at beat %0d of %0d", w_beat, burst.beats));
        if (warm_phase) begin
          if (wstrb == '0)
            zero_strobe_beats++;
        end else begin
          int len;
          logic [31:0] strobes;
          len = tile_out_len[burst.index];
          strobes = '1;
          if (w_beat == burst.beats - 1 && len % 32 != 0)
            strobes = (32'd1 << (len % 32)) - 32'd1;
          check(wstrb == strobes, $sformatf("wstrb %h expected %h", wstrb, strobes));
          check(wdata == pattern(burst.index, w_beat), $sformatf("wdata of beat %0d", w_beat));
        end
        if (wlast) begin
          w_beat = 0;
          response_bursts.push_back(data_bursts.pop_front());
        end else begin
          w_beat++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (bvalid && bready) begin
      bvalid <= 1'b0;
      outstanding--;
    end else if (!bvalid && response_bursts.size() != 0 && !b_hold && ($urandom % 100) >= b_delay_percent) begin
      burst_t burst;
      burst = response_bursts.pop_front();
      bvalid <= 1'b1;
      bresp <= burst.resp;
    end
    awready <= ($urandom % 100) < aw_ready_percent;
    wready <= ($urandom % 100) < w_ready_percent;
  end

  // status checker, matched by tag
  logic [63:0] expect_status [int];
  int          statuses = 0;
  int          status_errors = 0;
  int          status_bytes = 0;
  int          sts_ready_percent = 100;

  always @(posedge clk) begin
    if (sts_valid && sts_ready) begin
      int tag;
      tag = int'(sts_data[15:0]);
      statuses++;
      status_errors += int'(sts_data[19:16] != 4'd0);
      status_bytes += int'(sts_data[44:32]);
      check(expect_status.exists(tag), $sformatf("status for unknown tag %h", tag));
      if (expect_status.exists(tag)) begin
        check(sts_data == expect_status[tag], $sformatf("status %h expected %h", sts_data, expect_status[tag]));
        expect_status.delete(tag);
      end
    end
    sts_ready <= ($urandom % 100) < sts_ready_percent;
  end

  // set up one tile and complete it
  task automatic complete(input int slice, input int tile, input int out_len, input int cpl_code,
                          input int dec_code, input logic [1:0] resp);
    int index;
    int tag;
    int code;
    burst_t burst;
    index = 4 * slice + tile;
    tag = $urandom % 65536;
    while (expect_status.exists(tag))
      tag = $urandom % 65536;
    tile_tag[index] = 16'(tag);
    tile_addr[index] = 36'($urandom) << 4 | 36'(index);
    tile_out_len[index] = 13'(out_len);
    tile_dec_err[index] = 4'(dec_code);
    code = dec_code != 0 ? dec_code : cpl_code;
    if (code == 0) begin
      burst.addr = {tile_addr[index], 12'd0};
      burst.beats = (out_len + 31) / 32;
      burst.index = index;
      burst.resp = resp;
      expect_bursts.push_back(burst);
      if (resp[1])
        expect_status[tag] = {44'd0, 4'd9, 16'(tag)};
      else
        expect_status[tag] = {19'd0, 13'(out_len), 12'd0, 4'd0, 16'(tag)};
    end else begin
      expect_status[tag] = {44'd0, 4'(code), 16'(tag)};
    end
    cpl_valid[slice] = 1'b1;
    cpl_tile[slice] = 2'(tile);
    cpl_err[slice] = 4'(cpl_code);
  endtask

  task automatic pulse_completions();
    @(posedge clk);
    #1;
    cpl_valid = '0;
  endtask

  task automatic wait_idle(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!(idle && expect_status.size() == 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(idle && expect_status.size() == 0, {what, ": engine idle with every status sent"});
    #1;
  endtask

  initial begin
    $display("tb_write_engine: cold reset");
    repeat (5) @(posedge clk);
    #1 por_n = 1'b1;
    repeat (10) @(posedge clk);
    check(rst_n && axi_rst_n && bready, "out of cold reset");
    #1;

    $display("tb_write_engine: bursts of several lengths");
    foreach (tile_out_len[i]) tile_out_len[i] = 13'd1;
    complete(0, 0, 4096, 0, 0, 2'b00);
    pulse_completions();
    complete(1, 2, 1, 0, 0, 2'b00);
    pulse_completions();
    complete(2, 1, 33, 0, 0, 2'b01);
    complete(3, 3, 100, 0, 0, 2'b00);
    pulse_completions();
    complete(0, 1, 32, 0, 0, 2'b00);
    complete(1, 0, 4095, 0, 0, 2'b00);
    complete(2, 0, 31, 0, 0, 2'b00);
    complete(3, 0, 65, 0, 0, 2'b00);
    pulse_completions();
    wait_idle(5000, "lengths");

    $display("tb_write_engine: errors from the slice, the decoder and the write response");
    complete(0, 2, 200, 5, 0, 2'b00);
    complete(1, 1, 300, 6, 2, 2'b00);
    complete(2, 2, 64, 0, 0, 2'b10);
    complete(3, 1, 64, 0, 0, 2'b11);
    pulse_completions();
    #1;
    header_error_valid = 1'b1;
    header_error_tag = 16'hBEEF;
    header_error_code = 4'd8;
    expect_status[32'hBEEF] = {44'd0, 4'd8, 16'hBEEF};
    do @(posedge clk); while (!header_error_ready);
    #1 header_error_valid = 1'b0;
    wait_idle(5000, "errors");
    check(releases == 2, $sformatf("two releases, saw %0d", releases));

    $display("tb_write_engine: back pressure on every channel");
    aw_ready_percent = 30;
    w_ready_percent = 40;
    b_delay_percent = 80;
    sts_ready_percent = 30;
    send_gap = 50;
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < 4; s++)
        complete(s, round % 4, 1 + ($urandom % 600), (round % 5 == 4) ? 3 : 0, 0, 2'b00);
      pulse_completions();
      repeat ($urandom % 40) @(posedge clk);
      #1;
      wait_idle(20000, "back pressure round");
    end
    check(max_outstanding <= 4, $sformatf("at most four bursts outstanding, saw %0d", max_outstanding));

    $display("tb_write_engine: four bursts outstanding while responses wait");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_percent = 0;
    sts_ready_percent = 100;
    send_gap = 0;
    max_outstanding = 0;
    #1 b_hold = 1'b1;
    for (int s = 0; s < 4; s++)
      complete(s, 3, 64, 0, 0, 2'b00);
    pulse_completions();
    for (int s = 0; s < 2; s++)
      complete(s, 2, 64, 0, 0, 2'b00);
    pulse_completions();
    repeat (200) @(posedge clk);
    check(max_outstanding == 4, $sformatf("four bursts outstanding, saw %0d", max_outstanding));
    #1 b_hold = 1'b0;
    wait_idle(5000, "outstanding");

    $display("tb_write_engine: counters, snapshot and clear");
    @(posedge clk);
    #1 snapshot = 1'b1;
    @(posedge clk);
    #1 snapshot = 1'b0;
    check(snap_chunks == 32'(statuses), $sformatf("snapshot chunks %0d expected %0d", snap_chunks, statuses));
    check(snap_errors == 32'(status_errors), $sformatf("snapshot errors %0d expected %0d", snap_errors, status_errors));
    check(snap_bytes == 32'(status_bytes), $sformatf("snapshot bytes %0d expected %0d", snap_bytes, status_bytes));
    #1 snapshot = 1'b1;
    clear = 1'b1;
    @(posedge clk);
    #1 snapshot = 1'b0;
    clear = 1'b0;
    check(snap_chunks == 32'(statuses), "snapshot taken before the clear");
    @(posedge clk);
    #1 snapshot = 1'b1;
    @(posedge clk);
    #1 snapshot = 1'b0;
    check(snap_chunks == 0 && snap_errors == 0 && snap_bytes == 0, "counters cleared");

    $display("tb_write_engine: warm reset in mid-burst with awready and wready low");
    complete(0, 0, 4096, 0, 0, 2'b00);
    complete(1, 0, 96, 0, 0, 2'b00);
    pulse_completions();
    // stall the first burst after a few beats
    do @(posedge clk); while (!(wvalid && w_beat == 5));
    #1 w_ready_percent = 0;
    aw_ready_percent = 0;
    sts_ready_percent = 0;
    repeat (3) @(posedge clk);
    #1 warm_n = 1'b0;
    warm_phase = 1'b0;
    begin
      logic [255:0] held_data;
      logic [31:0]  held_strobes;
      logic [47:0]  held_addr;
      logic         held_aw;
      repeat (5) @(posedge clk);
      check(!rst_n && axi_rst_n, "core in reset, AXI side still running");
      check(wvalid, "beat still presented");
      held_data = wdata;
      held_strobes = wstrb;
      held_aw = awvalid;
      held_addr = awaddr;
      repeat (20) @(posedge clk);
      check(wvalid && wdata == held_data && wstrb == held_strobes, "presented beat held in reset");
      check(awvalid == held_aw && (!held_aw || awaddr == held_addr), "presented address held in reset");
      #1 warm_n = 1'b1;
      repeat (10) @(posedge clk);
      check(!rst_n, "core held in reset until the write side is done");
    end
    #1 warm_phase = 1'b1;
    // bursts whose address was never presented are dropped with their chunks
    expect_bursts.delete();
    w_ready_percent = 60;
    aw_ready_percent = 60;
    sts_ready_percent = 50;
    // chunks cut by the reset give no status record
    begin
      int cycles;
      cycles = 0;
      while (!rst_n && cycles < 2000) begin
        @(posedge clk);
        cycles++;
      end
      check(rst_n && axi_rst_n, "core left reset after the write side finished");
    end
    check(expect_bursts.size() == 0 && data_bursts.size() == 0 && outstanding == 0,
          "every started burst completed and answered");
    check(zero_strobe_beats > 100, $sformatf("beats after the reset carry no strobes (%0d)", zero_strobe_beats));
    #1 expect_status.delete();
    warm_phase = 1'b0;
    w_ready_percent = 100;
    aw_ready_percent = 100;
    sts_ready_percent = 100;

    $display("tb_write_engine: traffic after the warm reset");
    complete(2, 0, 500, 0, 0, 2'b00);
    complete(3, 0, 10, 4, 0, 2'b00);
    pulse_completions();
    wait_idle(5000, "after warm reset");
    check(snap_chunks == 0, "counters kept through the warm reset");

    $display("tb_write_engine: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_write_engine: PASS");
    else
      $display("tb_write_engine: FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("tb_write_engine: FAIL time-out");
    $finish;
  end

endmodule
