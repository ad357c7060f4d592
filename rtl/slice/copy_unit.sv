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

  // step request to the scheduler
  output logic             step_valid,
  output logic             step_read,
  output logic [2:0]       step_read_bank,
  output logic [7:0]       step_read_row,
  output logic             step_write,
  output logic [2:0]       step_write_bank,
  output logic [7:0]       step_write_row,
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

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    RECORD,
    RECORD_WAIT,
    LITERALS,
    OFFSET,
    EXTENSION,
    CHECK,
    COPY,
    TRAIL,
    FINISH
  } phase_t;

  // chunk state
  phase_t      phase;
  phase_t      segment_then;
  logic [12:0] out_len;
  logic [12:0] match_count;
  logic [12:0] out_pos;
  logic [12:0] pack_pos;
  logic [12:0] match_done;
  logic [11:0] run;
  logic [3:0]  code;
  logic [11:0] offset;
  logic        have_offset;
  logic [12:0] length;
  logic [3:0]  error;
  logic [7:0]  record_low;
  logic [9:0]  words_written;

  // segment being cut into steps
  logic [12:0] segment_source;
  logic [12:0] segment_left;
  logic        segment_match;
  logic        segment_repeat;
  logic        segment_primed;
  logic [3:0]  segment_distance;

  // step presented to the scheduler
  logic        st_valid;
  logic        st_read;
  logic [8:0]  st_read_word;
  logic        st_check_fill;
  logic [12:0] st_need;
  logic        st_check_written;
  logic        st_write;
  logic [8:0]  st_write_word;
  logic        st_record;
  logic        st_record_first;
  logic        st_repeat;
  logic        st_window;
  logic        st_source;
  logic [2:0]  st_first;
  logic [3:0]  st_count;
  logic [3:0]  st_base;
  logic [3:0]  st_distance;

  // pipeline behind the grant
  logic        s1_valid;
  logic        s1_read;
  logic [2:0]  s1_read_bank;
  logic        s1_record;
  logic        s1_record_first;
  logic        s1_repeat;
  logic        s1_window;
  logic        s1_source;
  logic        s1_write;
  logic [8:0]  s1_write_word;
  logic [2:0]  s1_first;
  logic [3:0]  s1_count;
  logic [3:0]  s1_base;
  logic [3:0]  s1_distance;

  logic        s2_valid;
  logic        s2_read;
  logic [2:0]  s2_read_bank;
  logic        s2_record;
  logic        s2_record_first;
  logic        s2_repeat;
  logic        s2_window;
  logic        s2_source;
  logic        s2_write;
  logic [8:0]  s2_write_word;
  logic [2:0]  s2_first;
  logic [3:0]  s2_count;
  logic [3:0]  s2_base;
  logic [3:0]  s2_distance;

  logic        s3_valid;
  logic        s3_record;
  logic        s3_record_first;
  logic        s3_repeat;
  logic        s3_window;
  logic        s3_source;
  logic        s3_write;
  logic [8:0]  s3_write_word;
  logic [7:0]  s3_lanes;
  logic [7:0][3:0] s3_index;

  logic        s5_write;

  // source and window words
  logic [63:0] source_data;
  logic [63:0] source_previous;
  logic [63:0] window_build;
  logic [63:0] window_last;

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

  // Check the step against the fill and the own pending writes one cycle
  // ahead, to keep the compares off the scheduler path. Both counts only
  // grow, so a check that passed one cycle ago still holds.
  logic        fill_ok;
  logic        written_ok;
  logic        fill_short;
  logic        granted;
  logic        step_free;
  logic [9:0]  written_now;

  assign written_now = words_written + {9'd0, s5_write};
  assign fill_short  = st_valid && st_check_fill && my_fill_done && (st_need > my_fill_end);

  assign step_valid      = st_valid && fill_ok && written_ok;
  assign step_read       = st_read;
  assign step_read_bank  = st_read_word[2:0];
  assign step_read_row   = {tile, st_read_word[8:3]};
  assign step_write      = st_write;
  assign step_write_bank = st_write_word[2:0];
  assign step_write_row  = {tile, st_write_word[8:3]};

  assign granted   = step_valid && step_grant;
  assign step_free = !st_valid || granted;

  // cut the next step from the segment
  logic [2:0]  gen_first;
  logic [3:0]  gen_room;
  logic [3:0]  gen_count;
  logic [12:0] gen_source_last;
  logic [9:0]  gen_word0;
  logic [9:0]  gen_word1;
  logic [9:0]  gen_out_word;
  logic        gen_split;
  logic        gen_prime;
  logic        gen_window;
  logic        gen_read;
  logic [8:0]  gen_read_word;
  logic        gen_write;
  logic [3:0]  gen_base;
  logic        gen_last_step;
  logic [12:0] gen_out_after;

  assign gen_first       = out_pos[2:0];
  assign gen_room        = 4'd8 - {1'b0, gen_first};
  assign gen_count       = (segment_left < {9'd0, gen_room}) ? segment_left[3:0] : gen_room;
  assign gen_source_last = segment_source + {9'd0, gen_count} - 13'd1;
  assign gen_word0       = segment_source[12:3];
  assign gen_word1       = gen_source_last[12:3];
  assign gen_out_word    = out_pos[12:3];
  assign gen_split       = gen_word0 != gen_word1;
  assign gen_prime       = !segment_repeat && gen_split && !segment_primed;
  assign gen_window      = segment_match && !segment_repeat && !gen_prime && (gen_word1 == gen_out_word - 10'd1);
  assign gen_read        = !segment_repeat && !gen_window;
  assign gen_read_word   = gen_prime ? gen_word0[8:0] : gen_word1[8:0];
  assign gen_out_after   = out_pos + {9'd0, gen_count};
  assign gen_write       = !gen_prime && (({1'b0, gen_first} + gen_count == 4'd8) || (gen_out_after == out_len));
  assign gen_base        = {1'b0, segment_source[2:0]} - {1'b0, gen_first} + (gen_split ? 4'd0 : 4'd8);
  assign gen_last_step   = !gen_prime && (segment_left == {9'd0, gen_count});

  // record bytes from the returned word
  logic [7:0]  record_byte0;
  logic [7:0]  record_byte1;
  logic [2:0]  record_at;

  assign record_at = pack_pos[2:0];

  always_comb begin
    if (record_at == 3'd7) begin
      record_byte0 = record_low;
      record_byte1 = source_data[7:0];
    end else begin
      record_byte0 = source_data[8*record_at +: 8];
      record_byte1 = source_data[8*(record_at+3'd1) +: 8];
    end
  end

  // sums for the checks
  logic [13:0] run_end;
  logic [13:0] match_end;
  logic [12:0] trail_left;
  logic [3:0]  trail_room;

  assign run_end    = {1'b0, out_pos} + {2'd0, run};
  assign match_end  = {1'b0, out_pos} + {1'b0, length};
  assign trail_left = out_len - out_pos;
  assign trail_room = 4'd8 - {1'b0, out_pos[2:0]};

  logic pipe_empty;

  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !write_valid && !s5_write;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= IDLE;
      st_valid       <= 1'b0;
      done_valid     <= 1'b0;
      item_pop       <= 1'b0;
      have_offset    <= 1'b0;
      segment_primed <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      item_pop   <= 1'b0;

      if (granted) begin
        st_valid <= 1'b0;
      end

      // a step that needs packed bytes past the end of the lane can never go
      if (fill_short) begin
        st_valid <= 1'b0;
        if (error == 4'd0) begin
          error <= ERR_COUNT;
        end
        phase <= FINISH;
      end else begin
        case (phase)
          IDLE: begin
            if (bind_valid) begin
              tile        <= bind_tile;
              out_len     <= bind_out_len;
              match_count <= bind_match_count;
              out_pos     <= 13'd0;
              pack_pos    <= bind_out_len - bind_packed_len;
              match_done  <= 13'd0;
              error       <= 4'd0;
              have_offset <= 1'b0;
              phase       <= NEXT;
            end
          end

          NEXT: begin
            if (match_done == match_count) begin
              phase <= TRAIL;
            end else if (step_free) begin
              st_valid         <= 1'b1;
              st_read          <= 1'b1;
              st_read_word     <= pack_pos[11:3];
              st_check_fill    <= 1'b1;
              st_need          <= pack_pos + 13'd2;
              st_check_written <= 1'b0;
              st_write         <= 1'b0;
              st_record        <= 1'b1;
              st_record_first  <= pack_pos[2:0] == 3'd7;
              st_repeat        <= 1'b0;
              st_window        <= 1'b0;
              st_source        <= 1'b0;
              st_count         <= 4'd0;
              phase            <= RECORD;
            end
          end

          RECORD: begin
            if (granted && st_record_first) begin
              st_valid        <= 1'b1;
              st_read_word    <= st_read_word + 9'd1;
              st_record_first <= 1'b0;
            end else if (granted) begin
              phase <= RECORD_WAIT;
            end
            if (!have_offset && my_item_valid && !item_pop) begin
              offset      <= my_item;
              have_offset <= 1'b1;
              item_pop    <= 1'b1;
            end
          end

          RECORD_WAIT: begin
            if (s3_valid && s3_record && !s3_record_first) begin
              run      <= {record_byte1[3:0], record_byte0};
              code     <= record_byte1[7:4];
              pack_pos <= pack_pos + 13'd2;
              phase    <= LITERALS;
            end
            if (!have_offset && my_item_valid && !item_pop) begin
              offset      <= my_item;
              have_offset <= 1'b1;
              item_pop    <= 1'b1;
            end
          end

          LITERALS: begin
            length <= {9'd0, code} + 13'd2;
            if (code == 4'd0) begin
              error <= ERR_COUNT;
              phase <= FINISH;
            end else if (run_end > {1'b0, out_len}) begin
              error <= ERR_OVERLEN;
              phase <= FINISH;
            end else if (run == 12'd0) begin
              phase <= OFFSET;
            end else begin
              segment_source <= pack_pos;
              segment_left   <= {1'b0, run};
              segment_match  <= 1'b0;
              segment_repeat <= 1'b0;
              segment_primed <= 1'b0;
              segment_then   <= OFFSET;
              pack_pos       <= pack_pos + {1'b0, run};
              phase          <= COPY;
            end
          end

          OFFSET: begin
            if (have_offset) begin
              have_offset <= 1'b0;
              phase       <= (code == 4'd15) ? EXTENSION : CHECK;
            end else if (my_item_valid && !item_pop) begin
              offset   <= my_item;
              item_pop <= 1'b1;
              phase    <= (code == 4'd15) ? EXTENSION : CHECK;
            end else if (my_item_ended && !item_pop) begin
              error <= ERR_OVERRUN;
              phase <= FINISH;
            end
          end

          EXTENSION: begin
            if (my_item_valid && !item_pop) begin
              length   <= 13'd17 + {1'b0, my_item};
              item_pop <= 1'b1;
              phase    <= CHECK;
            end else if (my_item_ended && !item_pop) begin
              error <= ERR_OVERRUN;
              phase <= FINISH;
            end
          end

          CHECK: begin
            if (offset == 12'd0 || {1'b0, offset} > out_pos) begin
              error <= ERR_BADOFFSET;
              phase <= FINISH;
            end else if (match_end > {1'b0, out_len}) begin
              error <= ERR_OVERLEN;
              phase <= FINISH;
            end else if (match_end > {1'b0, pack_pos}) begin
              // the match would overwrite packed bytes not yet read
              error <= ERR_COUNT;
              phase <= FINISH;
            end else begin
              match_done       <= match_done + 13'd1;
              segment_source   <= out_pos - {1'b0, offset};
              segment_left     <= length;
              segment_match    <= 1'b1;
              segment_repeat   <= (offset <= 12'd8);
              segment_distance <= offset[3:0];
              segment_primed   <= 1'b0;
              segment_then     <= NEXT;
              phase            <= COPY;
            end
          end

          COPY: begin
            if (step_free) begin
              st_valid         <= 1'b1;
              st_read          <= gen_read;
              st_read_word     <= gen_read_word;
              st_check_fill    <= !segment_match;
              st_need          <= segment_source + {9'd0, gen_count};
              st_check_written <= segment_match && gen_read;
              st_write         <= gen_write;
              st_write_word    <= gen_out_word[8:0];
              st_record        <= 1'b0;
              st_record_first  <= 1'b0;
              st_repeat        <= segment_repeat;
              st_window        <= gen_window;
              st_source        <= !segment_repeat;
              st_first         <= gen_first;
              st_count         <= gen_prime ? 4'd0 : gen_count;
              st_base          <= gen_base;
              st_distance      <= segment_distance;
              segment_primed   <= 1'b1;
              if (!gen_prime) begin
                out_pos        <= gen_out_after;
                segment_source <= segment_source + {9'd0, gen_count};
                segment_left   <= segment_left - {9'd0, gen_count};
              end
              if (gen_last_step) begin
                phase <= segment_then;
              end
            end
          end

          TRAIL: begin
            if (out_pos != pack_pos) begin
              error <= ERR_COUNT;
              phase <= FINISH;
            end else if (out_pos == out_len) begin
              phase <= FINISH;
            end else if (my_fill_end < out_len) begin
              if (my_fill_done) begin
                error <= ERR_COUNT;
                phase <= FINISH;
              end
            end else if (out_pos[2:0] == 3'd0) begin
              phase <= FINISH;
            end else begin
              // merge the packed bytes in place into the word being built
              segment_source <= out_pos;
              segment_left   <= (trail_left < {9'd0, trail_room}) ? trail_left : {9'd0, trail_room};
              segment_match  <= 1'b0;
              segment_repeat <= 1'b0;
              segment_primed <= 1'b0;
              segment_then   <= FINISH;
              phase          <= COPY;
            end
          end

          FINISH: begin
            if (!st_valid && pipe_empty) begin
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
  end

  // step checks for the next cycle, on the step that will then be presented
  logic        next_check_fill;
  logic [12:0] next_need;
  logic        next_check_written;
  logic [8:0]  next_read_word;

  always_comb begin
    next_check_fill    = st_check_fill;
    next_need          = st_need;
    next_check_written = st_check_written;
    next_read_word     = st_read_word;
    if (phase == NEXT && match_done != match_count && step_free) begin
      next_check_fill    = 1'b1;
      next_need          = pack_pos + 13'd2;
      next_check_written = 1'b0;
      next_read_word     = pack_pos[11:3];
    end else if (phase == RECORD && granted && st_record_first) begin
      next_read_word = st_read_word + 9'd1;
    end else if (phase == COPY && step_free) begin
      next_check_fill    = !segment_match;
      next_need          = segment_source + {9'd0, gen_count};
      next_check_written = segment_match && gen_read;
      next_read_word     = gen_read_word;
    end
  end

  always_ff @(posedge clk) begin
    fill_ok    <= !next_check_fill || (next_need <= my_fill_end);
    written_ok <= !next_check_written || ({1'b0, next_read_word} < written_now);
  end

  // step pipeline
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

  always_ff @(posedge clk) begin
    s1_read         <= st_read;
    s1_read_bank    <= st_read_word[2:0];
    s1_record       <= st_record;
    s1_record_first <= st_record_first;
    s1_repeat       <= st_repeat;
    s1_window       <= st_window;
    s1_source       <= st_source;
    s1_write        <= st_write;
    s1_write_word   <= st_write_word;
    s1_first        <= st_first;
    s1_count        <= st_count;
    s1_base         <= st_base;
    s1_distance     <= st_distance;

    s2_read         <= s1_read;
    s2_read_bank    <= s1_read_bank;
    s2_record       <= s1_record;
    s2_record_first <= s1_record_first;
    s2_repeat       <= s1_repeat;
    s2_window       <= s1_window;
    s2_source       <= s1_source;
    s2_write        <= s1_write;
    s2_write_word   <= s1_write_word;
    s2_first        <= s1_first;
    s2_count        <= s1_count;
    s2_base         <= s1_base;
    s2_distance     <= s1_distance;

    s3_record       <= s2_record;
    s3_record_first <= s2_record_first;
    s3_repeat       <= s2_repeat;
    s3_window       <= s2_window;
    s3_source       <= s2_source;
    s3_write        <= s2_write;
    s3_write_word   <= s2_write_word;
    s3_lanes        <= s2_lanes;
    s3_index        <= s2_index;

    // capture read data in the cycle after the bank read
    if (s2_valid && s2_read) begin
      source_data <= bank_rdata[s2_read_bank];
    end
  end

  // byte of the 16-byte source pair for each output byte, one stage early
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

  logic [7:0]      s2_lanes;
  logic [7:0][3:0] s2_index;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] lane_end;
      logic [2:0] step;
      lane_end = {1'b0, s2_first} + s2_count;
      step     = 3'(j) - s2_first;
      if (s2_repeat) begin
        s2_index[j] = 4'd8 + {1'b0, s2_first} - s2_distance + {1'b0, period_index(step, s2_distance)};
      end else begin
        s2_index[j] = s2_base + 4'(j);
      end
      s2_lanes[j] = (4'(j) >= {1'b0, s2_first}) && (4'(j) < lane_end);
    end
  end

  // merge the step into the word being built
  logic [63:0]  merge_new;
  logic [127:0] merge_pair;
  logic [63:0]  merged;

  assign merge_new  = s3_window ? window_last : source_data;
  assign merge_pair = s3_repeat ? {window_build, window_last} : {merge_new, source_previous};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (s3_lanes[j]) begin
        merged[8*j +: 8] = merge_pair[8*s3_index[j] +: 8];
      end else begin
        merged[8*j +: 8] = window_build[8*j +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && !s3_record) begin
      window_build <= merged;
    end
    if (s3_valid && s3_source) begin
      source_previous <= merge_new;
    end
    if (s3_valid && s3_write) begin
      window_last <= merged;
      write_bank  <= s3_write_word[2:0];
      write_row   <= {tile, s3_write_word[8:3]};
    end
    if (s3_valid && s3_record && s3_record_first) begin
      record_low <= source_data[63:56];
    end
  end

  // the last word written is the write data of its slot
  assign write_data = window_last;

  // own writes issued, in output order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= 10'd0;
    end else if (phase == IDLE && bind_valid) begin
      words_written <= 10'd0;
    end else if (s5_write) begin
      words_written <= words_written + 10'd1;
    end
  end

endmodule
