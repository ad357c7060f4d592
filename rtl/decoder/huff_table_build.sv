// Symbol table builder
module huff_table_build (
  input  logic         clk,
  input  logic         rst_n,

  // chunk
  input  logic         start,
  input  logic [8:0]   start_base,
  input  logic [8:0]   block_start,
  input  logic [9:0]   free_slots,
  output logic         idle,
  output logic         ready,
  output logic         oversub,
  output logic [9:0]   size,
  output logic [8:0]   block_first,
  output logic [8:0]   block_end,

  // staging reads of beats 2 to 17
  output logic         rd_req,
  output logic [8:0]   base,
  output logic [8:0]   rd_word,
  output logic         rd_half,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // symbol table writes
  output logic         tbl_wen,
  output logic [5:0]   tbl_waddr,
  output logic [63:0]  tbl_wdata,
  output logic [63:0]  tbl_wmask,

  // end offsets of every length, one length per swap step
  input  logic         swap_step,
  input  logic         swap_next,
  input  logic         swap_done,
  output logic [8:0]   literal_end,
  output logic [8:0]   literal_previous,
  output logic [8:0]   token_end,
  output logic [8:0]   token_previous
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    PREFIX,
    FILL,
    READY
  } state_t;

  state_t       state_q;
  logic [8:0]   base_q;
  logic [8:0]   start_q;
  logic [9:0]   size_q;
  logic         oversub_q;
  logic [9:0]   space_q;
  logic [3:0]   step_q;
  logic         alphabet_q;

  // beat reads
  logic [4:0]   request_beat_q;
  logic [8:0]   word_q;
  logic         inflight_q;
  logic [3:0]   data_beat_q;
  logic [127:0] lengths_q;
  logic         fresh_q;
  logic         fresh_take_q;
  logic [5:0]   left_q;
  logic [15:0]  beat_used_q;

  // picked symbol
  logic         pick_valid_q;
  logic [7:0]   pick_symbol_q;
  // Flat vectors, entry a * 15 + len - 1 for each alphabet and length, so that
  // every register keeps the same name in the netlist
  logic [29:0]  pick_select_q;

  // table write, held while the running chunk still uses its slot
  logic         write_q;
  logic         write_blocked_q;
  logic [8:0]   write_offset_q;
  logic [7:0]   write_symbol_q;
  logic [8:0]   write_slot;
  logic         write_go;

  // per alphabet and length: a count, then the first offset, then the end offset
  logic [269:0] slot_q;

  logic         scanning;
  logic         skip;
  logic         may_hold;
  logic         few_left;
  logic         pass_end;
  logic [31:0]  used;
  logic [31:0]  used_below;
  logic [31:0]  first;
  logic         empty;
  logic [5:0]   used_count;
  logic [5:0]   left;
  logic [4:0]   position;
  logic [3:0]   length;
  logic [8:0]   current;
  logic         take;
  logic         place;
  logic [8:0]   head;
  logic [9:0]   space_left;
  logic [9:0]   space_next;
  logic         over;
  logic         oversub_next;
  logic         prefix_last;
  logic         clear;
  logic [1:0]   rotate_q;
  logic         rotate_next;
  logic [8:0]   tail;
  logic [2:0]   pair_count [16];
  logic [3:0]   quad_count [8];
  logic [4:0]   octet_count [4];
  logic [5:0]   half_count [2];

  assign scanning    = state_q == COUNT || state_q == FILL;
  assign idle        = state_q == IDLE;
  assign ready       = state_q == READY;
  assign oversub     = oversub_q;
  assign size        = size_q;
  assign block_first = start_q;
  assign block_end   = start_q + size_q[8:0];
  assign base        = base_q;

  // request the next beat while the last symbols of this one are still picked
  // The data returns two cycles after the grant, so three symbols left are picked by then,
  // unless a fill write may wait for ring space. The count of a new beat is ready a cycle
  // after the beat, and a symbol picked in that cycle is taken off a cycle later.
  assign may_hold = state_q == FILL && (size_q > free_slots || (write_q && write_blocked_q));
  assign left     = left_q - 6'(fresh_take_q);
  assign few_left = empty || (!fresh_q && !may_hold && left <= 6'd3);
  assign rd_req   = scanning && !oversub_q && !inflight_q && request_beat_q != 5'd16 && few_left && !skip;
  assign rd_word  = word_q;
  assign rd_half  = request_beat_q[0];
  assign pass_end = scanning && !inflight_q && request_beat_q == 5'd16 && empty && !pick_valid_q && !write_q;

  // pass over the beats that the count found empty, once the register is empty
  assign skip = state_q == FILL && request_beat_q != 5'd16 && !beat_used_q[request_beat_q[3:0]];

  // find the lowest symbol with a nonzero length
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      used[i] = lengths_q[4*i +: 4] != 4'd0;
    end
  end

  // mark the symbols with a used symbol below them, in five doubling steps
  always_comb begin
    used_below = {used[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      used_below = used_below | (used_below << step);
    end
  end

  assign first = used & ~used_below;

  always_comb begin
    position = '0;
    length   = '0;
    for (int i = 0; i < 32; i++) begin
      position = position | ({5{first[i]}} & 5'(i));
      length   = length | ({4{first[i]}} & lengths_q[4*i +: 4]);
    end
  end

  assign empty = used == '0;

  // count the used symbols of a new beat in a tree
  // The adders are written as gates. Written with +, the tree is merged into
  // one sum of 32 bits, which synthesis and the rtl check's reader build as
  // two different compressor trees that the check's proof cannot match.
  function automatic logic [5:0] ripple_add(logic [5:0] a, logic [5:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 6; i++) begin
      ripple_add[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
  endfunction

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_count[i] = 3'(ripple_add(6'(used[2*i]), 6'(used[2*i+1])));
    end
    for (int i = 0; i < 8; i++) begin
      quad_count[i] = 4'(ripple_add(6'(pair_count[2*i]), 6'(pair_count[2*i+1])));
    end
    for (int i = 0; i < 4; i++) begin
      octet_count[i] = 5'(ripple_add(6'(quad_count[2*i]), 6'(quad_count[2*i+1])));
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = ripple_add(6'(octet_count[2*i]), 6'(octet_count[2*i+1]));
    end
    used_count = ripple_add(half_count[0], half_count[1]);
  end

  // count or place the picked symbol, unless the write before it still waits
  always_comb begin
    current = '0;
    for (int a = 0; a < 2; a++) begin
      for (int len = 1; len <= 15; len++) begin
        current = current | ({9{pick_select_q[15*a+len-1]}} & slot_q[9*(15*a+len-1) +: 9]);
      end
    end
  end

  assign place = pick_valid_q && (state_q == COUNT || !write_q || write_go);
  assign take  = scanning && !empty && (!pick_valid_q || place);

  // scan beats: clear each symbol once picked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_q    <= '0;
      fresh_q      <= 1'b0;
      fresh_take_q <= 1'b0;
      left_q       <= '0;
      inflight_q   <= 1'b0;
    end else begin
      fresh_q      <= rd_valid;
      fresh_take_q <= fresh_q && take;
      if (rd_gnt) begin
        inflight_q <= 1'b1;
      end
      if (rd_valid) begin
        inflight_q <= 1'b0;
        lengths_q  <= rd_data;
      end else if (take) begin
        for (int i = 0; i < 32; i++) begin
          if (first[i]) begin
            lengths_q[4*i +: 4] <= 4'd0;
          end
        end
      end
      left_q <= fresh_q ? used_count : left - 6'(take);
    end
  end

  // note the beats with used symbols
  always_ff @(posedge clk) begin
    if (state_q == COUNT && fresh_q) begin
      beat_used_q[data_beat_q] <= !empty;
    end
  end

  // pick one symbol a cycle for the count or the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else if (!pick_valid_q || place) begin
      pick_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pick_symbol_q <= {data_beat_q[2:0], position};
      for (int a = 0; a < 2; a++) begin
        for (int len = 1; len <= 15; len++) begin
          pick_select_q[15*a+len-1] <= data_beat_q[3] == 1'(a) && length == 4'(len);
        end
      end
    end
  end

  // take the codes of each length from the code space left, in canonical order
  // Space beyond 512 codes outlasts any count, so it is kept at 512.
  assign head         = slot_q[8:0];
  assign over         = 10'(head) > space_q;
  assign space_left   = space_q - 10'(head);
  assign space_next   = space_left[9:8] != 2'd0 ? 10'd512 : {space_left[8:0], 1'b0};
  assign oversub_next = oversub_q || over;
  assign prefix_last  = alphabet_q && step_q == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      request_beat_q <= '0;
      data_beat_q    <= 4'd15;
      oversub_q      <= 1'b0;
      size_q         <= '0;
      space_q        <= 10'd2;
      alphabet_q     <= 1'b0;
      step_q         <= 4'd1;
    end else begin
      if (rd_valid || (skip && !inflight_q && empty)) begin
        data_beat_q <= data_beat_q + 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q        <= COUNT;
            request_beat_q <= '0;
            data_beat_q    <= 4'd15;
            base_q         <= start_base;
            word_q         <= start_base + 1'b1;
            start_q        <= block_start;
            oversub_q      <= 1'b0;
            size_q         <= '0;
            space_q        <= 10'd2;
            alphabet_q     <= 1'b0;
            step_q         <= 4'd1;
          end
        end
        COUNT, FILL: begin
          if (rd_gnt || (skip && !inflight_q && empty)) begin
            request_beat_q <= request_beat_q + 1'b1;
            word_q         <= word_q + request_beat_q[0];
          end
          if (pass_end) begin
            state_q <= state_q == COUNT ? PREFIX : READY;
          end
          // an oversubscribed table gives an empty block without a fill
          if (state_q == FILL && oversub_q) begin
            state_q <= READY;
            size_q  <= '0;
          end
        end
        PREFIX: begin
          size_q    <= size_q + 10'(head);
          space_q   <= space_next;
          step_q    <= step_q + 1'b1;
          oversub_q <= oversub_next;
          if (step_q == 4'd15) begin
            space_q    <= 10'd2;
            step_q     <= 4'd1;
            alphabet_q <= 1'b1;
          end
          // rewind for the fill
          if (prefix_last) begin
            request_beat_q <= '0;
            word_q         <= base_q + 1'b1;
            state_q        <= FILL;
          end
        end
        READY: begin
          if (swap_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // rotate the lengths through the head: in the prefix sum and in the swap
  // The rotation is known a cycle ahead and kept once per alphabet, to split its fan-out.
  assign rotate_next = (state_q == COUNT && pass_end) || (state_q == PREFIX && !prefix_last) || swap_next;
  assign clear       = state_q == IDLE;
  assign tail        = state_q == PREFIX ? size_q[8:0] : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
    end else begin
      rotate_q <= {2{rotate_next}};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int len = 1; len <= 15; len++) begin
        if (rotate_q[a]) begin
          if (15*a+len < 30) begin
            slot_q[9*(15*a+len-1) +: 9] <= slot_q[9*(15*a+len) +: 9];
          end else begin
            slot_q[9*(15*a+len-1) +: 9] <= tail;
          end
        end else if (clear) begin
          slot_q[9*(15*a+len-1) +: 9] <= '0;
        end else if (place && pick_select_q[15*a+len-1]) begin
          slot_q[9*(15*a+len-1) +: 9] <= current + 1'b1;
        end
      end
    end
  end

  // one masked byte write per used symbol, once the running chunk has left its slot
  // The slot is checked a cycle ahead to keep the check off the pick loop; a slot freed late
  // costs one cycle.
  assign write_go = write_q && !write_blocked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else if (state_q == FILL && place) begin
      write_q <= 1'b1;
    end else if (write_go) begin
      write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FILL && place) begin
      write_blocked_q <= {1'b0, current} >= free_slots;
    end else begin
      write_blocked_q <= {1'b0, write_offset_q} >= free_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FILL && place) begin
      write_offset_q <= current;
      write_symbol_q <= pick_symbol_q;
    end
  end

  assign write_slot = start_q + write_offset_q;
  assign tbl_wen    = write_go;
  assign tbl_waddr  = write_slot[8:3];
  assign tbl_wdata  = {8{write_symbol_q}};
  assign tbl_wmask  = 64'hFF << {write_slot[2:0], 3'b000};

  // end offsets for the swap; the previous length's end has just rotated behind
  assign literal_end      = slot_q[8:0];
  assign literal_previous = slot_q[269:261];
  assign token_end        = slot_q[143:135];
  assign token_previous   = slot_q[134:126];

  // beats arrive only into an empty register, and the count of used symbols holds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rd_valid || inflight_q) else $error("huff_table_build: beat without a request");
      assert (!rd_valid || empty || (used_count == 6'd1 && take)) else $error("huff_table_build: beat over unpicked symbols");
      assert (fresh_q || left == used_count) else $error("huff_table_build: used symbol count lost");
      assert (!(rd_gnt && !rd_req)) else $error("huff_table_build: grant without a request");
      assert (!(state_q == COUNT && pick_valid_q && !place)) else $error("huff_table_build: count held");
      assert (!(write_q && !write_go && !may_hold)) else $error("huff_table_build: write held with room for the block");
      assert (!(write_go && {1'b0, write_offset_q} >= free_slots)) else $error("huff_table_build: write into a slot in use");
      assert (!(state_q == FILL && pick_valid_q && current >= size_q)) else $error("huff_table_build: slot outside the block");
      assert (!(state_q == PREFIX && pick_valid_q)) else $error("huff_table_build: pick left over after a pass");
      assert (!pick_valid_q || $onehot(pick_select_q)) else $error("huff_table_build: pick of no length");
      assert (!take || $onehot(first)) else $error("huff_table_build: pick of no symbol");
      assert (rotate_q[0] == (state_q == PREFIX || (state_q == READY && swap_step))) else $error("huff_table_build: rotation out of step");
    end
  end

endmodule
