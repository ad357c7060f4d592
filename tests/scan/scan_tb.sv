// Scan shift bench on the final netlists
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int WIDTH = 89;
`else
  localparam int WIDTH = 16;
`endif
  localparam int MAX_CYCLES = 4096;

  // clocks: one 100 MHz shift clock on every domain, functional periods after
  real core_period   = 10.0;
  real fabric_period = 10.0;
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(core_period / 2.0) core_clk = ~core_clk;
  initial forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;

  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("FAIL: %s (at %0.1f ns)", reason, $realtime);
  endfunction

  // chain table: bit 16 set when the output is the input inverted, bits 15:0 the length
  logic [19:0] chain_table [WIDTH];

  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [WIDTH-1:0]  scan_in   = '0;
  wire  [WIDTH-1:0]  scan_out;

`ifdef SCAN_TOP
  logic         core_por_n    = 1'b1;
  logic         core_rst_n    = 1'b1;
  logic         fabric_rst_n  = 1'b1;
  logic         jtag_tck      = 1'b0;
  logic         jtag_tms      = 1'b1;
  logic         jtag_tdi      = 1'b0;
  logic         jtag_trst_n   = 1'b0;
  wire          jtag_tdo;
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

  dce_top dut (.*);
`else
  logic         core_rst_n      = 1'b1;
  logic         bist_start      = 1'b0;
  wire          bist_done;
  wire          bist_fail;
  logic         cmd_valid       = 1'b0;
  logic [1:0]   cmd_tile        = '0;
  logic [12:0]  cmd_out_len     = '0;
  logic [12:0]  cmd_packed_len  = '0;
  logic [12:0]  cmd_match_count = '0;
  logic [3:0]   sym_valid       = '0;
  logic [63:0]  sym_data        = '0;
  logic [7:0]   sym_bytes       = '0;
  logic [3:0]   sym_last        = '0;
  logic [7:0]   sym_tile        = '0;
  logic         off_valid       = 1'b0;
  logic [1:0]   off_tile        = '0;
  logic [59:0]  off_data        = '0;
  logic [2:0]   off_items       = '0;
  logic         off_last        = 1'b0;
  wire  [3:0]   off_ready;
  wire          cpl_valid;
  wire  [1:0]   cpl_tile;
  wire  [3:0]   cpl_err;
  wire          cpl_free_valid;
  wire  [1:0]   cpl_free_tile;
  logic         drn_req_valid   = 1'b0;
  logic [1:0]   drn_req_tile    = '0;
  logic [7:0]   drn_req_beats   = '0;
  logic         drn_credit      = 1'b0;
  wire          drn_valid;
  wire  [255:0] drn_data;
  wire          drn_last;

  dce_slice dut (.*);
`endif

  // shift shift_bits of one chain: zeros, a marker, pattern bits, zeros
  bit shift_bits [WIDTH][MAX_CYCLES];
  int length   [WIDTH];
  bit inverted [WIDTH];
  int longest;
  int flush;
  int pattern;
  int total;

  function automatic void build_sequences();
    logic [31:0] lfsr;
    longest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      length[c] = int'(chain_table[c][15:0]);
      inverted[c] = chain_table[c][16];
      if (length[c] > longest)
        longest = length[c];
    end
    flush = longest + 8;
    pattern = longest + 64;
    total = flush + pattern + longest + 8;
    if (total > MAX_CYCLES)
      $fatal(1, "chains of %0d flops are longer than the bench allows", longest);
    for (int c = 0; c < WIDTH; c++) begin
      lfsr = 32'hACE1_0000 ^ 32'(c * 32'h9E37_79B9) ^ 32'h1;
      for (int k = 0; k < total; k++) begin
        if (k == flush)
          shift_bits[c][k] = 1'b1;
        else if (k > flush && k < flush + pattern) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          shift_bits[c][k] = lfsr[0];
        end else
          shift_bits[c][k] = 1'b0;
      end
    end
  endfunction

  // shift every chain at once and compare each output with its input, delayed and inverted
  task automatic shift_chains();
    int mismatches [WIDTH];
    int first_bad  [WIDTH];
    int marker_at  [WIDTH];
    bit seen;
    int failed_chains;
    for (int c = 0; c < WIDTH; c++) begin
      mismatches[c] = 0;
      first_bad[c] = -1;
      marker_at[c] = -1;
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    $display("shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", WIDTH, longest, total, core_period);
    for (int k = 0; k < total; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < WIDTH; c++) begin
        if (k >= length[c]) begin
          seen = scan_out[c] ^ inverted[c];
          if (seen !== shift_bits[c][k - length[c]]) begin
            mismatches[c]++;
            if (first_bad[c] < 0)
              first_bad[c] = k;
          end
          if (marker_at[c] < 0 && k >= flush && seen === 1'b1)
            marker_at[c] = k - flush;
        end
        scan_in[c] = shift_bits[c][k];
      end
      if (k % 500 == 0)
        $display("shift: cycle %0d of %0d", k, total);
    end
    failed_chains = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (mismatches[c] == 0 && marker_at[c] == length[c])
        $display("chain %2d: %4d flops, %s, marker out after %0d cycles, pass",
                 c, length[c], inverted[c] ? "inverted" : "not inverted", marker_at[c]);
      else begin
        failed_chains++;
        fail($sformatf("chain %0d: %0d flops expected, marker out after %0d cycles, %0d of %0d bits wrong, first at cycle %0d",
                       c, length[c], marker_at[c], mismatches[c], total - length[c], first_bad[c]));
      end
    end
    $display("shift: %0d of %0d chains pass", WIDTH - failed_chains, WIDTH);
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

`ifdef SCAN_TOP
  // one chunk of a case, its expected status record and write beats
  localparam int STREAM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  logic [131:0] stream_mem [STREAM_DEPTH];
  logic [319:0] expect_mem [EXPECT_DEPTH];
  int           chunk_first;
  int           chunk_beats;
  logic [63:0]  want_status;
  logic [47:0]  want_addr;
  int           want_beats;
  int           want_line;

  task automatic load_chunk(input string stream_file, input string expect_file);
    int chunk;
    int line;
    int beat;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = {4'hF, 128'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'hF, 316'h0};
    $readmemh(stream_file, stream_mem);
    $readmemh(expect_file, expect_mem);

    // find the first chunk that completes with status OK
    chunk = 0;
    line = 0;
    want_line = -1;
    while (expect_mem[line][319:316] != 4'hF) begin
      if (expect_mem[line][319:316] == 4'h1) begin
        if (expect_mem[line][19:16] == 4'h0) begin
          want_line = line;
          break;
        end
        chunk++;
        line += 1 + int'(expect_mem[line][127:112]);
      end else
        $fatal(1, "%s: line %0d is not a status line", expect_file, line);
    end
    if (want_line < 0)
      $fatal(1, "%s: no chunk with status OK", expect_file);
    want_status = expect_mem[want_line][63:0];
    want_addr = expect_mem[want_line][111:64];
    want_beats = int'(expect_mem[want_line][127:112]);

    // find its beats in the stream
    beat = 0;
    for (int c = 0; c < chunk; c++) begin
      while (stream_mem[beat][131:128] == 4'h0)
        beat++;
      beat++;
    end
    chunk_first = beat;
    while (stream_mem[beat][131:128] == 4'h0)
      beat++;
    if (stream_mem[beat][131:128] != 4'h1)
      $fatal(1, "%s: chunk %0d has no last beat", stream_file, chunk);
    chunk_beats = beat - chunk_first + 1;
    $display("chunk: number %0d of the case, tag %0d, %0d beats in, %0d bytes in %0d write beats to %h",
             chunk, want_status[15:0], chunk_beats, want_status[44:32], want_beats, want_addr);
  endtask

  // AHB-Lite write of one register
  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1)
      @(negedge fabric_clk);
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB write to %h answered with an error", addr));
    @(negedge fabric_clk);
  endtask

  // memory side: every beat checked against the case as it is written
  logic s_axis_tready_seen = 1'b0;
  int   aw_seen = 0;
  int   w_seen = 0;
  int   b_owed = 0;
  int   sts_seen = 0;
  bit   sts_ok = 1'b0;
  bit   watching = 1'b0;

  function automatic logic [31:0] beat_mask(input int bytes, input int beat);
    int left;
    left = bytes - 32 * beat;
    if (left >= 32)
      return 32'hFFFF_FFFF;
    if (left <= 0)
      return 32'h0;
    return (32'h1 << left) - 32'h1;
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      // write response, one per burst
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        b_owed--;
      end else if (!m_axi_bvalid && b_owed > 0)
        m_axi_bvalid <= 1'b1;
      if (m_axi_awvalid && m_axi_awready) begin
        aw_seen++;
        if (m_axi_awaddr !== want_addr || m_axi_awlen !== 8'(want_beats - 1) || m_axi_awsize !== 3'd5)
          fail($sformatf("write address %h, length %0d, size %0d; expected %h, %0d, 5",
                         m_axi_awaddr, m_axi_awlen, m_axi_awsize, want_addr, want_beats - 1));
        else
          $display("write: address %h, %0d beats", m_axi_awaddr, int'(m_axi_awlen) + 1);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        logic [319:0] want;
        logic [31:0]  mask;
        want = expect_mem[want_line + 1 + w_seen];
        mask = beat_mask(int'(want_status[44:32]), w_seen);
        if (w_seen >= want_beats)
          fail($sformatf("write beat %0d beyond the %0d expected", w_seen, want_beats));
        else if (m_axi_wstrb !== mask)
          fail($sformatf("write beat %0d: strobe %h, expected %h", w_seen, m_axi_wstrb, mask));
        else begin
          for (int i = 0; i < 32; i++)
            if (mask[i] && m_axi_wdata[8*i +: 8] !== want[8*i +: 8])
              fail($sformatf("write beat %0d byte %0d: %h, expected %h", w_seen, i,
                             m_axi_wdata[8*i +: 8], want[8*i +: 8]));
          if (m_axi_wlast !== (w_seen == want_beats - 1))
            fail($sformatf("write beat %0d: wlast %b", w_seen, m_axi_wlast));
        end
        if (m_axi_wlast)
          b_owed++;
        w_seen++;
      end
      if (sts_valid && sts_ready) begin
        sts_seen++;
        if (sts_data !== want_status)
          fail($sformatf("status record %h, expected %h", sts_data, want_status));
        else begin
          sts_ok = 1'b1;
          $display("status: record %h as expected", sts_data);
        end
      end
    end
  end

  // cold reset after scan, then one chunk through the engine
  task automatic functional_chunk();
    int beat;
    int cycles;
    $display("reset: cold reset after scan");
    core_por_n = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_period = 1.176;
    fabric_period = 2.0;
    repeat (24) @(negedge core_clk);
    if (s_axis_tready || m_axi_awvalid || m_axi_wvalid || sts_valid)
      fail("handshakes active in the cold reset");
    core_por_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    watching = 1'b1;
    repeat (8) @(negedge core_clk);
    if (m_axi_awvalid || m_axi_wvalid || sts_valid)
      fail("write or status presented after the cold reset with no chunk sent");
    ahb_write(8'h04, 32'h1);
    $display("reset: released, ENABLE written at %0.1f ns", $realtime);

    // send the chunk's beats
    beat = 0;
    cycles = 0;
    while (beat < chunk_beats && cycles < 5000) begin
      @(negedge core_clk);
      if (s_axis_tvalid && s_axis_tready_seen)
        beat++;
      if (beat < chunk_beats) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_mem[chunk_first + beat][127:0];
        s_axis_tlast = (beat == chunk_beats - 1);
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
      s_axis_tready_seen = s_axis_tready;
      cycles++;
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    if (beat < chunk_beats)
      fail($sformatf("stream: %0d of %0d beats accepted", beat, chunk_beats));
    else
      $display("stream: %0d beats accepted", beat);

    // wait for the write and the status record
    cycles = 0;
    while ((sts_seen == 0 || b_owed > 0 || m_axi_bvalid) && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (16) @(negedge core_clk);
    if (sts_seen != 1)
      fail($sformatf("%0d status records after %0d cycles, expected 1", sts_seen, cycles));
    if (aw_seen != (want_beats > 0 ? 1 : 0) || w_seen != want_beats)
      fail($sformatf("%0d bursts and %0d beats written, expected %0d beats", aw_seen, w_seen, want_beats));
    if (sts_ok && aw_seen == 1 && w_seen == want_beats)
      $display("chunk: written and reported at the ports");
  endtask

`else
  // reset after scan, and the slice's outputs quiet
  task automatic slice_reset();
    $display("reset: synchronous reset after scan");
    core_rst_n = 1'b0;
    core_period = 1.176;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
    if (cpl_valid !== 1'b0 || drn_valid !== 1'b0 || cpl_free_valid !== 1'b0)
      fail($sformatf("after reset: cpl_valid %b, cpl_free_valid %b, drn_valid %b", cpl_valid, cpl_free_valid, drn_valid));
    else
      $display("reset: completion and drain idle, offset queues ready %b", off_ready);
  endtask
`endif

  initial begin
    string chains_file;
    string stream_file;
    string expect_file;
    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no +chains=FILE");
    for (int c = 0; c < WIDTH; c++)
      chain_table[c] = 20'hFFFFF;
    $readmemh(chains_file, chain_table);
    for (int c = 0; c < WIDTH; c++)
      if (chain_table[c] === 20'hFFFFF || $isunknown(chain_table[c]))
        $fatal(1, "%s: no entry for chain %0d", chains_file, c);
    build_sequences();
`ifdef SCAN_TOP
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("expect=%s", expect_file))
      $fatal(1, "no +stream=FILE or +expect=FILE");
    load_chunk(stream_file, expect_file);
`endif
    repeat (2) @(negedge core_clk);
    shift_chains();
`ifdef SCAN_TOP
    functional_chunk();
`else
    slice_reset();
`endif
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #2ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
