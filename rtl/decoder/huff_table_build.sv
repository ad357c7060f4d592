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

  // end slot of every length, read during the swap
  input  logic         swap_done,
  input  logic [3:0]   swap_length,
  output logic [8:0]   literal_end,
  output logic [8:0]   token_end,
  output logic [8:0]   token_start
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    PREFIX,
    REWIND,
    FILL,
    READY
  } state_t;

  state_t       state_q;
  logic [127:0] lengths_q;
  logic [4:0]   beat_q;
  logic [8:0]   base_q;
  logic [8:0]   word_q;
  logic         inflight_q;
  logic         oversub_q;
  logic [9:0]   size_q;
  logic [8:0]   running_q;
  logic [16:0]  code_q;
  logic         alphabet_q;
  logic [3:0]   step_q;

  // per alphabet and length: a count in COUNT, then the next slot
  logic [8:0]   slot_q [2][1:15];

  logic         active;
  logic         scanning;
  logic         blocked;
  logic [8:0]   offset;
  logic         step;
  logic [8:0]   start_q;
  logic [31:0]  used;
  logic [4:0]   position;
  logic [3:0]   length;
  logic         alphabet;
  logic [3:0]   data_beat;
  logic [8:0]   current;
  logic         pass_end;
  logic [16:0]  sum;
  logic         write_q;
  logic [8:0]   write_slot_q;
  logic [7:0]   write_symbol_q;

  assign active    = state_q == COUNT || state_q == FILL;
  assign idle      = state_q == IDLE;
  assign ready     = state_q == READY;
  assign oversub   = oversub_q;
  assign size      = size_q;
  assign block_end = running_q;

  // read the next beat once the last one is used up
  assign rd_req    = active && !inflight_q && lengths_q == '0 && beat_q != 5'd16;
  assign rd_word   = word_q;
  assign rd_half   = beat_q[0];
  assign base      = base_q;
  assign data_beat = beat_q[3:0] - 1'b1;
  assign pass_end  = active && !inflight_q && lengths_q == '0 && beat_q == 5'd16;

  // find the lowest symbol with a nonzero length
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      used[i] = lengths_q[4*i +: 4] != 4'd0;
    end
  end

  always_comb begin
    position = '0;
    for (int i = 31; i >= 0; i--) begin
      if (used[i]) begin
        position = 5'(i);
      end
    end
  end

  assign scanning = used != '0;
  assign length   = lengths_q[4*position +: 4];
  assign alphabet = data_beat[3];
  assign current  = slot_q[alphabet][length];

  // hold a write whose slot the running chunk still uses
  assign offset   = current - start_q;
  assign blocked  = state_q == FILL && {1'b0, offset} >= free_slots;
  assign step     = scanning && !blocked;

  // scan beats: clear each symbol once counted or written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_q  <= '0;
      inflight_q <= 1'b0;
    end else begin
      if (rd_gnt) begin
        inflight_q <= 1'b1;
      end
      if (rd_valid) begin
        inflight_q <= 1'b0;
        lengths_q  <= rd_data;
      end else if (step) begin
        lengths_q[4*position +: 4] <= 4'd0;
      end
    end
  end

  // sum the code space of each length in canonical order
  assign sum = code_q + 17'(slot_q[alphabet_q][step_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      beat_q     <= '0;
      oversub_q  <= 1'b0;
      size_q     <= '0;
      running_q  <= '0;
      code_q     <= '0;
      alphabet_q <= 1'b0;
      step_q     <= 4'd1;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q    <= COUNT;
            beat_q     <= '0;
            base_q     <= start_base;
            word_q     <= start_base + 1'b1;
            oversub_q  <= 1'b0;
            size_q     <= '0;
            running_q  <= block_start;
            start_q    <= block_start;
            code_q     <= '0;
            alphabet_q <= 1'b0;
            step_q     <= 4'd1;
          end
        end
        COUNT: begin
          if (rd_gnt) begin
            beat_q <= beat_q + 1'b1;
            word_q <= word_q + beat_q[0];
          end
          if (pass_end) begin
            state_q <= PREFIX;
          end
        end
        PREFIX: begin
          running_q <= running_q + slot_q[alphabet_q][step_q];
          size_q    <= size_q + slot_q[alphabet_q][step_q];
          code_q    <= sum << 1;
          step_q    <= step_q + 1'b1;
          if (sum > (17'd1 << step_q)) begin
            oversub_q <= 1'b1;
          end
          if (step_q == 4'd15) begin
            code_q     <= '0;
            step_q     <= 4'd1;
            alphabet_q <= 1'b1;
            if (alphabet_q) begin
              state_q <= REWIND;
            end
          end
        end
        REWIND: begin
          beat_q <= '0;
          word_q <= base_q + 1'b1;
          if (oversub_q) begin
            state_q   <= READY;
            size_q    <= '0;
            running_q <= start_q;
          end else begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (rd_gnt) begin
            beat_q <= beat_q + 1'b1;
            word_q <= word_q + beat_q[0];
          end
          if (pass_end) begin
            state_q <= READY;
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

  // counts, then first slots, then end slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 2; a++) begin
        for (int len = 1; len <= 15; len++) begin
          slot_q[a][len] <= '0;
        end
      end
    end else if (state_q == IDLE && start) begin
      for (int a = 0; a < 2; a++) begin
        for (int len = 1; len <= 15; len++) begin
          slot_q[a][len] <= '0;
        end
      end
    end else if (state_q == PREFIX) begin
      slot_q[alphabet_q][step_q] <= running_q;
    end else if (active && step) begin
      slot_q[alphabet][length] <= current + 1'b1;
    end
  end

  // one masked byte write per used symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= state_q == FILL && step;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FILL && step) begin
      write_slot_q   <= current;
      write_symbol_q <= {data_beat[2:0], position};
    end
  end

  assign tbl_wen   = write_q;
  assign tbl_waddr = write_slot_q[8:3];
  assign tbl_wdata = {8{write_symbol_q}};
  assign tbl_wmask = 64'hFF << {write_slot_q[2:0], 3'b000};

  // end slots for the swap
  assign literal_end = slot_q[0][swap_length];
  assign token_end   = slot_q[1][swap_length];
  assign token_start = slot_q[0][15];

endmodule
