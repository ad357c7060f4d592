// Fill packer for one decoder lane
module fill_pack #(
  parameter int DEPTH   = 8,
  parameter int URGENT  = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // decoder lane
  input  logic             lane_valid,
  input  logic [1:0]       lane_tile,
  input  logic [1:0]       lane_bytes,
  input  logic [15:0]      lane_data,
  input  logic             lane_last,

  // packed-stream placement of the four tiles
  input  logic [3:0]       tile_active,
  input  logic [3:0][12:0] tile_start,
  input  logic [3:0][12:0] tile_packed_len,

  // head word for the fill port
  output logic             head_valid,
  output logic             head_write,
  output logic [1:0]       head_tile,
  output logic [8:0]       head_word,
  output logic [63:0]      head_data,
  output logic [12:0]      head_end,
  output logic             head_last,
  output logic             head_aged,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // stream state
  logic        active;
  logic [1:0]  tile;
  logic [12:0] position;
  logic [12:0] remaining;
  logic [63:0] buffer;
  logic        buffer_any;

  // word queue, the head always in entry 0
  typedef struct packed {
    logic        write;
    logic        last;
    logic [1:0]  tile;
    logic [8:0]  word;
    logic [3:0]  bytes;
    logic [63:0] data;
  } entry_t;

  entry_t [DEPTH-1:0]      queue;
  logic [POINTER_BITS:0]   count;
  logic [3:0]              head_wait;

  // place the transfer
  logic [1:0]  use_tile;
  logic [12:0] use_position;
  logic [12:0] use_remaining;
  logic [63:0] use_buffer;
  logic        use_any;
  logic        byte0_in;
  logic        byte1_in;
  logic [2:0]  slot0;
  logic [2:0]  slot1;
  logic [12:0] position1;
  logic [12:0] position_after;

  assign use_tile     = active ? tile : lane_tile;
  assign use_position = active ? position : tile_start[lane_tile];
  assign use_remaining = active ? remaining : tile_packed_len[lane_tile];
  assign use_buffer   = buffer;
  assign use_any      = active && buffer_any;

  assign position1      = use_position + 13'd1;
  assign byte0_in       = (lane_bytes != 2'd0) && (use_remaining != 13'd0);
  assign byte1_in       = (lane_bytes == 2'd2) && (use_remaining > 13'd1);
  assign slot0          = use_position[2:0];
  assign slot1          = position1[2:0];
  assign position_after = use_position + {12'd0, byte0_in} + {12'd0, byte1_in};

  // word closed by byte 0 or byte 1, and the word that stays open
  logic        close_full;
  logic [63:0] full_data;
  logic [8:0]  full_word;
  logic [63:0] open_data;
  logic        open_any;

  always_comb begin
    full_data  = use_buffer;
    open_data  = use_buffer;
    close_full = 1'b0;
    open_any   = use_any;
    full_word  = use_position[11:3];
    // Bytes go in at fixed positions, as Yosys wrote a part-select at a
    // variable base here in a form that Verilator read differently.
    for (int k = 0; k < 8; k++) begin
      if (byte0_in && slot0 == 3'(k)) begin
        full_data[8*k +: 8] = lane_data[7:0];
        open_data[8*k +: 8] = lane_data[7:0];
      end
    end
    if (byte0_in) begin
      open_any = 1'b1;
    end
    if (byte0_in && slot0 == 3'd7) begin
      close_full = 1'b1;
      open_any   = 1'b0;
      if (byte1_in) begin
        open_data[7:0] = lane_data[15:8];
        open_any       = 1'b1;
      end
    end else if (byte1_in) begin
      for (int k = 0; k < 8; k++) begin
        if (slot1 == 3'(k)) begin
          full_data[8*k +: 8] = lane_data[15:8];
          open_data[8*k +: 8] = lane_data[15:8];
        end
      end
      open_any = 1'b1;
      if (slot1 == 3'd7) begin
        close_full = 1'b1;
        open_any   = 1'b0;
      end
    end
  end

  // pushes of this cycle: the closed word, then the end of the stream
  logic        push_full;
  logic        push_end;
  logic [1:0]  push_count;
  logic        end_write;
  logic [3:0]  end_bytes;

  assign push_full  = lane_valid && close_full;
  assign push_end   = lane_valid && lane_last;
  assign push_count = {1'b0, push_full} + {1'b0, push_end};
  assign end_write  = open_any;
  assign end_bytes  = {1'b0, position_after[2:0]};

  entry_t full_entry;
  entry_t end_entry;

  assign full_entry = '{write: 1'b1, last: 1'b0, tile: use_tile, word: full_word, bytes: 4'd8, data: full_data};
  assign end_entry  = '{write: end_write, last: 1'b1, tile: use_tile, word: position_after[11:3],
                        bytes: end_bytes, data: open_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      buffer_any <= 1'b0;
      count      <= '0;
    end else begin
      if (lane_valid) begin
        active     <= !lane_last;
        tile       <= use_tile;
        position   <= position_after;
        remaining  <= use_remaining - {12'd0, byte0_in} - {12'd0, byte1_in};
        buffer     <= open_data;
        buffer_any <= open_any && !lane_last;
      end
      count <= count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop);
    end
  end

  // Shift on a pop, then append this cycle's words. Both outcomes are formed
  // ahead of the late pop, which only selects between them.
  entry_t [DEPTH-1:0] queue_stay;
  entry_t [DEPTH-1:0] queue_shift;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_stay[i] = queue[i];
      if (push_full && (POINTER_BITS+1)'(i) == count) begin
        queue_stay[i] = full_entry;
      end else if (push_end && (POINTER_BITS+1)'(i) == count + (POINTER_BITS+1)'(push_full)) begin
        queue_stay[i] = end_entry;
      end
      queue_shift[i] = (i + 1 < DEPTH) ? queue[(i + 1) % DEPTH] : queue[i];
      if (push_full && (POINTER_BITS+1)'(i + 1) == count) begin
        queue_shift[i] = full_entry;
      end else if (push_end && (POINTER_BITS+1)'(i + 1) == count + (POINTER_BITS+1)'(push_full)) begin
        queue_shift[i] = end_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= pop ? queue_shift : queue_stay;
  end

  // head word
  assign head_valid = count != '0;
  assign head_write = queue[0].write;
  assign head_tile  = queue[0].tile;
  assign head_word  = queue[0].word;
  assign head_data  = queue[0].data;
  assign head_end   = {queue[0].word, 3'd0} + {9'd0, queue[0].bytes};
  assign head_last  = queue[0].last;

  // a head that waited 8 cycles, or a queue filling up, gets the next free slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait <= '0;
      head_aged <= 1'b0;
    end else begin
      if (pop || !head_valid) begin
        head_wait <= '0;
      end else if (head_wait != 4'd15) begin
        head_wait <= head_wait + 4'd1;
      end
      head_aged <= (!pop && head_valid && head_wait >= 4'd6) || (count >= (POINTER_BITS+1)'(URGENT));
    end
  end

  // the lanes have no backpressure
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_room: assert (32'(count) + 32'(push_count) - 32'(pop) <= DEPTH);
      pop_valid: assert (!pop || head_valid);
    end
    if (rst_n && lane_valid && !active) begin
      command_first: assert (tile_active[lane_tile]);
    end
  end

endmodule
