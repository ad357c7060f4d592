// Chunk dispatcher and offset mover
module dispatch (
  input  logic              clk,
  input  logic              rst_n,

  // complete packets from the stream input
  input  logic              packet_valid,
  input  logic [8:0]        packet_beats,
  output logic              packet_pop,

  // staging reads, header and offsets
  output logic              header_req,
  output logic [8:0]        header_addr,
  input  logic              header_gnt,
  input  logic              header_valid,
  input  logic [255:0]      header_data,
  output logic              offset_req,
  output logic [8:0]        offset_addr,
  input  logic              offset_gnt,
  input  logic              offset_valid,
  input  logic [255:0]      offset_data,
  output logic [9:0]        free_ptr,

  // decoders
  output logic [3:0]        dec_cmd_valid,
  input  logic [3:0]        dec_cmd_ready,
  output logic [8:0]        dec_cmd_base,
  output logic [8:0]        dec_cmd_lit_beats,
  output logic [8:0]        dec_cmd_tok_beats,
  output logic [12:0]       dec_cmd_lit_count,
  output logic [12:0]       dec_cmd_tok_count,
  output logic [12:0]       dec_cmd_match_count,
  output logic [1:0]        dec_cmd_slice,
  output logic [1:0]        dec_cmd_tile,
  input  logic [3:0]        dec_release,
  input  logic [3:0]        dec_done_valid,
  input  logic [3:0][3:0]   dec_done_err,
  input  logic [3:0][1:0]   dec_done_slice,
  input  logic [3:0][1:0]   dec_done_tile,
  input  logic [3:0]        dec_idle,

  // slice tile commands, fields shared by all slices
  output logic [3:0]        cmd_valid,
  output logic [1:0]        cmd_tile,
  output logic [12:0]       cmd_out_len,
  output logic [12:0]       cmd_packed_len,
  output logic [12:0]       cmd_match_count,

  // slice offset words, fields shared by all slices
  output logic [3:0]        off_valid,
  output logic [1:0]        off_tile,
  output logic [59:0]       off_data,
  output logic [2:0]        off_items,
  output logic              off_last,
  input  logic [3:0][3:0]   off_ready,

  // tiles freed by the slices
  input  logic [3:0]        free_valid,
  input  logic [3:0][1:0]   free_tile,

  // header errors to the status path
  output logic              header_error_valid,
  input  logic              header_error_ready,
  output logic [15:0]       header_error_tag,
  output logic [3:0]        header_error_code,

  // tile records, index 4 * slice + tile
  output logic [15:0][15:0] tile_tag,
  output logic [15:0][35:0] tile_addr,
  output logic [15:0][12:0] tile_out_len,
  output logic [15:0][3:0]  tile_dec_err,

  output logic              idle
);

  localparam logic [3:0] CODE_COUNT = 4'd6;
  localparam logic [3:0] CODE_ADDR = 4'd7;
  localparam logic [3:0] CODE_TRUNC = 4'd8;

  typedef enum logic [2:0] {
    H_IDLE,
    H_READ,
    H_WAIT,
    H_CHECK,
    H_BIND,
    H_ERROR,
    H_DECODE
  } header_state_t;

  header_state_t state;

  // slice inputs, registered on this side too
  logic [15:0] ready_seen;
  logic [3:0]  free_seen;
  logic [3:0][1:0] free_seen_tile;
  logic [3:0]  done_seen;
  logic [3:0][3:0] done_seen_err;
  logic [3:0][3:0] done_seen_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      free_seen <= '0;
      done_seen <= '0;
    end else begin
      ready_seen <= off_ready;
      free_seen <= free_valid;
      done_seen <= dec_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_seen_tile <= free_tile;
    for (int d = 0; d < 4; d++) begin
      done_seen_err[d] <= dec_done_err[d];
      done_seen_index[d] <= {dec_done_slice[d], dec_done_tile[d]};
    end
  end

  // header fields
  logic [8:0]  base;
  logic [15:0] tag;
  logic [12:0] out_len;
  logic [12:0] lit_count;
  logic [12:0] tok_count;
  logic [12:0] match_count;
  logic [8:0]  lit_beats;
  logic [8:0]  tok_beats;
  logic [8:0]  off_beats;
  logic [47:12] dest;
  logic        dest_unaligned;
  logic [8:0]  beats;

  // the packet stays at the head of the queue until it is bound
  assign beats = packet_beats;

  always_ff @(posedge clk) begin
    if (state == H_WAIT && header_valid) begin
      tag <= header_data[15:0];
      out_len <= header_data[28:16];
      lit_count <= header_data[44:32];
      tok_count <= header_data[60:48];
      match_count <= header_data[76:64];
      lit_beats <= header_data[88:80];
      tok_beats <= header_data[104:96];
      off_beats <= header_data[120:112];
      dest <= header_data[175:140];
      dest_unaligned <= header_data[139:128] != 12'd0;
    end
  end

  // header checks, in the order TRUNC, COUNT, ADDR
  logic        truncated;
  logic        count_error;
  logic [13:0] packed_sum;
  logic [10:0] beat_sum;
  logic [3:0]  code;
  logic [7:0]  words;
  logic [9:0]  offset_start;
  logic [12:0] packed_len;

  assign truncated = beats == 9'd289;
  assign packed_sum = {match_count, 1'b0} + {1'b0, lit_count};
  assign beat_sum = 11'd18 + {2'd0, lit_beats} + {2'd0, tok_beats} + {2'd0, off_beats};
  assign count_error = out_len == 13'd0 || out_len > 13'd4096 || packed_sum > {1'b0, out_len}
                       || beat_sum != {2'd0, beats};

  always_ff @(posedge clk) begin
    if (state == H_CHECK) begin
      if (truncated)
        code <= CODE_TRUNC;
      else if (count_error)
        code <= CODE_COUNT;
      else if (dest_unaligned)
        code <= CODE_ADDR;
      else
        code <= 4'd0;
      words <= truncated ? 8'd144 : 8'((beats + 9'd1) >> 1);
      offset_start <= {base, 1'b0} + 10'd18 + lit_beats + tok_beats;
      packed_len <= packed_sum[12:0];
    end
  end

  // tile state
  logic [15:0] tile_busy;
  logic [3:0]  slice_has_free;
  logic [3:0]  slice_mask;
  logic [3:0]  slice_masked;
  logic [3:0]  slice_pick;
  logic [1:0]  pick_slice;
  logic [1:0]  pick_tile;
  logic        tile_available;

  always_comb begin
    for (int s = 0; s < 4; s++)
      slice_has_free[s] = tile_busy[4*s +: 4] != 4'hF;
  end

  assign slice_masked = slice_has_free & slice_mask;
  assign slice_pick = slice_masked != '0 ? slice_masked & (~slice_masked + 1'b1)
                                         : slice_has_free & (~slice_has_free + 1'b1);
  assign tile_available = slice_has_free != '0;

  always_comb begin
    pick_slice = '0;
    for (int s = 3; s >= 0; s--) begin
      if (slice_pick[s])
        pick_slice = s[1:0];
    end
    pick_tile = '0;
    for (int t = 3; t >= 0; t--) begin
      if (!tile_busy[4*pick_slice + t])
        pick_tile = t[1:0];
    end
  end

  // decoder choice, an idle decoder first
  logic [3:0] dec_candidates;
  logic [3:0] dec_mask;
  logic [3:0] dec_masked;
  logic [3:0] dec_pick;
  logic       dec_available;

  logic [3:0] dec_ready_seen;
  logic [3:0] dec_idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready_seen <= '0;
      dec_idle_seen <= '0;
    end else begin
      dec_ready_seen <= dec_cmd_ready & ~dec_cmd_valid;
      dec_idle_seen <= dec_idle & ~dec_cmd_valid;
    end
  end

  assign dec_candidates = (dec_ready_seen & dec_idle_seen) != '0 ? dec_ready_seen & dec_idle_seen : dec_ready_seen;
  assign dec_masked = dec_candidates & dec_mask;
  assign dec_pick = dec_masked != '0 ? dec_masked & (~dec_masked + 1'b1)
                                     : dec_candidates & (~dec_candidates + 1'b1);
  assign dec_available = dec_candidates != '0;

  // reclaim queue, in arrival order
  logic [15:0][7:0] reclaim_words;
  logic [15:0]      reclaim_good;
  logic [15:0][1:0] reclaim_dec;
  logic [15:0]      reclaim_moved;
  logic [3:0]       reclaim_head;
  logic [3:0]       reclaim_tail;
  logic [4:0]       reclaim_count;
  logic             reclaim_push;
  logic             reclaim_pop;
  // Up to all sixteen queue entries can be one decoder's released chunks
  logic [3:0][4:0]  released;
  logic [1:0]       head_dec;

  logic bind_good;
  logic bind_error;

  assign bind_good = state == H_BIND && code == 4'd0 && dec_available && tile_available;
  assign bind_error = state == H_BIND && code != 4'd0;
  assign reclaim_push = bind_good || bind_error;
  assign packet_pop = reclaim_push;

  assign head_dec = reclaim_dec[reclaim_head];
  assign reclaim_pop = reclaim_count != '0
                       && (!reclaim_good[reclaim_head]
                           || (reclaim_moved[reclaim_head] && released[head_dec] != '0));

  // header sequence
  logic [1:0] bind_dec;

  always_comb begin
    bind_dec = '0;
    for (int d = 3; d >= 0; d--) begin
      if (dec_pick[d])
        bind_dec = d[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= H_IDLE;
      base <= '0;
      slice_mask <= '1;
      dec_mask <= '1;
      dec_cmd_valid <= '0;
      cmd_valid <= '0;
      header_error_valid <= 1'b0;
    end else begin
      cmd_valid <= '0;
      case (state)
        H_IDLE: begin
          if (packet_valid && reclaim_count != 5'd16)
            state <= H_READ;
        end
        H_READ: begin
          if (header_gnt)
            state <= H_WAIT;
        end
        H_WAIT: begin
          if (header_valid)
            state <= H_CHECK;
        end
        H_CHECK: begin
          state <= H_BIND;
        end
        H_BIND: begin
          if (bind_error) begin
            base <= base + {1'b0, words};
            header_error_valid <= 1'b1;
            state <= H_ERROR;
          end else if (bind_good) begin
            base <= base + {1'b0, words};
            dec_cmd_valid <= dec_pick;
            cmd_valid[pick_slice] <= 1'b1;
            for (int s = 0; s < 4; s++)
              slice_mask[s] <= s > pick_slice;
            for (int d = 0; d < 4; d++)
              dec_mask[d] <= d > bind_dec;
            state <= H_DECODE;
          end
        end
        H_ERROR: begin
          if (header_error_ready) begin
            header_error_valid <= 1'b0;
            state <= H_IDLE;
          end
        end
        H_DECODE: begin
          if ((dec_cmd_valid & dec_cmd_ready) != '0) begin
            dec_cmd_valid <= '0;
            state <= H_IDLE;
          end
        end
        default: state <= H_IDLE;
      endcase
    end
  end

  assign header_req = state == H_READ;
  assign header_addr = base;

  // command fields
  // The header fields hold until the next header is read, after the decoder has taken its command.
  assign dec_cmd_lit_beats = lit_beats;
  assign dec_cmd_tok_beats = tok_beats;
  assign dec_cmd_lit_count = lit_count;
  assign dec_cmd_tok_count = tok_count;
  assign dec_cmd_match_count = match_count;
  assign cmd_tile = dec_cmd_tile;
  assign cmd_out_len = out_len;
  assign cmd_packed_len = packed_len;
  assign cmd_match_count = match_count;

  always_ff @(posedge clk) begin
    if (bind_good) begin
      dec_cmd_base <= base;
      dec_cmd_slice <= pick_slice;
      dec_cmd_tile <= pick_tile;
    end
    if (bind_error) begin
      header_error_tag <= tag;
      header_error_code <= code;
    end
  end

  // tile records
  logic [3:0] bind_index;
  logic       bound;
  logic [3:0] bound_index;
  logic [3:0] bound_entry;

  assign bind_index = {pick_slice, pick_tile};

  // write the records and start the offset job a cycle after the bind
  // The header fields hold until the next header is read, and the delay keeps the wide
  // record enables off the bind decision.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bound <= 1'b0;
    else
      bound <= bind_good;
  end

  always_ff @(posedge clk) begin
    bound_index <= bind_index;
    bound_entry <= reclaim_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (free_seen[s])
          tile_busy[{s[1:0], free_seen_tile[s]}] <= 1'b0;
      end
      if (bind_good)
        tile_busy[bind_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bound) begin
      tile_tag[bound_index] <= tag;
      tile_addr[bound_index] <= dest;
      tile_out_len[bound_index] <= out_len;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (bound && bound_index == i[3:0])
        tile_dec_err[i] <= '0;
      for (int d = 0; d < 4; d++) begin
        if (done_seen[d] && done_seen_index[d] == i[3:0])
          tile_dec_err[i] <= done_seen_err[d];
      end
    end
  end

  // offset jobs, one per tile
  logic [15:0]      job_active;
  logic [15:0]      job_in_flight;
  logic [15:0][9:0] job_beat;
  logic [15:0][8:0] job_left;
  logic [15:0][3:0] job_entry;
  logic [15:0]      job_candidates;
  logic [15:0]      job_mask;
  logic [15:0]      job_masked;
  logic [15:0]      job_pick;
  logic [3:0]       job_index;

  assign job_candidates = job_active & ~job_in_flight & ready_seen;
  assign job_masked = job_candidates & job_mask;
  assign job_pick = job_masked != '0 ? job_masked & (~job_masked + 1'b1)
                                     : job_candidates & (~job_candidates + 1'b1);

  always_comb begin
    job_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (job_pick[i])
        job_index = i[3:0];
    end
  end

  // selected job
  logic       select_valid;
  logic [3:0] select_tile;
  logic [9:0] select_beat;
  logic       select_empty;
  logic       select_final;
  logic [3:0] select_entry;
  logic       launch;
  logic       select_next;

  assign launch = select_valid && (select_empty || offset_gnt);
  assign select_next = !select_valid && job_candidates != '0;
  assign offset_req = select_valid && !select_empty;
  assign offset_addr = select_beat[9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      job_mask <= '1;
    end else if (select_next) begin
      select_valid <= 1'b1;
      for (int i = 0; i < 16; i++)
        job_mask[i] <= i > job_index;
    end else if (launch) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_next) begin
      select_tile <= job_index;
      select_beat <= job_beat[job_index];
      select_empty <= job_left[job_index] == 9'd0;
      select_final <= job_left[job_index] <= 9'd1;
      select_entry <= job_entry[job_index];
    end
  end

  // launched reads, data two cycles later
  logic [1:0]       pipe_valid;
  logic [1:0][3:0]  pipe_tile;
  logic [1:0]       pipe_empty;
  logic [1:0]       pipe_final;
  logic [1:0]       pipe_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], launch};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tile <= {pipe_tile[0], select_tile};
    pipe_empty <= {pipe_empty[0], select_empty};
    pipe_final <= {pipe_final[0], select_final};
    pipe_half <= {pipe_half[0], select_beat[0]};
  end

  // emit two queue words per beat, one per cycle
  logic         second_valid;
  logic [3:0]   second_tile;
  logic         second_final;
  logic [59:0]  second_data;
  logic [119:0] beat;
  logic         emit_first;

  assign beat = pipe_half[1] ? offset_data[247:128] : offset_data[119:0];
  assign emit_first = pipe_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      off_valid <= '0;
      second_valid <= emit_first && !pipe_empty[1];
      if (emit_first)
        off_valid[pipe_tile[1][3:2]] <= 1'b1;
      else if (second_valid)
        off_valid[second_tile[3:2]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_first) begin
      off_tile <= pipe_tile[1][1:0];
      off_data <= beat[59:0];
      off_items <= pipe_empty[1] ? 3'd0 : 3'd5;
      off_last <= pipe_empty[1];
      second_tile <= pipe_tile[1];
      second_final <= pipe_final[1];
      second_data <= beat[119:60];
    end else if (second_valid) begin
      off_tile <= second_tile[1:0];
      off_data <= second_data;
      off_items <= 3'd5;
      off_last <= second_final;
    end
  end

  // job bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= '0;
      job_in_flight <= '0;
    end else begin
      if (bound)
        job_active[bound_index] <= 1'b1;
      if (select_next) begin
        job_in_flight[job_index] <= 1'b1;
        if (job_left[job_index] <= 9'd1)
          job_active[job_index] <= 1'b0;
      end
      if (emit_first && pipe_empty[1])
        job_in_flight[pipe_tile[1]] <= 1'b0;
      if (second_valid)
        job_in_flight[second_tile] <= 1'b0;
    end
  end

  // step the selected job with one shared adder
  logic [9:0] next_beat;
  logic [8:0] next_left;

  assign next_beat = job_beat[job_index] + 10'd1;
  assign next_left = job_left[job_index] - {8'd0, job_left[job_index] != 9'd0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (bound && bound_index == i[3:0]) begin
        job_beat[i] <= offset_start;
        job_left[i] <= off_beats;
        job_entry[i] <= bound_entry;
      end else if (select_next && job_index == i[3:0]) begin
        job_beat[i] <= next_beat;
        job_left[i] <= next_left;
      end
    end
  end

  // reclaim in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_head <= '0;
      reclaim_tail <= '0;
      reclaim_count <= '0;
      free_ptr <= '0;
      released <= '0;
    end else begin
      if (reclaim_push)
        reclaim_tail <= reclaim_tail + 4'd1;
      if (reclaim_pop) begin
        reclaim_head <= reclaim_head + 4'd1;
        free_ptr <= free_ptr + {2'd0, reclaim_words[reclaim_head]};
      end
      reclaim_count <= reclaim_count + {4'd0, reclaim_push} - {4'd0, reclaim_pop};
      for (int d = 0; d < 4; d++) begin
        released[d] <= released[d] + {4'd0, dec_release[d]}
                       - {4'd0, reclaim_pop && reclaim_good[reclaim_head] && head_dec == d[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reclaim_push) begin
      reclaim_words[reclaim_tail] <= words;
      reclaim_good[reclaim_tail] <= bind_good;
      reclaim_dec[reclaim_tail] <= bind_dec;
    end
  end

  // The mover is done with a chunk once the read of its last beat is granted
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reclaim_push && reclaim_tail == i[3:0])
        reclaim_moved[i] <= 1'b0;
      else if (launch && select_final && select_entry == i[3:0])
        reclaim_moved[i] <= 1'b1;
    end
  end

  // offset data arrives two cycles after each granted read
  always_ff @(posedge clk) begin
    if (rst_n && pipe_valid[1] && !pipe_empty[1])
      assert (offset_valid);
  end

  assign idle = state == H_IDLE && !packet_valid && reclaim_count == 5'd0 && tile_busy == '0;

endmodule
