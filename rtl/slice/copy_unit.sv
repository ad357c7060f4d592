// Copy unit
module copy_unit (
  input  logic             clk,
  input  logic             rst_n,

  // binding to a tile
  input  logic             bind_valid,
  input  logic [1:0]       bind_tile,
  input  logic [12:0]      bind_out_len,
  input  logic [12:0]      bind_packed_len,
  input  logic [12:0]      bind_match_count,
  output logic [1:0]       tile,
  output logic             done_valid,
  output logic [3:0]       done_err,

  // fill progress of the four tiles
  input  logic [3:0][12:0] fill_end,
  input  logic [3:0]       fill_done,

  // offset queue heads of the four tiles
  input  logic [3:0]       item_valid,
  input  logic [3:0][11:0] item,
  input  logic [3:0]       item_ended,
  output logic             item_pop,

  // packed-stream word reads
  output logic             pack_valid,
  output logic [2:0]       pack_bank,
  output logic [7:0]       pack_row,
  input  logic             pack_grant,

  // step request to the scheduler
  output logic             step_valid,
  output logic             step_read,
  output logic [2:0]       step_read_bank,
  output logic [7:0]       step_read_row,
  output logic             step_read_pair,
  output logic [7:0]       step_read_next_row,
  output logic [7:0]       step_read_mask,
  output logic             step_write,
  output logic [2:0]       step_write_bank,
  output logic [7:0]       step_write_row,
  output logic [7:0]       step_write_mask,
  input  logic             step_grant,

  // destination write, in the cycle before its booked slot
  output logic             write_valid,
  output logic [2:0]       write_bank,
  output logic [7:0]       write_row,
  output logic [63:0]      write_data,

  // read data of the eight banks
  input  logic [7:0][63:0] bank_rdata
);

  localparam logic [3:0] ERR_OVERRUN   = 4'd3;
  localparam logic [3:0] ERR_BADOFFSET = 4'd4;
  localparam logic [3:0] ERR_OVERLEN   = 4'd5;
  localparam logic [3:0] ERR_COUNT     = 4'd6;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } phase_t;

  // segment of one record
  typedef struct packed {
    logic [12:0] lit_src;
    logic [11:0] lit_left;
    logic        has_match;
    logic [12:0] match_src;
    logic [12:0] match_left;
    logic        repeated;
    logic [3:0]  distance;
  } segment_t;

  // step fields for the merge
  typedef struct packed {
    logic        read_low;
    logic        read_high;
    logic [2:0]  read_bank;
    logic        source;
    logic        window;
    logic        repeated;
    logic [3:0]  distance;
    logic [2:0]  match_lane;
    logic [3:0]  match_count;
    logic [3:0]  match_base;
    logic [2:0]  lit_lane;
    logic [3:0]  lit_count;
    logic [2:0]  lit_slot;
    logic [3:0]  lit_base;
    logic        write;
  } merge_t;

  // Hold up to two pieces of one destination word in a step, at most one of
  // them a match.
  typedef struct packed {
    logic [8:0]  read_word;
    logic [7:0]  read_mask;
    logic [8:0]  write_word;
    logic [7:0]  write_mask;
    logic        literal;
    logic [12:0] lit_need;
    logic [9:0]  hold_word;
    merge_t      merge;
  } step_t;

  // chunk state
  phase_t      phase;
  logic [12:0] out_len;
  logic [12:0] pack_start;
  logic [12:0] match_count;
  logic [3:0]  error;

  // views of the bound tile
  logic [12:0] my_fill_end;
  logic        my_fill_done;
  logic        my_item_valid;
  logic [11:0] my_item;
  logic        my_item_ended;

  assign my_fill_end   = fill_end[tile];
  assign my_fill_done  = fill_done[tile];
  assign my_item_valid = item_valid[tile];
  assign my_item       = item[tile];
  assign my_item_ended = item_ended[tile];

  // fetch packed words into the ring

  logic [7:0][63:0] ring;
  logic [9:0]       fetch_word;
  logic [9:0]       arrived_word;
  logic [9:0]       free_word;
  logic [9:0]       fetch_limit;
  logic [12:0]      ring_end;
  logic             p1_valid;
  logic             p2_valid;

  logic [9:0] fill_words;
  logic [9:0] last_words;
  logic [9:0] window_words;
  logic [9:0] stream_words;

  // The fill starts at the stream's first byte and writes that word whole,
  // so a fill end still at the start covers no word.
  assign fill_words   = (my_fill_end == pack_start) ? pack_start[12:3]
                                                     : my_fill_end[12:3] + {9'd0, my_fill_end[2:0] != 3'd0};
  assign last_words   = out_len[12:3] + {9'd0, out_len[2:0] != 3'd0};
  assign window_words = free_word + 10'd8;
  assign stream_words = (fill_words < last_words) ? fill_words : last_words;

  assign pack_valid = phase == RUN && fetch_word < fetch_limit;
  assign pack_bank  = fetch_word[2:0];
  assign pack_row   = {tile, fetch_word[8:3]};

  // Limit the fetch one cycle late. Every bound only grows, so a stale limit
  // only holds a read back by a cycle.
  always_ff @(posedge clk) begin
    if (phase != RUN) begin
      fetch_limit <= 10'd0;
      ring_end    <= 13'd0;
    end else begin
      fetch_limit <= (window_words < stream_words) ? window_words : stream_words;
      ring_end    <= ({arrived_word, 3'd0} < my_fill_end) ? {arrived_word, 3'd0} : my_fill_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= pack_valid && pack_grant;
      p2_valid <= p1_valid;
    end
  end

  // take the returned word
  always_ff @(posedge clk) begin
    if (p2_valid) begin
      ring[arrived_word[2:0]] <= bank_rdata[arrived_word[2:0]];
    end
  end

  // read the next record from the ring

  logic [12:0]  dec_pos;
  logic [12:0]  records_read;
  logic         r_valid;
  logic         r_short;
  logic [11:0]  r_run;
  logic [3:0]   r_code;
  logic [12:0]  r_lit_src;

  logic [127:0] dec_pair;
  logic [3:0]   dec_at;
  logic [3:0]   dec_next;
  logic [7:0]   dec_byte0;
  logic [7:0]   dec_byte1;
  logic [11:0]  dec_run;
  logic [12:0]  dec_need;
  logic         dec_want;
  logic         dec_ready;
  logic         dec_short;
  logic         dec_take;
  logic         check_take;

  assign dec_pair  = {ring[dec_pos[5:3] + 3'd1], ring[dec_pos[5:3]]};
  assign dec_at    = {1'b0, dec_pos[2:0]};
  assign dec_next  = dec_at + 4'd1;
  assign dec_byte0 = dec_pair[8*dec_at +: 8];
  assign dec_byte1 = dec_pair[8*dec_next +: 8];
  assign dec_run   = {dec_byte1[3:0], dec_byte0};
  assign dec_need  = dec_pos + 13'd2;
  assign dec_want  = phase == RUN && records_read != match_count && (!r_valid || check_take);
  assign dec_ready = dec_need <= ring_end;
  assign dec_short = my_fill_done && dec_need > my_fill_end;
  assign dec_take  = dec_want && (dec_ready || dec_short);

  // hold offset items, the oldest first

  logic [1:0][11:0] items;
  logic [1:0]       items_held;
  logic [12:0]      items_owed;
  logic             code_long;
  logic             item_take;

  // Take an item only once the records read so far show it is needed: the
  // offset queue finds leftover items by counting the pops.
  assign code_long = r_code == 4'd15;
  assign item_take = phase == RUN && my_item_valid && items_held != 2'd2 && items_owed != 13'd0;
  assign item_pop  = item_take;

  // check the record and queue its segment

  logic [12:0] dec_out;
  logic [12:0] matches_checked;
  logic        trail_done;

  logic [1:0]  q_valid;
  segment_t [1:0] q;
  logic        q_room;

  assign q_room = !q_valid[1];

  logic [11:0] offset;
  logic        items_enough;
  logic [12:0] match_length;
  logic [13:0] lit_end;
  logic [13:0] match_end;
  logic        check_fault;
  logic        check_overrun;
  segment_t    check_segment;

  assign offset       = items[0];
  assign items_enough = code_long ? items_held == 2'd2 : items_held != 2'd0;
  assign match_length = code_long ? 13'd17 + {1'b0, items[1]} : {9'd0, r_code} + 13'd2;
  assign lit_end      = {1'b0, dec_out} + {2'd0, r_run};
  assign match_end    = lit_end + {1'b0, match_length};

  // Queue a record on what is known at once and test its sums a cycle
  // later. A bad segment is flushed before any of its steps is granted.
  always_comb begin
    check_fault   = 1'b0;
    check_overrun = 1'b0;
    check_take    = 1'b0;
    if (phase == RUN && r_valid) begin
      if (r_short || r_code == 4'd0) begin
        check_fault = 1'b1;
      end else if (!items_enough) begin
        check_fault   = my_item_ended;
        check_overrun = 1'b1;
      end else begin
        check_take = q_room;
      end
    end
  end

  always_comb begin
    check_segment.lit_src    = r_lit_src;
    check_segment.lit_left   = r_run;
    check_segment.has_match  = 1'b1;
    check_segment.match_src  = lit_end[12:0] - {1'b0, offset};
    check_segment.match_left = match_length;
    check_segment.repeated   = offset <= 12'd8;
    check_segment.distance   = offset[3:0];
  end

  // sum the record taken
  logic        sum_valid;
  logic [13:0] sum_lit_end;
  logic [13:0] sum_match_end;
  logic [13:0] sum_reach;
  logic [12:0] sum_lit_src;
  logic [11:0] sum_offset;
  logic        sum_fault;
  logic [3:0]  sum_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= check_take;
    end
    sum_lit_end   <= lit_end;
    sum_match_end <= match_end;
    sum_reach     <= {1'b0, dec_out} + {1'b0, match_length};
    sum_lit_src   <= r_lit_src;
    sum_offset    <= offset;
  end

  // test the sums in the order of the faults
  always_comb begin
    sum_fault = 1'b0;
    sum_code  = ERR_COUNT;
    if (phase == RUN && sum_valid) begin
      if (sum_lit_end > {1'b0, out_len}) begin
        sum_fault = 1'b1;
        sum_code  = ERR_OVERLEN;
      end else if (sum_offset == 12'd0 || {2'd0, sum_offset} > sum_lit_end) begin
        sum_fault = 1'b1;
        sum_code  = ERR_BADOFFSET;
      end else if (sum_match_end > {1'b0, out_len}) begin
        sum_fault = 1'b1;
        sum_code  = ERR_OVERLEN;
      end else if (sum_reach > {1'b0, sum_lit_src}) begin
        // the match would overwrite packed bytes not yet read
        sum_fault = 1'b1;
        sum_code  = ERR_COUNT;
      end
    end
  end

  // close the trailing literals
  logic        trail_active;
  logic        trail_fault;
  logic        trail_push;
  logic        trail_end;
  logic [12:0] trail_left;
  logic [3:0]  trail_room;
  segment_t    trail_segment;

  assign trail_active = phase == RUN && !trail_done && matches_checked == match_count;
  assign trail_left   = out_len - dec_out;
  assign trail_room   = 4'd8 - {1'b0, dec_out[2:0]};

  always_comb begin
    trail_fault = 1'b0;
    trail_push  = 1'b0;
    trail_end   = 1'b0;
    if (trail_active) begin
      if (dec_out != dec_pos) begin
        trail_fault = 1'b1;
      end else if (dec_out == out_len) begin
        trail_end = 1'b1;
      end else if (my_fill_end < out_len) begin
        trail_fault = my_fill_done;
      end else if (dec_out[2:0] == 3'd0) begin
        trail_end = 1'b1;
      end else begin
        // merge the packed bytes in place into the word being built
        trail_push = q_room;
        trail_end  = q_room;
      end
    end
  end

  always_comb begin
    trail_segment           = '0;
    trail_segment.lit_src   = dec_out;
    trail_segment.lit_left  = (trail_left < {9'd0, trail_room}) ? trail_left[11:0] : {8'd0, trail_room};
    trail_segment.has_match = 1'b0;
  end

  // cut the next step from the two oldest segments

  logic [12:0] out_pos;
  logic [12:0] out_left;
  logic        primed;

  segment_t    head;
  segment_t    second;

  assign head   = q[0];
  assign second = q[1];

  logic [2:0]  first;
  logic [3:0]  room;
  logic [9:0]  out_word;
  logic        in_lit;
  logic [3:0]  lit0_count;
  logic        lit0_ends;
  logic [3:0]  match_lane;
  logic [3:0]  match_room;
  logic [3:0]  match_count_step;
  logic        match_ends;
  logic        match_split;
  logic [9:0]  match_word0;
  logic [9:0]  match_word1;
  logic        match_low;
  logic        match_window;
  logic        take_match;
  logic [3:0]  lit1_lane;
  logic [3:0]  lit1_room;
  logic [3:0]  lit1_count;
  logic        take_lit1;
  logic [3:0]  step_total;
  logic        pop;
  logic        pop_second;
  step_t       gen;

  assign first      = out_pos[2:0];
  assign room       = 4'd8 - {1'b0, first};
  assign out_word   = out_pos[12:3];
  assign in_lit     = head.lit_left != 12'd0;
  assign lit0_ends  = head.lit_left <= {8'd0, room};
  assign lit0_count = lit0_ends ? head.lit_left[3:0] : room;

  // Find the ends of the pieces from sums of the registered lengths against
  // the room, which keeps the pops off a chain of subtractions.
  logic        match_fits;
  logic        both_fit;
  logic        lit1_fits;

  assign match_fits = head.match_left <= {9'd0, room};
  assign both_fit   = {1'b0, head.lit_left} + head.match_left <= {9'd0, room};
  assign lit1_fits  = {1'b0, second.lit_left} + head.match_left <= {9'd0, room};

  assign match_lane       = in_lit ? {1'b0, first} + head.lit_left[3:0] : {1'b0, first};
  assign match_room       = in_lit ? room - head.lit_left[3:0] : room;
  assign match_ends       = in_lit ? both_fit : match_fits;
  assign match_count_step = match_ends ? head.match_left[3:0] : match_room;
  assign match_split      = {1'b0, head.match_src[2:0]} + match_count_step > 4'd8;
  assign match_word0      = head.match_src[12:3];
  assign match_word1      = match_word0 + {9'd0, match_split};
  assign match_low        = !head.repeated && match_split && (in_lit || !primed);
  assign match_window     = !head.repeated && match_word1 == out_word - 10'd1;

  // A near match never follows literals in one step, since it may copy them.
  assign take_match = in_lit ? (lit0_ends && match_room != 4'd0 && head.has_match && !head.repeated) : 1'b1;

  assign lit1_lane  = {1'b0, first} + head.match_left[3:0];
  assign lit1_room  = room - head.match_left[3:0];
  assign lit1_count = lit1_fits ? second.lit_left[3:0] : lit1_room;
  assign take_lit1  = !in_lit && match_fits && head.match_left[3:0] != room && q_valid[1] &&
                      second.lit_left != 12'd0;

  assign step_total = (in_lit ? lit0_count : 4'd0) + (take_match ? match_count_step : 4'd0) +
                      (take_lit1 ? lit1_count : 4'd0);

  assign pop = in_lit ? (head.has_match ? (!head.repeated && both_fit) : lit0_ends) : match_fits;

  // drop trailing literals taken whole
  assign pop_second = take_lit1 && lit1_fits && !second.has_match;

  always_comb begin
    logic [12:0] lit_source;
    logic [2:0]  lit_lane;
    logic [3:0]  lit_count;
    logic        read_low;
    logic        read_high;
    logic [9:0]  read_word;
    lit_source = in_lit ? head.lit_src : second.lit_src;
    lit_lane   = in_lit ? first : lit1_lane[2:0];
    lit_count  = in_lit ? lit0_count : lit1_count;
    // read both source words for the first piece across a word edge
    read_low   = take_match && match_low;
    read_high  = take_match && !head.repeated && !match_window;
    read_word  = read_low ? match_word0 : match_word1;

    gen.read_word   = read_word[8:0];
    gen.literal     = in_lit || take_lit1;
    gen.lit_need    = lit_source + {9'd0, lit_count};
    gen.hold_word   = head.lit_src[12:3];

    gen.merge.read_low    = read_low;
    gen.merge.read_high   = read_high;
    gen.merge.read_bank   = read_word[2:0];
    gen.merge.source      = take_match && !head.repeated;
    gen.merge.window      = take_match && match_window;
    gen.merge.repeated    = head.repeated;
    gen.merge.distance    = head.distance;
    gen.merge.match_lane  = match_lane[2:0];
    gen.merge.match_count = take_match ? match_count_step : 4'd0;
    gen.merge.match_base  = {1'b0, head.match_src[2:0]} - match_lane + (match_split ? 4'd0 : 4'd8);
    gen.merge.lit_lane    = lit_lane;
    gen.merge.lit_count   = (in_lit || take_lit1) ? lit_count : 4'd0;
    gen.merge.lit_slot    = lit_source[5:3];
    gen.merge.lit_base    = {1'b0, lit_source[2:0]} - {1'b0, lit_lane};
    gen.merge.write       = {1'b0, first} + step_total == 4'd8 || out_left == {9'd0, step_total};
    gen.write_word        = out_word[8:0];
    gen.read_mask         = '0;
    gen.write_mask        = '0;
    if (read_low || read_high) begin
      gen.read_mask[read_word[2:0]] = 1'b1;
    end
    if (read_low && read_high) begin
      gen.read_mask[read_word[2:0] + 3'd1] = 1'b1;
    end
    if (gen.merge.write) begin
      gen.write_mask[out_word[2:0]] = 1'b1;
    end
  end

  // hold the cut step, then present it

  logic        g_valid;
  step_t       g;
  logic        p_valid;
  step_t       p;
  logic        granted;
  logic        move;
  logic        generate_step;
  logic        fill_short;
  logic [9:0]  words_written;
  logic [9:0]  written_now;
  logic        s5_write;

  logic        p_ready;
  logic [8:0]  read_next_word;

  assign read_next_word     = p.read_word + 9'd1;
  assign step_valid         = p_valid && p_ready;
  assign step_read          = p.merge.read_low || p.merge.read_high;
  assign step_read_bank     = p.read_word[2:0];
  assign step_read_row      = {tile, p.read_word[8:3]};
  assign step_read_pair     = p.merge.read_low && p.merge.read_high;
  assign step_read_next_row = {tile, read_next_word[8:3]};
  assign step_read_mask     = p.read_mask;
  assign step_write         = p.merge.write;
  assign step_write_bank    = p.write_word[2:0];
  assign step_write_row     = {tile, p.write_word[8:3]};
  assign step_write_mask    = p.write_mask;

  assign granted       = step_valid && step_grant;
  assign move          = g_valid && (!p_valid || granted);
  assign generate_step = phase == RUN && q_valid[0] && (!g_valid || move);
  assign fill_short    = p_valid && p.literal && my_fill_done && p.lit_need > my_fill_end;
  assign written_now   = words_written + {9'd0, s5_write};

  // Check both held steps every cycle and keep the result for the one
  // presented next, so that no compare waits for the grant. The ring end and
  // the written count only grow, so a check a cycle old still holds.
  logic g_checked;
  logic p_checked;

  assign g_checked = (!g.literal || g.lit_need <= ring_end) &&
                     (!(g.merge.read_low || g.merge.read_high) ||
                      {1'b0, g.read_word} + {9'd0, g.merge.read_low && g.merge.read_high} < written_now);
  assign p_checked = (!p.literal || p.lit_need <= ring_end) &&
                     (!(p.merge.read_low || p.merge.read_high) ||
                      {1'b0, p.read_word} + {9'd0, p.merge.read_low && p.merge.read_high} < written_now);

  always_ff @(posedge clk) begin
    p_ready <= (move && g_checked) || (!move && p_checked);
    if (move) begin
      p <= g;
    end
    if (generate_step) begin
      g <= gen;
    end
  end

  // sequence the chunk

  logic [12:0] bind_start;
  logic        pipe_empty;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;

  assign bind_start = bind_out_len - bind_packed_len;
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !write_valid && !s5_write && !p1_valid && !p2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      error      <= 4'd0;
      done_valid <= 1'b0;
      g_valid    <= 1'b0;
      p_valid    <= 1'b0;
      r_valid    <= 1'b0;
      q_valid    <= '0;
      items_held <= 2'd0;
    end else begin
      done_valid <= 1'b0;

      case (phase)
        IDLE: begin
          if (bind_valid) begin
            tile            <= bind_tile;
            out_len         <= bind_out_len;
            match_count     <= bind_match_count;
            pack_start      <= bind_start;
            error           <= 4'd0;
            out_pos         <= 13'd0;
            out_left        <= bind_out_len;
            primed          <= 1'b0;
            dec_pos         <= bind_start;
            dec_out         <= 13'd0;
            records_read    <= 13'd0;
            matches_checked <= 13'd0;
            items_held      <= 2'd0;
            items_owed      <= bind_match_count;
            trail_done      <= 1'b0;
            r_valid         <= 1'b0;
            q_valid         <= '0;
            g_valid         <= 1'b0;
            p_valid         <= 1'b0;
            fetch_word      <= bind_start[12:3];
            arrived_word    <= bind_start[12:3];
            free_word       <= bind_start[12:3];
            phase           <= RUN;
          end
        end

        RUN: begin
          // move the ring pointers
          if (pack_valid && pack_grant) begin
            fetch_word <= fetch_word + 10'd1;
          end
          if (p2_valid) begin
            arrived_word <= arrived_word + 10'd1;
          end
          if (granted) begin
            free_word <= p.hold_word;
          end

          // take the record
          if (dec_take) begin
            r_valid      <= 1'b1;
            r_short      <= !dec_ready;
            r_run        <= dec_run;
            r_code       <= dec_byte1[7:4];
            r_lit_src    <= dec_need;
            dec_pos      <= dec_need + {1'b0, dec_run};
            records_read <= records_read + 13'd1;

          end else if (check_take) begin
            r_valid <= 1'b0;
          end

          // drop the used items, then append the one taken
          begin
            logic [1:0][11:0] next_items;
            logic [1:0]       next_held;
            next_items = items;
            next_held  = items_held;
            if (check_take && code_long) begin
              next_held = 2'd0;
            end else if (check_take) begin
              next_items[0] = items[1];
              next_held     = items_held - 2'd1;
            end
            if (item_take) begin
              next_items[next_held[0]] = my_item;
              next_held                = next_held + 2'd1;
            end
            if (dec_take && dec_ready && dec_byte1[7:4] == 4'd15 && !item_take) begin
              items_owed <= items_owed + 13'd1;
            end else if (item_take && !(dec_take && dec_ready && dec_byte1[7:4] == 4'd15)) begin
              items_owed <= items_owed - 13'd1;
            end
            items      <= next_items;
            items_held <= next_held;
          end

          if (check_take) begin
            dec_out         <= match_end[12:0];
            matches_checked <= matches_checked + 13'd1;
          end
          if (trail_end) begin
            trail_done <= 1'b1;
          end

          // advance the held steps
          if (move) begin
            p_valid <= 1'b1;
          end else if (granted) begin
            p_valid <= 1'b0;
          end
          if (generate_step) begin
            g_valid <= 1'b1;
          end else if (move) begin
            g_valid <= 1'b0;
          end

          if (generate_step) begin
            out_pos  <= out_pos + {9'd0, step_total};
            out_left <= out_left - {9'd0, step_total};
            if (pop) begin
              primed <= 1'b0;
            end else if (take_match) begin
              primed <= 1'b1;
            end
          end

          // advance the oldest segment, shift on a pop, then append
          begin
            segment_t [1:0] next_q;
            logic [1:0]     next_valid;
            next_q     = q;
            next_valid = q_valid;
            if (generate_step) begin
              if (in_lit) begin
                next_q[0].lit_src  = head.lit_src + {9'd0, lit0_count};
                next_q[0].lit_left = head.lit_left - {8'd0, lit0_count};
              end
              if (take_match) begin
                next_q[0].match_src  = head.match_src + {9'd0, match_count_step};
                next_q[0].match_left = head.match_left - {9'd0, match_count_step};
              end
              if (take_lit1) begin
                next_q[1].lit_src  = second.lit_src + {9'd0, lit1_count};
                next_q[1].lit_left = second.lit_left - {8'd0, lit1_count};
              end
              if (pop_second) begin
                next_valid = 2'b00;
              end else if (pop) begin
                next_q[0]  = next_q[1];
                next_valid = {1'b0, next_valid[1]};
              end
            end
            if (check_take || trail_push) begin
              if (!next_valid[0]) begin
                next_q[0]     = check_take ? check_segment : trail_segment;
                next_valid[0] = 1'b1;
              end else begin
                next_q[1]     = check_take ? check_segment : trail_segment;
                next_valid[1] = 1'b1;
              end
            end
            q       <= next_q;
            q_valid <= next_valid;
          end

          // end the chunk on a fault
          if (fill_short || sum_fault || check_fault || trail_fault) begin
            if (fill_short) begin
              error <= ERR_COUNT;
            end else if (sum_fault) begin
              error <= sum_code;
            end else if (check_fault && check_overrun) begin
              error <= ERR_OVERRUN;
            end else begin
              error <= ERR_COUNT;
            end
            g_valid <= 1'b0;
            p_valid <= 1'b0;
            r_valid <= 1'b0;
            q_valid <= '0;
            phase   <= FINISH;
          end else if (trail_done && !q_valid[0] && !g_valid && !p_valid) begin
            phase <= FINISH;
          end
        end

        FINISH: begin
          if (pipe_empty) begin
            done_valid <= 1'b1;
            done_err   <= error;
            phase      <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // pipeline behind the grant

  merge_t          s1_step;
  merge_t          s2_step;
  logic            s3_repeated;
  logic            s3_window;
  logic            s3_source;
  logic            s3_write;
  logic [8:0]      write_next;
  logic [7:0]      s3_match_lanes;
  logic [7:0]      s3_lit_lanes;
  logic [7:0][3:0] s3_index;
  logic [63:0]     s3_literal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      write_valid <= 1'b0;
      s5_write    <= 1'b0;
    end else begin
      s1_valid    <= granted;
      s2_valid    <= s1_valid;
      s3_valid    <= s2_valid;
      write_valid <= s3_valid && s3_write;
      s5_write    <= write_valid;
    end
  end

  // capture the source words after the bank read
  logic [63:0] source_data;
  logic [63:0] source_previous;
  logic [63:0] window_build;
  logic [63:0] window_last;

  always_ff @(posedge clk) begin
    s1_step <= p.merge;
    s2_step <= s1_step;
    if (s2_valid && s2_step.read_high) begin
      source_data <= bank_rdata[s2_step.read_low ? s2_step.read_bank + 3'd1 : s2_step.read_bank];
    end
  end

  // select the source byte of each lane
  function automatic logic [2:0] period_index(input logic [2:0] step, input logic [3:0] distance);
    logic [2:0] result;
    case (distance)
      4'd1:    result = 3'd0;
      4'd2:    result = {2'd0, step[0]};
      4'd3:    result = (step >= 3'd6) ? step - 3'd6 : (step >= 3'd3) ? step - 3'd3 : step;
      4'd4:    result = {1'b0, step[1:0]};
      4'd5:    result = (step >= 3'd5) ? step - 3'd5 : step;
      4'd6:    result = (step >= 3'd6) ? step - 3'd6 : step;
      4'd7:    result = (step == 3'd7) ? 3'd0 : step;
      default: result = step;
    endcase
    return result;
  endfunction

  logic [7:0]      s2_match_lanes;
  logic [7:0]      s2_lit_lanes;
  logic [7:0][3:0] s2_index;
  logic [127:0]    s2_lit_pair;
  logic [63:0]     s2_literal;

  assign s2_lit_pair = {ring[s2_step.lit_slot + 3'd1], ring[s2_step.lit_slot]};

  // align the literals to their lanes
  logic [255:0] s2_lit_twice;

  assign s2_lit_twice = {s2_lit_pair, s2_lit_pair} >> {s2_step.lit_base, 3'd0};
  assign s2_literal   = s2_lit_twice[63:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] match_end_lane;
      logic [3:0] lit_end_lane;
      logic [2:0] step;
      match_end_lane = {1'b0, s2_step.match_lane} + s2_step.match_count;
      lit_end_lane   = {1'b0, s2_step.lit_lane} + s2_step.lit_count;
      step           = 3'(j) - s2_step.match_lane;
      if (s2_step.repeated) begin
        s2_index[j] = 4'd8 + {1'b0, s2_step.match_lane} - s2_step.distance +
                      {1'b0, period_index(step, s2_step.distance)};
      end else begin
        s2_index[j] = s2_step.match_base + 4'(j);
      end
      s2_match_lanes[j]    = (4'(j) >= {1'b0, s2_step.match_lane}) && (4'(j) < match_end_lane);
      s2_lit_lanes[j]      = (4'(j) >= {1'b0, s2_step.lit_lane}) && (4'(j) < lit_end_lane);
    end
  end

  always_ff @(posedge clk) begin
    s3_repeated    <= s2_step.repeated;
    s3_window      <= s2_step.window;
    s3_source      <= s2_step.source;
    s3_write       <= s2_step.write;
    s3_match_lanes <= s2_match_lanes;
    s3_lit_lanes   <= s2_lit_lanes;
    s3_index       <= s2_index;
    s3_literal     <= s2_literal;
  end

  // merge the step into the word being built
  logic [63:0]  merge_new;
  logic [127:0] merge_pair;
  logic [63:0]  merged;

  assign merge_new  = s3_window ? window_last : source_data;
  assign merge_pair = s3_repeated ? {window_build, window_last} : {merge_new, source_previous};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (s3_lit_lanes[j]) begin
        merged[8*j +: 8] = s3_literal[8*j +: 8];
      end else if (s3_match_lanes[j]) begin
        merged[8*j +: 8] = merge_pair[8*s3_index[j] +: 8];
      end else begin
        merged[8*j +: 8] = window_build[8*j +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      window_build <= merged;
    end
    // The low word of a step reading two words comes in before the previous
    // step's own update, and must win over it.
    if (s2_valid && s2_step.read_low) begin
      source_previous <= bank_rdata[s2_step.read_bank];
    end else if (s3_valid && s3_source) begin
      source_previous <= merge_new;
    end
    if (s3_valid && s3_write) begin
      window_last <= merged;
      write_bank  <= write_next[2:0];
      write_row   <= {tile, write_next[8:3]};
    end
  end

  // write the last finished word
  assign write_data = window_last;

  // Count the own writes, merged and issued. Each word is written once and
  // in output order, so the merged count is the next word.
  always_ff @(posedge clk) begin
    if (!rst_n || (phase == IDLE && bind_valid)) begin
      write_next    <= 9'd0;
      words_written <= 10'd0;
    end else begin
      if (s3_valid && s3_write) begin
        write_next <= write_next + 9'd1;
      end
      if (s5_write) begin
        words_written <= words_written + 10'd1;
      end
    end
  end

endmodule
