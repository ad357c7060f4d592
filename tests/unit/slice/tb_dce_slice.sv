// Slice unit testbench
`timescale 1ns/1ps

module tb_dce_slice #(
  parameter int COPY_UNITS = 3
);

  localparam int MAX_JOBS  = 64;
  localparam int MAX_BYTES = 4096;
  localparam int MAX_ITEMS = 4096;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_tile = '0;
  logic [12:0]  cmd_out_len = '0;
  logic [12:0]  cmd_packed_len = '0;
  logic [12:0]  cmd_match_count = '0;
  logic [3:0]   sym_valid = '0;
  logic [63:0]  sym_data = '0;
  logic [7:0]   sym_bytes = '0;
  logic [3:0]   sym_last = '0;
  logic [7:0]   sym_tile = '0;
  logic         off_valid = 1'b0;
  logic [1:0]   off_tile = '0;
  logic [59:0]  off_data = '0;
  logic [2:0]   off_items = '0;
  logic         off_last = 1'b0;
  logic [3:0]   off_ready;
  logic         drn_req_valid = 1'b0;
  logic [1:0]   drn_req_tile = '0;
  logic [7:0]   drn_req_beats = '0;
  logic         drn_credit = 1'b0;
  logic         drn_valid;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         cpl_valid;
  logic [1:0]   cpl_tile;
  logic [3:0]   cpl_err;
  logic         cpl_free_valid;
  logic [1:0]   cpl_free_tile;

  always #0.588 core_clk = ~core_clk;

  dce_slice #(
    .COPY_UNITS(COPY_UNITS)
  ) u_dut (.*);

  // case data
  int unsigned credit_percent;
  int unsigned lane_percent;
  int unsigned two_percent;
  int unsigned together;
  int unsigned fill_first;     // 1: offsets after the packed stream, 2: also one chunk at a time
  int unsigned rate_floor;
  int unsigned lag_ceiling;
  int unsigned job_count;
  int unsigned job_tile     [MAX_JOBS];
  int unsigned job_lane     [MAX_JOBS];
  int unsigned job_out_len  [MAX_JOBS];
  int unsigned job_packed   [MAX_JOBS];
  int unsigned job_matches  [MAX_JOBS];
  int unsigned job_status   [MAX_JOBS];
  int unsigned job_bytes    [MAX_JOBS];
  int unsigned job_items    [MAX_JOBS];
  int unsigned job_expected [MAX_JOBS];
  logic [7:0]  packed_byte  [MAX_JOBS][MAX_BYTES];
  logic [11:0] item_value   [MAX_JOBS][MAX_ITEMS];
  logic [7:0]  expect_byte  [MAX_JOBS][MAX_BYTES];

  // run state
  int          job_of_tile [4];
  bit          tile_busy   [4];
  bit          job_started [MAX_JOBS];
  bit          job_freed   [MAX_JOBS];
  int unsigned job_cmd_cycle [MAX_JOBS];
  int unsigned job_cpl_cycle [MAX_JOBS];
  int unsigned job_fill_cycle [MAX_JOBS];
  bit          job_filled  [MAX_JOBS];
  int unsigned word_sent   [MAX_JOBS];
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned drained = 0;
  int unsigned clash_cycles = 0;
  int unsigned fill_peak = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic int unsigned scan_hex(int fd);
    int unsigned value;
    int got;
    got = $fscanf(fd, "%h", value);
    if (got != 1) begin
      $display("tb: case file ends early");
      $fatal(1);
    end
    return value;
  endfunction

  task automatic read_case(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb: cannot open %s", path);
      $fatal(1);
    end
    credit_percent = scan_hex(fd);
    lane_percent   = scan_hex(fd);
    two_percent    = scan_hex(fd);
    together       = scan_hex(fd);
    fill_first     = scan_hex(fd);
    rate_floor     = scan_hex(fd);
    lag_ceiling    = scan_hex(fd);
    job_count      = scan_hex(fd);
    if (job_count > MAX_JOBS) begin
      $display("tb: %0d jobs, at most %0d", job_count, MAX_JOBS);
      $fatal(1);
    end
    for (int j = 0; j < job_count; j++) begin
      job_tile[j]     = scan_hex(fd);
      job_lane[j]     = scan_hex(fd);
      job_out_len[j]  = scan_hex(fd);
      job_packed[j]   = scan_hex(fd);
      job_matches[j]  = scan_hex(fd);
      job_status[j]   = scan_hex(fd);
      job_bytes[j]    = scan_hex(fd);
      job_items[j]    = scan_hex(fd);
      job_expected[j] = scan_hex(fd);
      for (int i = 0; i < job_bytes[j]; i++) packed_byte[j][i] = 8'(scan_hex(fd));
      for (int i = 0; i < job_items[j]; i++) item_value[j][i] = 12'(scan_hex(fd));
      for (int i = 0; i < job_expected[j]; i++) expect_byte[j][i] = 8'(scan_hex(fd));
    end
    $fclose(fd);
  endtask

  // commands, in case order, each once its tile is free
  task automatic issue_commands();
    for (int j = 0; j < job_count; j++) begin
      while (tile_busy[job_tile[j]]) @(posedge core_clk);
      if (fill_first == 2 && j != 0) begin
        while (!job_freed[j-1]) @(posedge core_clk);
      end
      tile_busy[job_tile[j]]   = 1'b1;
      job_of_tile[job_tile[j]] = j;
      cmd_valid       <= 1'b1;
      cmd_tile        <= 2'(job_tile[j]);
      cmd_out_len     <= 13'(job_out_len[j]);
      cmd_packed_len  <= 13'(job_packed[j]);
      cmd_match_count <= 13'(job_matches[j]);
      @(posedge core_clk);
      cmd_valid <= 1'b0;
      job_cmd_cycle[j] = cycle;
      job_started[j]   = 1'b1;
    end
  endtask

  // one decoder lane, its jobs in case order
  task automatic run_lane(int lane);
    for (int j = 0; j < job_count; j++) begin
      int i;
      if (job_lane[j] != lane) continue;
      while (!job_started[j]) @(posedge core_clk);
      if (together != 0) begin
        while (!job_started[job_count-1]) @(posedge core_clk);
      end
      repeat (2) @(posedge core_clk);
      i = 0;
      while (1) begin
        int take;
        int left;
        left = job_bytes[j] - i;
        take = 0;
        if ($urandom_range(99) < lane_percent) begin
          take = ($urandom_range(99) < two_percent) ? 2 : 1;
          if (take > left) take = left;
        end
        sym_valid[lane] <= ($urandom_range(99) < lane_percent) || take != 0 || left == 0;
        sym_tile[2*lane +: 2]   <= 2'(job_tile[j]);
        sym_bytes[2*lane +: 2]  <= 2'(take);
        sym_data[16*lane +: 16] <= {take == 2 ? packed_byte[j][i+1] : 8'hEE, take >= 1 ? packed_byte[j][i] : 8'hDD};
        sym_last[lane]          <= (left == take);
        i = i + take;
        @(posedge core_clk);
        if (left == take) break;
      end
      job_fill_cycle[j] = cycle;
      job_filled[j]     = 1'b1;
      sym_valid[lane] <= 1'b0;
      sym_last[lane]  <= 1'b0;
    end
  endtask

  // offset mover: one word per cycle to a tile with room
  task automatic move_offsets();
    int next;
    next = 0;
    while (1) begin
      bit sent;
      bit all_done;
      sent     = 1'b0;
      all_done = 1'b1;
      for (int k = 0; k < job_count; k++) begin
        int j;
        int words;
        j = (next + k) % job_count;
        words = (job_items[j] + 4) / 5;
        if (words == 0) words = 1;
        if (word_sent[j] < words) all_done = 1'b0;
        if (!sent && job_started[j] && (fill_first == 0 || job_filled[j]) && word_sent[j] < words &&
            off_ready[job_tile[j]]) begin
          logic [59:0] data;
          int first;
          int count;
          first = word_sent[j] * 5;
          count = job_items[j] - first;
          if (count > 5) count = 5;
          data = '0;
          for (int i = 0; i < count; i++) data[12*i +: 12] = item_value[j][first+i];
          off_valid <= 1'b1;
          off_tile  <= 2'(job_tile[j]);
          off_data  <= data;
          off_items <= 3'(count);
          off_last  <= word_sent[j] + 1 == words;
          word_sent[j] = word_sent[j] + 1;
          sent = 1'b1;
          next = j + 1;
        end
      end
      if (!sent) begin
        off_valid <= 1'b0;
        off_last  <= 1'b0;
      end
      @(posedge core_clk);
      if (all_done && sent == 1'b0) break;
    end
    off_valid <= 1'b0;
  endtask

  // drain credits while a drain is open
  bit drain_open = 1'b0;
  int credits_out = 0;

  always @(posedge core_clk) begin
    bit give;
    give = drain_open && credits_out < 12 && $urandom_range(99) < credit_percent;
    drn_credit <= give;
    if (give) credits_out = credits_out + 1;
    if (drn_valid) credits_out = credits_out - 1;
  end

  // completion queue
  int complete_queue [$];

  always @(posedge core_clk) begin
    if (cpl_valid) begin
      int j;
      j = job_of_tile[cpl_tile];
      job_cpl_cycle[j] = cycle;
      if (cpl_err != 4'(job_status[j])) begin
        $display("tb: FAIL job %0d tile %0d status %0d, expected %0d", j, cpl_tile, cpl_err, job_status[j]);
        errors = errors + 1;
      end else begin
        $display("tb: job %0d tile %0d complete, status %0d, %0d cycles, %0d after its fill", j, cpl_tile, cpl_err,
                 job_cpl_cycle[j] - job_cmd_cycle[j], job_cpl_cycle[j] - job_fill_cycle[j]);
      end
      complete_queue.push_back(j);
    end
  end

  // drain or release each completed tile
  task automatic drain_tiles();
    while (drained < job_count) begin
      int j;
      int beats;
      int beat;
      while (complete_queue.size() == 0) @(posedge core_clk);
      j = complete_queue.pop_front();
      beats = (job_status[j] == 0) ? (job_out_len[j] + 31) / 32 : 0;
      drn_req_valid <= 1'b1;
      drn_req_tile  <= 2'(job_tile[j]);
      drn_req_beats <= 8'(beats);
      @(posedge core_clk);
      drn_req_valid <= 1'b0;
      drain_open = beats != 0;
      beat = 0;
      while (1) begin
        @(posedge core_clk);
        if (drn_valid) begin
          for (int i = 0; i < 32; i++) begin
            int at;
            at = beat * 32 + i;
            if (at < job_out_len[j] && drn_data[8*i +: 8] !== expect_byte[j][at]) begin
              if (errors < 20) begin
                $display("tb: FAIL job %0d byte %0d is %02x, expected %02x", j, at, drn_data[8*i +: 8], expect_byte[j][at]);
              end
              errors = errors + 1;
            end
          end
          if (drn_last != (beat == beats - 1)) begin
            $display("tb: FAIL job %0d beat %0d last flag %0d", j, beat, drn_last);
            errors = errors + 1;
          end
          beat = beat + 1;
        end
        if (cpl_free_valid) begin
          if (cpl_free_tile != 2'(job_tile[j]) || beat != beats) begin
            $display("tb: FAIL job %0d freed tile %0d after %0d of %0d beats", j, cpl_free_tile, beat, beats);
            errors = errors + 1;
          end
          break;
        end
      end
      drain_open = 1'b0;
      job_freed[j] = 1'b1;
      tile_busy[job_tile[j]] = 1'b0;
      drained = drained + 1;
    end
  endtask

  // two copy units asking for one destination bank in one cycle
  always @(posedge core_clk) begin
    for (int a = 0; a < COPY_UNITS; a++) begin
      for (int b = a + 1; b < COPY_UNITS; b++) begin
        if (u_dut.step_valid[a] && u_dut.step_valid[b] && u_dut.step_write[a] && u_dut.step_write[b] &&
            u_dut.step_write_bank[a] == u_dut.step_write_bank[b]) begin
          clash_cycles = clash_cycles + 1;
        end
      end
    end
    if (32'(u_dut.g_fill[0].u_fill_pack.count) > fill_peak) fill_peak = 32'(u_dut.g_fill[0].u_fill_pack.count);
    if (32'(u_dut.g_fill[1].u_fill_pack.count) > fill_peak) fill_peak = 32'(u_dut.g_fill[1].u_fill_pack.count);
    if (32'(u_dut.g_fill[2].u_fill_pack.count) > fill_peak) fill_peak = 32'(u_dut.g_fill[2].u_fill_pack.count);
    if (32'(u_dut.g_fill[3].u_fill_pack.count) > fill_peak) fill_peak = 32'(u_dut.g_fill[3].u_fill_pack.count);
  end

  // copy rate of each unit: words written and the span from first to last write
  int unsigned unit_words [COPY_UNITS];
  int unsigned unit_first [COPY_UNITS];
  int unsigned unit_last  [COPY_UNITS];

  always @(posedge core_clk) begin
    for (int u = 0; u < COPY_UNITS; u++) begin
      if (u_dut.write_valid[u]) begin
        if (unit_words[u] == 0) unit_first[u] = cycle;
        unit_last[u]  = cycle;
        unit_words[u] = unit_words[u] + 1;
      end
    end
  end

  // Measure the copy pace of full chunks without errors: the cycles from the
  // last packed byte to the completion, and with the stream filled first, the
  // bytes per cycle.
  task automatic check_pace();
    int unsigned chunks;
    int unsigned worst_lag;
    int unsigned total_lag;
    real         slowest;
    chunks    = 0;
    worst_lag = 0;
    total_lag = 0;
    slowest   = 1.0e9;
    for (int j = 0; j < job_count; j++) begin
      int unsigned lag;
      real         rate;
      if (job_status[j] != 0 || job_out_len[j] != 4096) continue;
      lag  = job_cpl_cycle[j] - job_fill_cycle[j];
      rate = real'(job_out_len[j]) / real'(lag);
      chunks    = chunks + 1;
      total_lag = total_lag + lag;
      if (lag > worst_lag) worst_lag = lag;
      if (rate < slowest) slowest = rate;
    end
    if (chunks == 0) return;
    $display("tb: %0d full chunks, %0d cycles after the fill on average, %0d at most", chunks,
             total_lag / chunks, worst_lag);
    if (fill_first != 0) begin
      $display("tb: copy rate after a complete fill %0.2f bytes per cycle on average, %0.2f at least",
               4096.0 * real'(chunks) / real'(total_lag), slowest);
      if (rate_floor != 0 && slowest * 100.0 < real'(rate_floor)) begin
        $display("tb: FAIL copy rate %0.2f under %0.2f bytes per cycle", slowest, real'(rate_floor) / 100.0);
        errors = errors + 1;
      end
    end
    if (lag_ceiling != 0 && worst_lag > lag_ceiling) begin
      $display("tb: FAIL copy ends %0d cycles after the fill, more than %0d", worst_lag, lag_ceiling);
      errors = errors + 1;
    end
  endtask

  task automatic run_bist(bit inject);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge core_clk);
    if (inject) begin
      force u_dut.g_bank[5].u_bank.rdata[17] = 1'b1;
    end
    while (!bist_done) @(posedge core_clk);
    if (inject) begin
      release u_dut.g_bank[5].u_bank.rdata[17];
    end
    $display("tb: BIST done, fail %0d%s", bist_fail, inject ? " (bit 17 of bank 5 stuck at 1)" : "");
    if (bist_fail != inject) begin
      $display("tb: FAIL BIST result");
      errors = errors + 1;
    end
  endtask

  initial begin
    string path;
    int unsigned limit;
    if (!$value$plusargs("case=%s", path)) begin
      $display("tb: no +case");
      $fatal(1);
    end
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    if (path == "bist") begin
      run_bist(1'b0);
      run_bist(1'b1);
      run_bist(1'b0);
    end else begin
      read_case(path);
      $display("tb: %s, %0d chunks", path, job_count);
      limit = 200000;
      fork
        issue_commands();
        run_lane(0);
        run_lane(1);
        run_lane(2);
        run_lane(3);
        move_offsets();
        drain_tiles();
      join_none
      while (drained < job_count && cycle < limit) @(posedge core_clk);
      if (drained < job_count) begin
        $display("tb: FAIL time-out, %0d of %0d chunks drained", drained, job_count);
        errors = errors + 1;
      end
      for (int u = 0; u < COPY_UNITS; u++) begin
        if (unit_words[u] != 0) begin
          $display("tb: unit %0d wrote %0d words in %0d cycles, %0.2f bytes per cycle", u, unit_words[u],
                   unit_last[u] - unit_first[u] + 1,
                   8.0 * real'(unit_words[u]) / real'(unit_last[u] - unit_first[u] + 1));
        end
      end
      $display("tb: %0d cycles with two units asking for one write bank, fill queue peak %0d", clash_cycles, fill_peak);
      check_pace();
    end

    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $display("tb: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
