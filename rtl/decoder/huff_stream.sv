// Coded stream length loop
module huff_stream (
  input  logic         clk,
  input  logic         rst_n,

  // chunk
  input  logic         run,
  input  logic [8:0]   first_word,
  input  logic         first_half,
  input  logic [8:0]   beats,
  input  logic [12:0]  count,

  // staging reads
  output logic         rd_req,
  output logic [8:0]   rd_word,
  output logic         rd_half,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  output logic         fetch_done,

  // table swap, one length a step from 1 to 15
  input  logic         swap_valid,
  input  logic         swap_first,
  input  logic [8:0]   swap_origin,
  input  logic [8:0]   swap_from,
  input  logic [8:0]   swap_end,

  // slot index output
  output logic         slot_valid,
  output logic [8:0]   slot,
  output logic         slot_last,
  output logic         slot_nocode,
  output logic         slot_overrun,
  input  logic         slot_pop,

  // count error, registered
  output logic         err_count
);

  // fetcher
  logic [8:0]   next_word_q;
  logic         next_half_q;
  logic [8:0]   beats_left_q;
  logic [1:0]   inflight_q;
  logic [1:0]   buffered_q;
  logic [127:0] buffer_q [2];
  logic         buffer_write_q;
  logic         buffer_read_q;
  logic [2:0]   piece_q;

  // window
  logic [47:0]  window_q;
  logic [5:0]   filled_q;
  logic         space_q;
  logic         held_q;
  logic [12:0]  symbols_left_q;
  logic         done_q;

  // stage 2
  logic         s2_valid_q;
  logic [3:0]   s2_length_q;
  logic [8:0]   s2_code_q;
  logic [8:0]   s2_base_q;
  logic         s2_last_q;
  logic [15:0]  remaining_q;

  // slot FIFO
  logic [2:0]   slot_count;
  logic [11:0]  slot_head;
  logic         s2_nocode_q;
  logic         nocode;
  logic         overrun;

  // table registers
  logic [15:1]  below;
  logic [8:0]   base [1:15];

  logic         run_q;
  logic [127:0] reversed;

  // table swap
  logic [15:0]  swap_first_code;
  logic [8:0]   swap_used;
  logic [15:0]  swap_limit;
  logic [8:0]   swap_base;
  logic         refill;
  logic [15:0]  piece;
  logic [47:0]  aligned;
  logic [47:0]  merged;
  logic [5:0]   topped;
  logic [5:0]   filled_next;
  logic [6:0]   remainder;
  logic [6:0]   over_whole;
  logic [6:0]   over_space;
  logic         held_next;
  logic         space_next;
  logic         tail;
  logic         room;
  logic         can_decode;
  logic         fire;
  logic [15:1]  one_hot;
  logic [3:0]   length;
  logic [8:0]   code_low;
  logic [8:0]   base_sel;
  logic [47:0]  shifted;
  logic [47:0]  nibble_shifted;
  logic [3:0]   nibble_pick;
  logic [3:0]   bit_pick;
  logic         last;

  // request one beat at a time, at most two held or in flight
  assign rd_req     = run && beats_left_q != 0 && (buffered_q + inflight_q) < 2'd2;
  assign rd_word    = next_word_q;
  assign rd_half    = next_half_q;
  assign fetch_done = beats_left_q == 0;

  // the read position needs no reset, as no read is made without run
  always_ff @(posedge clk) begin
    if (!run) begin
      next_word_q  <= first_word;
      next_half_q  <= first_half;
      beats_left_q <= beats;
    end else if (rd_gnt) begin
      next_word_q  <= next_word_q + next_half_q;
      next_half_q  <= !next_half_q;
      beats_left_q <= beats_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + rd_gnt - rd_valid;
    end
  end

  // store beats bit-reversed so that the next stream bit is the MSB
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      reversed[i] = rd_data[127 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buffer_q[buffer_write_q] <= reversed;
    end
  end

  // take 16 bits into the window while it holds 32 or fewer
  assign refill = buffered_q != 0 && space_q;
  assign piece  = buffer_q[buffer_read_q][127 - 16 * piece_q -: 16];

  // place them below the held bits
  assign aligned = {piece, 32'b0} >> filled_q;
  assign merged  = refill ? (window_q | aligned) : window_q;
  assign topped  = refill ? filled_q + 6'd16 : filled_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      buffered_q     <= '0;
      buffer_write_q <= 1'b0;
      buffer_read_q  <= 1'b0;
      piece_q        <= '0;
    end else begin
      if (rd_valid) begin
        buffer_write_q <= !buffer_write_q;
      end
      if (refill) begin
        piece_q <= piece_q + 1'b1;
      end
      if (refill && piece_q == 3'd7) begin
        buffer_read_q <= !buffer_read_q;
      end
      buffered_q <= buffered_q + rd_valid - (refill && piece_q == 3'd7);
    end
  end

  // compare the next bits with every left-justified limit
  for (genvar len = 1; len <= 15; len++) begin : g_length
    logic [len:0] limit_q;
    logic [8:0]   base_q;

    assign below[len] = {1'b0, window_q[47 -: len]} < limit_q;
    assign base[len]  = base_q;

    // shift limits and bases in from length 15, so that length 1 arrives last
    if (len < 15) begin : g_shift
      always_ff @(posedge clk) begin
        if (swap_valid) begin
          limit_q <= g_length[len+1].limit_q[len:0];
          base_q  <= g_length[len+1].base_q;
        end
      end
    end else begin : g_enter
      always_ff @(posedge clk) begin
        if (swap_valid) begin
          limit_q <= swap_limit;
          base_q  <= swap_base;
        end
      end
    end
  end

  // decode when 15 bits are held or the whole stream tail is in the window
  assign tail       = beats_left_q == 0 && inflight_q == 0 && buffered_q == 0;
  assign room       = (slot_count + s2_valid_q) <= 3'd3;
  assign can_decode = run && !done_q && room && (held_q || tail);
  assign fire       = can_decode && below[15];
  assign nocode     = can_decode && !below[15];
  assign last       = symbols_left_q == 13'd1;

  // pick the shortest length whose limit lies above the bits
  always_comb begin
    one_hot[1] = below[1];
    for (int len = 2; len <= 15; len++) begin
      one_hot[len] = below[len] && !below[len-1];
    end
  end

  // select with AND-OR terms, as one_hot has at most one bit set
  always_comb begin
    length   = '0;
    code_low = '0;
    base_sel = '0;
    for (int len = 1; len <= 15; len++) begin
      length   = length   | ({4{one_hot[len]}} & 4'(len));
      code_low = code_low | ({9{one_hot[len]}} & 9'(window_q[47:33] >> (15 - len)));
      base_sel = base_sel | ({9{one_hot[len]}} & base[len]);
    end
  end

  // shift by the length in two steps, whole nibbles first
  // The nibble step is picked straight from the compares, so only the last step waits for one_hot.
  assign nibble_pick[0] = !fire || below[3];
  assign nibble_pick[1] = fire && !below[3] && below[7];
  assign nibble_pick[2] = fire && !below[7] && below[11];
  assign nibble_pick[3] = fire && !below[11];
  assign bit_pick[0]    = !fire || one_hot[4] || one_hot[8] || one_hot[12];
  assign bit_pick[1]    = fire && (one_hot[1] || one_hot[5] || one_hot[9] || one_hot[13]);
  assign bit_pick[2]    = fire && (one_hot[2] || one_hot[6] || one_hot[10] || one_hot[14]);
  assign bit_pick[3]    = fire && (one_hot[3] || one_hot[7] || one_hot[11] || one_hot[15]);

  always_comb begin
    nibble_shifted = '0;
    shifted        = '0;
    for (int step = 0; step < 4; step++) begin
      nibble_shifted = nibble_shifted | ({48{nibble_pick[step]}} & (merged << (4 * step)));
    end
    for (int step = 0; step < 4; step++) begin
      shifted = shifted | ({48{bit_pick[step]}} & (nibble_shifted << step));
    end
  end

  // bits past the stream end read as 0, so the tail may decode more bits than it holds
  // The fill follows the found length, and the decision to advance comes last.
  assign remainder   = {1'b0, topped} - 7'(length);
  assign filled_next = !fire ? topped : remainder[6] ? '0 : remainder[5:0];

  // compare the fill with 15 and 32 before the length is known
  assign over_whole = {1'b0, topped} - 7'd15;
  assign over_space = {1'b0, topped} - 7'd32;

  always_comb begin
    held_next  = !over_whole[6];
    space_next = over_space[6] || over_space == '0;
    if (fire) begin
      held_next  = !over_whole[6] && (over_whole[5:4] != 2'd0 || over_whole[3:0] >= length);
      space_next = over_space[6] || (over_space[5:4] == 2'd0 && over_space[3:0] <= length);
    end
  end

  // advance the window; flag space for 16 more bits and a whole code ahead of the loop
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      window_q       <= '0;
      filled_q       <= '0;
      space_q        <= 1'b1;
      held_q         <= 1'b0;
      symbols_left_q <= count;
      done_q         <= count == 0;
    end else begin
      window_q <= shifted;
      filled_q <= filled_next;
      space_q  <= space_next;
      held_q   <= held_next;
      if (fire) begin
        symbols_left_q <= symbols_left_q - 1'b1;
        done_q         <= last;
      end
      if (nocode) begin
        done_q <= 1'b1;
      end
    end
  end

  // hold code, base and length for the slot adder; a pattern without a code ends the stream
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      s2_valid_q  <= 1'b0;
      s2_nocode_q <= 1'b0;
    end else begin
      s2_valid_q  <= fire || nocode;
      s2_nocode_q <= nocode;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      s2_length_q <= length;
      s2_code_q   <= code_low;
      s2_base_q   <= base_sel;
      s2_last_q   <= last;
    end
  end

  // count the bits left in the stream, held at zero once a code runs past its end
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      remaining_q <= {beats, 7'b0};
    end else if (s2_valid_q && !s2_nocode_q) begin
      remaining_q <= overrun ? 16'd0 : remaining_q - 16'(s2_length_q);
    end
  end

  // a code past the stream end is an error only once its symbol is needed
  assign overrun = s2_valid_q && !s2_nocode_q && remaining_q < 16'(s2_length_q);

  // flag spare bits after the last symbol, only when that symbol's code fits in the stream
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      run_q     <= 1'b0;
      err_count <= 1'b0;
    end else begin
      run_q <= 1'b1;
      if (s2_valid_q && !s2_nocode_q && s2_last_q && !overrun && (remaining_q - 16'(s2_length_q)) >= 16'd128) begin
        err_count <= 1'b1;
      end
      if (!run_q && symbols_left_q == 0 && beats_left_q != 0) begin
        err_count <= 1'b1;
      end
    end
  end

  // queue slot indexes for the table read
  huff_fifo #(.WIDTH(12), .DEPTH(4)) u_slots (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!run),
    .push     (s2_valid_q),
    .push_data({s2_nocode_q, overrun, s2_last_q, s2_base_q + s2_code_q}),
    .pop      (slot_pop),
    .head     (slot_head),
    .count    (slot_count)
  );

  assign slot_valid = slot_count != 0;
  assign slot       = slot_head[8:0];
  assign slot_last    = slot_head[9];
  assign slot_overrun = slot_head[10];
  assign slot_nocode  = slot_head[11];

  // rebuild limits and bases from the end offset of every length
  // The first code of a length is twice the limit of the length before, shifted in a step ago.
  assign swap_first_code = swap_first ? 16'd0 : {g_length[15].limit_q[14:0], 1'b0};
  assign swap_used       = swap_end - swap_from;
  assign swap_limit      = swap_first_code + 16'(swap_used);
  assign swap_base       = swap_origin + swap_from - swap_first_code[8:0];

  // the loop always advances and its limits rise with the length
  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      assert (!fire || length != 0) else $error("huff_stream: decode advanced by zero bits");
      assert (filled_q <= 6'd48) else $error("huff_stream: window overfilled");
      assert (space_q == (filled_q <= 6'd32) && held_q == (filled_q >= 6'd15)) else $error("huff_stream: fill flags lost");
      assert (!fire || tail || 6'(length) <= topped) else $error("huff_stream: decode past the held bits");
      if (can_decode) begin
        for (int len = 2; len <= 15; len++) begin
          assert (!below[len-1] || below[len]) else $error("huff_stream: limits not monotonic");
        end
      end
    end
  end

endmodule
