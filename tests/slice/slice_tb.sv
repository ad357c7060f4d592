// Slice port testbench
`timescale 1ns/1ps

module slice_tb;

  localparam int MAX_JOBS  = 64;
  localparam int MAX_BYTES = 4096;
  localparam int MAX_ITEMS = 4096;

  localparam int FREE     = 0;
  localparam int RUNNING  = 1;
  localparam int COMPLETE = 2;
  localparam int DRAINING = 3;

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

  dce_slice dut (.*);

  // Drive and sample every port on the falling edge, clear of the rising
  // edge that the slice's own clock net follows a delta cycle later.
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  int unsigned cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // failure report
  int unsigned errors = 0;

  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    $error("%s", reason);
  endfunction

  // Draw every random choice from one generator seeded by +seed, so that a
  // run repeats exactly whatever the simulator's own seed is.
  logic [31:0] random_state;

  function automatic int unsigned pick(input int unsigned top);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % (top + 1);
  endfunction

  // case data
  int unsigned credit_percent;
  int unsigned lane_percent;
  int unsigned two_percent;
  int unsigned together;
  int unsigned fill_first;
  int unsigned job_count;
  int unsigned start_gap;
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

  function automatic int unsigned scan_hex(int fd, string what);
    int unsigned value;
    if ($fscanf(fd, "%h", value) != 1) begin
      fail($sformatf("case file ends early, at %s", what));
      $finish;
    end
    return value;
  endfunction

  task automatic read_case(string path);
    int    fd;
    string header;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      $finish;
    end
    // skip the generator's line
    void'($fgets(header, fd));
    if (header.len() == 0 || header[0] != "#") begin
      fail($sformatf("%s does not begin with its generator line", path));
      $finish;
    end
    credit_percent = scan_hex(fd, "pace");
    lane_percent   = scan_hex(fd, "pace");
    two_percent    = scan_hex(fd, "pace");
    together       = scan_hex(fd, "pace");
    fill_first     = scan_hex(fd, "pace");
    void'(scan_hex(fd, "pace"));
    void'(scan_hex(fd, "pace"));
    job_count      = scan_hex(fd, "job count");
    if (job_count == 0 || job_count > MAX_JOBS) begin
      fail($sformatf("%0d chunks in the case, 1 to %0d allowed", job_count, MAX_JOBS));
      $finish;
    end
    for (int j = 0; j < job_count; j++) begin
      job_tile[j]     = scan_hex(fd, "chunk line");
      job_lane[j]     = scan_hex(fd, "chunk line");
      job_out_len[j]  = scan_hex(fd, "chunk line");
      job_packed[j]   = scan_hex(fd, "chunk line");
      job_matches[j]  = scan_hex(fd, "chunk line");
      job_status[j]   = scan_hex(fd, "chunk line");
      job_bytes[j]    = scan_hex(fd, "chunk line");
      job_items[j]    = scan_hex(fd, "chunk line");
      job_expected[j] = scan_hex(fd, "chunk line");
      if (job_tile[j] > 3 || job_lane[j] > 3 || job_bytes[j] > MAX_BYTES || job_items[j] > MAX_ITEMS ||
          job_expected[j] > MAX_BYTES) begin
        fail($sformatf("chunk %0d of the case is out of range", j));
        $finish;
      end
      for (int i = 0; i < job_bytes[j]; i++) packed_byte[j][i] = 8'(scan_hex(fd, "packed stream"));
      for (int i = 0; i < job_items[j]; i++) item_value[j][i] = 12'(scan_hex(fd, "offset items"));
      for (int i = 0; i < job_expected[j]; i++) expect_byte[j][i] = 8'(scan_hex(fd, "expected output"));
    end
    $fclose(fd);
  endtask

  // run state
  int          tile_state  [4];
  int          tile_job    [4];
  bit          job_started [MAX_JOBS];
  bit          job_filled  [MAX_JOBS];
  bit          job_freed   [MAX_JOBS];
  int unsigned word_sent   [MAX_JOBS];
  int unsigned drained;
  int unsigned completed;
  int unsigned last_event;
  bit          checking = 1'b0;
  bit          drain_open;
  int          drain_tile;
  int          credits_out;
  int          credits_total;
  int          beats_total;
  int          beats_seen;
  int          complete_queue [$];

  function automatic void clear_jobs();
    for (int j = 0; j < MAX_JOBS; j++) begin
      job_started[j] = 1'b0;
      job_filled[j]  = 1'b0;
      job_freed[j]   = 1'b0;
      word_sent[j]   = 0;
    end
    drained    = 0;
    completed  = 0;
    last_event = cycle;
    complete_queue.delete();
  endfunction

  // Credits that the slice holds survive between passes, and only a reset
  // clears them.
  function automatic void clear_state();
    clear_jobs();
    for (int t = 0; t < 4; t++) begin
      tile_state[t] = FREE;
      tile_job[t]   = -1;
    end
    drain_open    = 1'b0;
    drain_tile    = -1;
    credits_out   = 0;
    credits_total = 0;
    beats_total   = 0;
    beats_seen    = 0;
  endfunction

  task automatic idle_inputs();
    cmd_valid       <= 1'b0;
    cmd_tile        <= '0;
    cmd_out_len     <= '0;
    cmd_packed_len  <= '0;
    cmd_match_count <= '0;
    sym_valid       <= '0;
    sym_data        <= '0;
    sym_bytes       <= '0;
    sym_last        <= '0;
    sym_tile        <= '0;
    off_valid       <= 1'b0;
    off_tile        <= '0;
    off_data        <= '0;
    off_items       <= '0;
    off_last        <= 1'b0;
    drn_req_valid   <= 1'b0;
    drn_req_tile    <= '0;
    drn_req_beats   <= '0;
  endtask

  // Apply the reset and start checking three cycles later, when the slice's
  // own reset register has taken it and the outputs hold their reset values.
  task automatic apply_reset(int unsigned cycles);
    checking = 1'b0;
    idle_inputs();
    core_rst_n <= 1'b0;
    repeat (3) @(negedge core_clk);
    clear_state();
    checking = 1'b1;
    repeat (cycles - 3) @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("slice_tb: reset released at cycle %0d", cycle);
  endtask

  // commands, in case order, each once its tile is free
  task automatic issue_commands();
    for (int j = 0; j < job_count; j++) begin
      while (tile_state[job_tile[j]] != FREE) @(negedge core_clk);
      if (fill_first == 2 && j != 0) begin
        while (!job_freed[j-1]) @(negedge core_clk);
      end
      tile_state[job_tile[j]] = RUNNING;
      tile_job[job_tile[j]]   = j;
      cmd_valid       <= 1'b1;
      cmd_tile        <= 2'(job_tile[j]);
      cmd_out_len     <= 13'(job_out_len[j]);
      cmd_packed_len  <= 13'(job_packed[j]);
      cmd_match_count <= 13'(job_matches[j]);
      @(negedge core_clk);
      cmd_valid <= 1'b0;
      job_started[j] = 1'b1;
    end
  endtask

  // one decoder lane, its chunks in case order
  task automatic run_lane(int lane);
    for (int j = 0; j < job_count; j++) begin
      int i;
      if (job_lane[j] != lane) continue;
      while (!job_started[j]) @(negedge core_clk);
      if (together != 0) begin
        while (!job_started[job_count-1]) @(negedge core_clk);
      end
      repeat (2 + pick(start_gap)) @(negedge core_clk);
      i = 0;
      while (1) begin
        int take;
        int left;
        left = job_bytes[j] - i;
        take = 0;
        if (pick(99) < lane_percent) begin
          take = (pick(99) < two_percent) ? 2 : 1;
          if (take > left) take = left;
        end
        sym_valid[lane]         <= (pick(99) < lane_percent) || take != 0 || left == 0;
        sym_tile[2*lane +: 2]   <= 2'(job_tile[j]);
        sym_bytes[2*lane +: 2]  <= 2'(take);
        sym_data[16*lane +: 16] <= {take == 2 ? packed_byte[j][i+1] : 8'hEE, take >= 1 ? packed_byte[j][i] : 8'hDD};
        sym_last[lane]          <= (left == take);
        i = i + take;
        @(negedge core_clk);
        if (left == take) break;
      end
      job_filled[j] = 1'b1;
      sym_valid[lane] <= 1'b0;
      sym_last[lane]  <= 1'b0;
    end
  endtask

  // offset mover, one word a cycle to a tile with room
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
      @(negedge core_clk);
      if (all_done && !sent) break;
    end
    off_valid <= 1'b0;
  endtask

  // drain credits while a drain is open, at most 12 ahead
  always @(negedge core_clk) begin
    bit give;
    give = drain_open && credits_out < 12 && pick(99) < credit_percent;
    drn_credit <= give;
    if (give) credits_out = credits_out + 1;
    if (drn_valid && checking) credits_out = credits_out - 1;
  end

  // Check every completion, drain beat and free against the tiles' states.
  // This block alone moves a tile on from RUNNING.
  int drain_job;
  int drain_beats;

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      if (cpl_valid) begin
        int j;
        j = tile_job[cpl_tile];
        last_event = cycle;
        if (tile_state[cpl_tile] != RUNNING) begin
          fail($sformatf("completion for tile %0d, which has no running command", cpl_tile));
        end else if (cpl_err != 4'(job_status[j])) begin
          fail($sformatf("chunk %0d in tile %0d completes with status %0d, expected %0d", j, cpl_tile, cpl_err,
                         job_status[j]));
        end else begin
          tile_state[cpl_tile] = COMPLETE;
          completed = completed + 1;
          complete_queue.push_back(j);
        end
      end

      // drain beats, never more than the credits given since the reset
      if (drn_credit) credits_total = credits_total + 1;
      if (drn_valid) begin
        last_event  = cycle;
        beats_seen  = beats_seen + 1;
        beats_total = beats_total + 1;
        if (beats_total > credits_total) begin
          fail($sformatf("drain beat %0d since the reset with %0d credits given", beats_total, credits_total));
        end
        if (drain_tile < 0 || tile_state[drain_tile] != DRAINING || beats_seen > drain_beats) begin
          fail("drain beat with no drain open or beyond the beats requested");
        end else begin
          for (int i = 0; i < 32; i++) begin
            int at;
            at = (beats_seen - 1) * 32 + i;
            if (at < job_out_len[drain_job] && drn_data[8*i +: 8] !== expect_byte[drain_job][at]) begin
              fail($sformatf("chunk %0d byte %0d is %02x, expected %02x", drain_job, at, drn_data[8*i +: 8],
                             expect_byte[drain_job][at]));
              break;
            end
          end
          if (drn_last != (beats_seen == drain_beats)) begin
            fail($sformatf("chunk %0d beat %0d has drn_last %0d", drain_job, beats_seen - 1, drn_last));
          end
        end
      end

      // end of the drain or release
      if (cpl_free_valid) begin
        if (tile_state[cpl_free_tile] != DRAINING || drain_tile != int'(cpl_free_tile)) begin
          fail($sformatf("tile %0d freed without a drain or release of it", cpl_free_tile));
        end else if (beats_seen != drain_beats) begin
          fail($sformatf("chunk %0d freed tile %0d after %0d of %0d beats", drain_job, cpl_free_tile, beats_seen,
                         drain_beats));
        end else begin
          drain_open = 1'b0;
          drain_tile = -1;
          job_freed[drain_job] = 1'b1;
          tile_state[cpl_free_tile] = FREE;
          tile_job[cpl_free_tile]   = -1;
          drained = drained + 1;
        end
      end
    end
  end

  // drain or release each completed tile, in completion order
  task automatic drain_tiles();
    while (drained < job_count) begin
      int j;
      while (complete_queue.size() == 0) @(negedge core_clk);
      j = complete_queue.pop_front();
      drain_job   = j;
      drain_beats = (job_status[j] == 0) ? (job_out_len[j] + 31) / 32 : 0;
      drain_tile  = job_tile[j];
      beats_seen  = 0;
      tile_state[drain_tile] = DRAINING;
      drn_req_valid <= 1'b1;
      drn_req_tile  <= 2'(drain_tile);
      drn_req_beats <= 8'(drain_beats);
      @(negedge core_clk);
      drn_req_valid <= 1'b0;
      drain_open = drain_beats != 0;
      while (tile_state[job_tile[j]] == DRAINING) @(negedge core_clk);
    end
  endtask

  // Run the case. With a cut, stop after that many completions and return
  // with the traffic still in flight.
  task automatic run_case(int unsigned cut, int unsigned limit);
    int unsigned start;
    start = cycle;
    fork
      issue_commands();
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
      move_offsets();
      drain_tiles();
    join_none
    while (drained < job_count && !(cut != 0 && completed >= cut)) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("time-out after %0d cycles, %0d of %0d chunks drained", limit, drained, job_count));
        break;
      end
      if (cycle - last_event > 10000) begin
        fail($sformatf("no completion or drain beat for 10000 cycles, %0d of %0d chunks drained", drained,
                       job_count));
        break;
      end
    end
    disable fork;
    $display("slice_tb: %0d chunks completed and %0d drained by cycle %0d", completed, drained, cycle);
  endtask

  // With the slice idle after a reset, nothing may complete or drain, and
  // every offset queue has room once the reset has passed the port registers.
  task automatic check_quiet(int unsigned cycles);
    repeat (4) @(negedge core_clk);
    repeat (cycles) begin
      @(negedge core_clk);
      if (off_ready !== 4'hF) begin
        fail($sformatf("off_ready is %b with every queue empty", off_ready));
      end
    end
  endtask

  initial begin
    string       path;
    int unsigned seed;
    int unsigned cut;
    int unsigned limit;
    int unsigned passes;

    if (!$value$plusargs("case=%s", path)) begin
      fail("no +case=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1234_5678;
    if (!$value$plusargs("cut=%d", cut)) cut = 0;
    if (!$value$plusargs("start_gap=%d", start_gap)) start_gap = 0;
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    if (!$value$plusargs("limit=%d", limit)) limit = 300000;
    clear_state();
    read_case(path);
    $display("slice_tb: %s, %0d chunks, period %0.3f ns", path, job_count, period_ns);

    apply_reset(8);
    check_quiet(40);

    // cut the traffic with a reset, then run the whole case again
    if (cut != 0) begin
      run_case(cut, limit);
      repeat (5) @(negedge core_clk);
      $display("slice_tb: reset at cycle %0d with traffic in flight", cycle);
      apply_reset(6);
      check_quiet(60);
    end

    // run the case again after each pass has drained
    for (int pass = 0; pass < passes; pass++) begin
      clear_jobs();
      run_case(0, limit);
      repeat (20) @(negedge core_clk);
      if (drained != job_count) begin
        fail($sformatf("pass %0d: %0d of %0d chunks drained", pass, drained, job_count));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 1.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    $finish;
  end

endmodule
