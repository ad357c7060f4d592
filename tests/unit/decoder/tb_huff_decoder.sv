// Decoder unit testbench
`timescale 1ns / 1ps

module tb_huff_decoder;

  localparam int MAX_CHUNKS = 64;
  localparam int MAX_BYTES  = 1 << 18;
  localparam int TIMEOUT    = 400000;

  logic         clk = 1'b0;
  logic         rst_n;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [8:0]   cmd_base;
  logic [8:0]   cmd_lit_beats;
  logic [8:0]   cmd_tok_beats;
  logic [12:0]  cmd_lit_count;
  logic [12:0]  cmd_tok_count;
  logic [12:0]  cmd_match_count;
  logic [1:0]   cmd_slice;
  logic [1:0]   cmd_tile;
  logic         rd_req;
  logic [8:0]   rd_addr;
  logic         rd_gnt;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         release_valid;
  logic         done_valid;
  logic [3:0]   done_err;
  logic [1:0]   done_slice;
  logic [1:0]   done_tile;
  logic         lane_valid;
  logic [15:0]  lane_data;
  logic [1:0]   lane_bytes;
  logic         lane_last;
  logic [1:0]   lane_slice;
  logic [1:0]   lane_tile;
  logic         tbl_ren;
  logic [5:0]   tbl_raddr;
  logic [63:0]  tbl_rdata;
  logic         tbl_wen;
  logic [5:0]   tbl_waddr;
  logic [63:0]  tbl_wdata;
  logic [63:0]  tbl_wmask;
  logic         idle;

  always #0.5 clk = !clk;

  huff_decoder u_dut (.*);

  sram_rf_64x64 u_table (
    .clk        (clk),
    .scan_en    (1'b0),
    .ren        (tbl_ren),
    .raddr      (tbl_raddr),
    .rdata      (tbl_rdata),
    .wen        (tbl_wen),
    .waddr      (tbl_waddr),
    .wdata      (tbl_wdata),
    .wmask      (tbl_wmask),
    .bist_enable(1'b0),
    .bist_ren   (1'b0),
    .bist_raddr (6'd0),
    .bist_wen   (1'b0),
    .bist_waddr (6'd0),
    .bist_wdata (64'd0)
  );

  // case contents
  logic [255:0] stage [512];
  int           grant_percent;
  int           gap_percent;
  int           overhead;
  int           chunks;
  int           chunk_base [MAX_CHUNKS];
  int           chunk_lit_beats [MAX_CHUNKS];
  int           chunk_tok_beats [MAX_CHUNKS];
  int           chunk_lit_count [MAX_CHUNKS];
  int           chunk_tok_count [MAX_CHUNKS];
  int           chunk_match_count [MAX_CHUNKS];
  int           chunk_slice [MAX_CHUNKS];
  int           chunk_tile [MAX_CHUNKS];
  int           chunk_err [MAX_CHUNKS];
  int           chunk_length [MAX_CHUNKS];
  int           chunk_offset [MAX_CHUNKS];
  byte          expected [MAX_BYTES];

  int           errors;
  longint       cycle;
  int           accepted;
  int           released;
  int           finished;
  int           reported;
  int           received;
  byte          got [MAX_BYTES];
  longint       accept_cycle [MAX_CHUNKS];
  longint       last_cycle [MAX_CHUNKS];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $error("%s", text);
    end
  endtask

  // read the case file
  task automatic load(input string path);
    int    fd;
    int    code;
    string line;
    string key;
    int    word;
    int    total;
    logic [255:0] value;
    int    fields [10];
    int    b;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "tb_huff_decoder: cannot open case %s", path);
    end
    word     = 0;
    total    = 0;
    chunks   = 0;
    overhead = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0 || line.len() < 1) begin
        continue;
      end
      if (line.substr(0, 0) == "#") begin
        continue;
      end
      key = line.substr(0, 0);
      if (key == "g") begin
        code = $sscanf(line, "grant %d gap %d", grant_percent, gap_percent);
        if (code != 2) $fatal(1, "tb_huff_decoder: bad line %s", line);
      end else if (key == "o") begin
        code = $sscanf(line, "overhead %d", overhead);
        if (code != 1) $fatal(1, "tb_huff_decoder: bad line %s", line);
      end else if (key == "w") begin
        code = $sscanf(line, "w %h", value);
        if (code != 1) $fatal(1, "tb_huff_decoder: bad line %s", line);
        stage[word] = value;
        word++;
      end else if (key == "c") begin
        code = $sscanf(line, "c %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                       fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
        if (code != 10) $fatal(1, "tb_huff_decoder: bad line %s", line);
        chunk_base[chunks]        = fields[0];
        chunk_lit_beats[chunks]   = fields[1];
        chunk_tok_beats[chunks]   = fields[2];
        chunk_lit_count[chunks]   = fields[3];
        chunk_tok_count[chunks]   = fields[4];
        chunk_match_count[chunks] = fields[5];
        chunk_slice[chunks]       = fields[6];
        chunk_tile[chunks]        = fields[7];
        chunk_err[chunks]         = fields[8];
        chunk_length[chunks]      = fields[9];
        chunk_offset[chunks]      = total;
        chunks++;
      end else if (key == "b") begin
        code = $sscanf(line, "b %h", b);
        if (code != 1) $fatal(1, "tb_huff_decoder: bad line %s", line);
        expected[total] = byte'(b);
        total++;
      end else if (key == "e") begin
        break;
      end else begin
        $fatal(1, "tb_huff_decoder: unknown line %s", line);
      end
    end
    $fclose(fd);
    if (word != 512) begin
      $fatal(1, "tb_huff_decoder: case %s has %0d staging words", path, word);
    end
    $display("tb_huff_decoder: loaded %s, %0d chunks, grants %0d%%, command gaps %0d%%",
             path, chunks, grant_percent, gap_percent);
  endtask

  // staging: random grants, data two cycles later
  logic       grant_roll;
  logic       pipe1_valid;
  logic [8:0] pipe1_addr;
  logic       pipe2_valid;
  logic [8:0] pipe2_addr;

  always @(negedge clk) begin
    grant_roll <= ($urandom % 100) < grant_percent;
  end

  assign rd_gnt   = rd_req && grant_roll;
  assign rd_valid = pipe2_valid;
  assign rd_data  = pipe2_valid ? stage[pipe2_addr] : '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= rd_gnt;
      pipe1_addr  <= rd_addr;
      pipe2_valid <= pipe1_valid;
      pipe2_addr  <= pipe1_addr;
    end
  end

  // reads stay inside the beats 2 to the stream end of an open chunk
  function automatic bit read_allowed(input int addr);
    for (int k = released; k < accepted; k++) begin
      int offset;
      int last_beat;
      offset    = (addr - chunk_base[k] + 512) % 512;
      last_beat = 17 + chunk_lit_beats[k] + chunk_tok_beats[k];
      if (offset >= 1 && offset <= last_beat / 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && rd_gnt && !read_allowed(int'(rd_addr))) begin
      fail($sformatf("read of staging word %0d outside the open chunks", rd_addr));
    end
  end

  // commands, with random gaps
  int sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent      <= 0;
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        accept_cycle[accepted] = cycle;
        accepted++;
      end
      if ((!cmd_valid || cmd_ready) && sent < chunks && ($urandom % 100) >= gap_percent) begin
        cmd_valid       <= 1'b1;
        cmd_base        <= 9'(chunk_base[sent]);
        cmd_lit_beats   <= 9'(chunk_lit_beats[sent]);
        cmd_tok_beats   <= 9'(chunk_tok_beats[sent]);
        cmd_lit_count   <= 13'(chunk_lit_count[sent]);
        cmd_tok_count   <= 13'(chunk_tok_count[sent]);
        cmd_match_count <= 13'(chunk_match_count[sent]);
        cmd_slice       <= 2'(chunk_slice[sent]);
        cmd_tile        <= 2'(chunk_tile[sent]);
        sent            <= sent + 1;
      end else if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // release, status and lane checks
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      if (released >= accepted) begin
        fail("release without an open chunk");
      end
      released++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      if (reported >= chunks) begin
        fail("status for no chunk");
      end else begin
        if (int'(done_err) != chunk_err[reported]) begin
          fail($sformatf("chunk %0d: status %0d, expected %0d", reported, done_err, chunk_err[reported]));
        end
        if (int'(done_slice) != chunk_slice[reported] || int'(done_tile) != chunk_tile[reported]) begin
          fail($sformatf("chunk %0d: status for the wrong tile", reported));
        end
      end
      reported++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && lane_valid) begin
      if (finished >= chunks) begin
        fail("lane transfer after the last chunk");
      end else begin
        if (lane_bytes > 2'd2) begin
          fail("lane carries more than two bytes");
        end
        if (int'(lane_slice) != chunk_slice[finished] || int'(lane_tile) != chunk_tile[finished]) begin
          fail($sformatf("chunk %0d: lane transfer for the wrong tile", finished));
        end
        for (int i = 0; i < int'(lane_bytes); i++) begin
          got[received] = byte'(lane_data[8*i +: 8]);
          received++;
        end
        if (lane_last) begin
          check_chunk(finished);
          last_cycle[finished] = cycle;
          finished++;
          received = 0;
        end
      end
    end
  end

  task automatic check_chunk(input int k);
    if (reported + (done_valid ? 1 : 0) <= k) begin
      fail($sformatf("chunk %0d: lane_last before its status", k));
    end
    if (chunk_err[k] != 0) begin
      return;
    end
    if (received != chunk_length[k]) begin
      fail($sformatf("chunk %0d: %0d packed bytes, expected %0d", k, received, chunk_length[k]));
    end
    for (int i = 0; i < received && i < chunk_length[k]; i++) begin
      if (got[i] != expected[chunk_offset[k] + i]) begin
        fail($sformatf("chunk %0d: byte %0d is %02x, expected %02x", k, i, got[i], expected[chunk_offset[k] + i]));
        break;
      end
    end
  endtask

  // run one case
  initial begin
    string path;
    int    symbols;
    longint total_cycles;

    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "tb_huff_decoder: give +case=FILE");
    end
    load(path);
    errors    = 0;
    accepted  = 0;
    released  = 0;
    finished  = 0;
    reported  = 0;
    received  = 0;
    rst_n     = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (!idle) begin
      fail("not idle after reset");
    end
    while (finished < chunks && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (finished < chunks) begin
      fail($sformatf("timeout: %0d of %0d chunks finished", finished, chunks));
    end
    if (reported != chunks) begin
      fail($sformatf("%0d status pulses for %0d chunks", reported, chunks));
    end
    if (released != chunks) begin
      fail($sformatf("%0d releases for %0d chunks", released, chunks));
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    for (int k = 0; k < finished; k++) begin
      symbols = chunk_lit_count[k] + chunk_tok_count[k];
      $display("tb_huff_decoder: chunk %0d: status %0d, %0d symbols, %0d bytes, command to lane_last %0d cycles, since previous lane_last %0d",
               k, chunk_err[k], symbols, chunk_length[k], last_cycle[k] - accept_cycle[k],
               k == 0 ? last_cycle[k] - accept_cycle[k] : last_cycle[k] - last_cycle[k-1]);
    end
    // check the steady rate: symbols plus a fixed overhead per chunk
    for (int k = 1; k < finished && overhead > 0; k++) begin
      symbols = chunk_lit_count[k] + chunk_tok_count[k];
      if (last_cycle[k] - last_cycle[k-1] > symbols + overhead) begin
        fail($sformatf("chunk %0d: %0d cycles for %0d symbols, above the allowed %0d of overhead",
                       k, last_cycle[k] - last_cycle[k-1], symbols, overhead));
      end
    end
    total_cycles = finished > 0 ? last_cycle[finished-1] - accept_cycle[0] : 0;
    $display("tb_huff_decoder: %0d chunks in %0d cycles", finished, total_cycles);
    if (errors != 0) begin
      $fatal(1, "tb_huff_decoder: FAIL %s with %0d errors", path, errors);
    end
    $display("tb_huff_decoder: PASS %s", path);
    $finish;
  end

endmodule
