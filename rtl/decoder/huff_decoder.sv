// Huffman decoder
module huff_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // chunk command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [8:0]   cmd_base,
  input  logic [8:0]   cmd_lit_beats,
  input  logic [8:0]   cmd_tok_beats,
  input  logic [12:0]  cmd_lit_count,
  input  logic [12:0]  cmd_tok_count,
  input  logic [12:0]  cmd_match_count,
  input  logic [1:0]   cmd_slice,
  input  logic [1:0]   cmd_tile,

  // staging reads
  output logic         rd_req,
  output logic [8:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  output logic         release_valid,

  // chunk status
  output logic         done_valid,
  output logic [3:0]   done_err,
  output logic [1:0]   done_slice,
  output logic [1:0]   done_tile,

  // packed stream lane
  output logic         lane_valid,
  output logic [15:0]  lane_data,
  output logic [1:0]   lane_bytes,
  output logic         lane_last,
  output logic [1:0]   lane_slice,
  output logic [1:0]   lane_tile,

  // symbol table
  output logic         tbl_ren,
  output logic [5:0]   tbl_raddr,
  input  logic [63:0]  tbl_rdata,
  output logic         tbl_wen,
  output logic [5:0]   tbl_waddr,
  output logic [63:0]  tbl_wdata,
  output logic [63:0]  tbl_wmask,

  output logic         idle
);

  localparam logic [3:0] OK      = 4'd0;
  localparam logic [3:0] OVERSUB = 4'd1;
  localparam logic [3:0] NOCODE  = 4'd2;
  localparam logic [3:0] OVERRUN = 4'd3;
  localparam logic [3:0] COUNT   = 4'd6;

  typedef enum logic [1:0] {
    EMPTY,
    SWAP,
    RUN
  } state_t;

  // command of the chunk being built
  typedef struct packed {
    logic [8:0]  lit_beats;
    logic [8:0]  tok_beats;
    logic [12:0] lit_count;
    logic [12:0] tok_count;
    logic [12:0] match_count;
    logic [1:0]  slice;
    logic [1:0]  tile;
  } command_t;

  command_t    next_q;
  logic [8:0]  build_base;
  logic [1:0]  chunk_slice_q;
  logic [1:0]  chunk_tile_q;
  logic [8:0]  ring_head_q;
  state_t      state_q;
  logic [3:0]  swap_length_q;
  logic [9:0]  free_slots_q;
  logic        chunk_oversub_q;
  logic        released_q;

  logic        accept;
  logic        build_idle;
  logic        build_ready;
  logic        build_oversub;
  logic [9:0]  build_size;
  logic [8:0]  build_first;
  logic [8:0]  build_end;
  logic        swap_valid;
  logic        swap_first;
  logic        swap_done;
  logic        swap_next;
  logic [8:0]  literal_from;
  logic [8:0]  literal_end;
  logic [8:0]  literal_previous;
  logic [8:0]  token_end;
  logic [8:0]  token_previous;

  logic        running;
  logic        stream_run;
  logic        stop;
  logic [3:0]  stop_code;

  // command intake
  assign cmd_ready = build_idle;
  assign accept    = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      next_q.lit_beats   <= cmd_lit_beats;
      next_q.tok_beats   <= cmd_tok_beats;
      next_q.lit_count   <= cmd_lit_count;
      next_q.tok_count   <= cmd_tok_count;
      next_q.match_count <= cmd_match_count;
      next_q.slice       <= cmd_slice;
      next_q.tile        <= cmd_tile;
    end
  end

  // staging read port
  logic         lit_req;
  logic [8:0]   lit_word;
  logic         lit_half;
  logic         tok_req;
  logic [8:0]   tok_word;
  logic         tok_half;
  logic         build_req;
  logic [8:0]   build_word;
  logic         build_half;
  logic         lit_gnt;
  logic         tok_gnt;
  logic         build_gnt;
  logic         read_half;
  logic [2:0]   tag1_q;
  logic [2:0]   tag2_q;
  logic         half1_q;
  logic         half2_q;
  logic [127:0] beat_data;

  // serve the token stream first, then literals, then the table build
  always_comb begin
    lit_gnt   = 1'b0;
    tok_gnt   = 1'b0;
    build_gnt = 1'b0;
    rd_addr   = build_word;
    read_half = build_half;
    if (tok_req) begin
      tok_gnt   = rd_gnt;
      rd_addr   = tok_word;
      read_half = tok_half;
    end else if (lit_req) begin
      lit_gnt   = rd_gnt;
      rd_addr   = lit_word;
      read_half = lit_half;
    end else begin
      build_gnt = rd_gnt;
    end
  end

  assign rd_req  = lit_req || tok_req || build_req;

  // route read data by the grant two cycles before, which rd_valid only confirms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_q <= '0;
      tag2_q <= '0;
    end else begin
      tag1_q <= {build_gnt, tok_gnt, lit_gnt};
      tag2_q <= tag1_q;
    end
  end

  always_ff @(posedge clk) begin
    half1_q <= read_half;
    half2_q <= half1_q;
  end

  assign beat_data = half2_q ? rd_data[255:128] : rd_data[127:0];

  // next chunk's table
  huff_table_build u_build (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (accept),
    .start_base (cmd_base),
    .block_start(ring_head_q),
    .free_slots (free_slots_q),
    .idle       (build_idle),
    .ready      (build_ready),
    .oversub    (build_oversub),
    .size       (build_size),
    .block_first(build_first),
    .block_end  (build_end),
    .rd_req     (build_req),
    .base       (build_base),
    .rd_word    (build_word),
    .rd_half    (build_half),
    .rd_gnt     (build_gnt),
    .rd_valid   (tag2_q[2]),
    .rd_data    (beat_data),
    .tbl_wen    (tbl_wen),
    .tbl_waddr  (tbl_waddr),
    .tbl_wdata  (tbl_wdata),
    .tbl_wmask  (tbl_wmask),
    .swap_step       (swap_valid),
    .swap_next       (swap_next),
    .swap_done       (swap_done),
    .literal_end     (literal_end),
    .literal_previous(literal_previous),
    .token_end       (token_end),
    .token_previous  (token_previous)
  );

  // the literal block starts at offset 0 of the chunk's block
  assign literal_from = swap_first ? 9'd0 : literal_previous;

  // chunk sequence: swap limits in, then decode
  assign swap_valid = state_q == SWAP;
  assign swap_first = swap_length_q == 4'd1;
  assign swap_done  = swap_valid && swap_length_q == 4'd15;
  assign swap_next  = (state_q == EMPTY && build_ready) || (swap_valid && !swap_done);
  assign running    = state_q == RUN;
  assign stream_run = running && !chunk_oversub_q;

  // let the next block use what the running chunk leaves of the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= EMPTY;
      swap_length_q   <= 4'd1;
      free_slots_q    <= 10'd512;
      chunk_oversub_q <= 1'b0;
      ring_head_q     <= '0;
    end else begin
      case (state_q)
        EMPTY: begin
          swap_length_q <= 4'd1;
          if (build_ready) begin
            state_q         <= SWAP;
            chunk_slice_q   <= next_q.slice;
            chunk_tile_q    <= next_q.tile;
            free_slots_q    <= 10'd512 - build_size;
            chunk_oversub_q <= build_oversub;
            ring_head_q     <= build_end;
          end
        end
        SWAP: begin
          swap_length_q <= swap_length_q + 1'b1;
          if (swap_done) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (stop) begin
            state_q      <= EMPTY;
            free_slots_q <= 10'd512;
          end
        end
        default: begin
          state_q <= EMPTY;
        end
      endcase
    end
  end

  // literal and token loops
  // The loops and the packer load the command while they are stopped. The command and the
  // base stay until the next accept, which the table build allows only from the first run cycle.
  logic        lit_slot_valid;
  logic [8:0]  lit_slot;
  logic        lit_slot_last;
  logic        lit_pop;
  logic        lit_fetch_done;
  logic        lit_nocode;
  logic        lit_overrun;
  logic        lit_count_bad;
  logic        tok_slot_valid;
  logic [8:0]  tok_slot;
  logic        tok_slot_last;
  logic        tok_pop;
  logic        tok_fetch_done;
  logic        tok_nocode;
  logic        tok_overrun;
  logic        tok_count_bad;

  huff_stream u_literals (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (stream_run),
    .first_word (build_base + 9'd9),
    .first_half (1'b0),
    .beats      (next_q.lit_beats),
    .count      (next_q.lit_count),
    .rd_req     (lit_req),
    .rd_word    (lit_word),
    .rd_half    (lit_half),
    .rd_gnt     (lit_gnt),
    .rd_valid   (tag2_q[0]),
    .rd_data    (beat_data),
    .fetch_done (lit_fetch_done),
    .swap_valid (swap_valid),
    .swap_first (swap_first),
    .swap_origin(build_first),
    .swap_from  (literal_from),
    .swap_end   (literal_end),
    .slot_valid (lit_slot_valid),
    .slot       (lit_slot),
    .slot_last   (lit_slot_last),
    .slot_nocode (lit_nocode),
    .slot_overrun(lit_overrun),
    .slot_pop    (lit_pop),
    .err_count   (lit_count_bad)
  );

  huff_stream u_tokens (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (stream_run),
    .first_word (build_base + 9'd9 + next_q.lit_beats[8:1]),
    .first_half (next_q.lit_beats[0]),
    .beats      (next_q.tok_beats),
    .count      (next_q.tok_count),
    .rd_req     (tok_req),
    .rd_word    (tok_word),
    .rd_half    (tok_half),
    .rd_gnt     (tok_gnt),
    .rd_valid   (tag2_q[1]),
    .rd_data    (beat_data),
    .fetch_done (tok_fetch_done),
    .swap_valid (swap_valid),
    .swap_first (swap_first),
    .swap_origin(build_first),
    .swap_from  (token_previous),
    .swap_end   (token_end),
    .slot_valid (tok_slot_valid),
    .slot       (tok_slot),
    .slot_last   (tok_slot_last),
    .slot_nocode (tok_nocode),
    .slot_overrun(tok_overrun),
    .slot_pop    (tok_pop),
    .err_count   (tok_count_bad)
  );

  // lookup and packing
  logic        emit_valid;
  logic [15:0] emit_data;
  logic [1:0]  emit_bytes;
  logic        emit_last;
  logic        pack_nocode;
  logic        pack_overrun;
  logic        pack_count_bad;

  huff_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (stream_run),
    .lit_count  (next_q.lit_count),
    .tok_count  (next_q.tok_count),
    .match_count(next_q.match_count),
    .lit_valid  (lit_slot_valid),
    .lit_slot   (lit_slot),
    .lit_nocode (lit_nocode),
    .lit_overrun(lit_overrun),
    .lit_pop    (lit_pop),
    .tok_valid  (tok_slot_valid),
    .tok_slot   (tok_slot),
    .tok_last   (tok_slot_last),
    .tok_nocode (tok_nocode),
    .tok_overrun(tok_overrun),
    .tok_pop    (tok_pop),
    .tbl_ren    (tbl_ren),
    .tbl_raddr  (tbl_raddr),
    .tbl_rdata  (tbl_rdata),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .emit_bytes (emit_bytes),
    .emit_last  (emit_last),
    .err_nocode (pack_nocode),
    .err_overrun(pack_overrun),
    .err_count  (pack_count_bad)
  );

  // stop at the last byte or at the first error
  always_comb begin
    stop_code = OK;
    if (lit_count_bad || tok_count_bad || pack_count_bad) begin
      stop_code = COUNT;
    end
    if (pack_overrun) begin
      stop_code = OVERRUN;
    end
    if (pack_nocode) begin
      stop_code = NOCODE;
    end
    if (chunk_oversub_q) begin
      stop_code = OVERSUB;
    end
  end

  assign stop = running && (emit_last || stop_code != OK);

  // lane, status and release outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid    <= 1'b0;
      lane_last     <= 1'b0;
      done_valid    <= 1'b0;
      release_valid <= 1'b0;
      released_q    <= 1'b0;
    end else begin
      lane_valid    <= running && (emit_valid || stop);
      lane_last     <= stop;
      done_valid    <= stop;
      release_valid <= running && !released_q && (stop || (lit_fetch_done && tok_fetch_done));
      if (state_q == SWAP) begin
        released_q <= 1'b0;
      end else if (running && (stop || (lit_fetch_done && tok_fetch_done))) begin
        released_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      lane_data  <= emit_data;
      lane_bytes <= stop_code != OK ? 2'd0 : emit_bytes;
      done_err   <= stop_code;
    end
  end

  // the next chunk is taken no earlier than the end of the cycle after the stop
  assign lane_slice = chunk_slice_q;
  assign lane_tile  = chunk_tile_q;
  assign done_slice = chunk_slice_q;
  assign done_tile  = chunk_tile_q;

  assign idle = build_idle && state_q == EMPTY && !lane_valid && !done_valid && !release_valid;

  // read data arrives exactly for the grants made two cycles before
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rd_valid == (tag2_q != '0)) else $error("huff_decoder: read data without a grant");
      assert (!(rd_gnt && !rd_req)) else $error("huff_decoder: grant without a request");
      assert (!(accept && (state_q == SWAP || (state_q == EMPTY && build_ready)))) else $error("huff_decoder: command taken before its chunk runs");
    end
  end

endmodule
