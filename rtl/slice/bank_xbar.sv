// Bank crossbar and scheduler
module bank_xbar #(
  parameter int COPY_UNITS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // copy unit steps
  input  logic [COPY_UNITS-1:0]            step_valid,
  input  logic [COPY_UNITS-1:0]            step_read,
  input  logic [COPY_UNITS-1:0][2:0]       step_read_bank,
  input  logic [COPY_UNITS-1:0][7:0]       step_read_row,
  input  logic [COPY_UNITS-1:0]            step_read_pair,
  input  logic [COPY_UNITS-1:0][7:0]       step_read_next_row,
  input  logic [COPY_UNITS-1:0][7:0]       step_read_mask,
  input  logic [COPY_UNITS-1:0]            step_write,
  input  logic [COPY_UNITS-1:0][2:0]       step_write_bank,
  input  logic [COPY_UNITS-1:0][7:0]       step_write_mask,
  output logic [COPY_UNITS-1:0]            step_grant,

  // packed-stream reads of the copy units
  input  logic [COPY_UNITS-1:0]            pack_valid,
  input  logic [COPY_UNITS-1:0][2:0]       pack_bank,
  input  logic [COPY_UNITS-1:0][7:0]       pack_row,
  output logic [COPY_UNITS-1:0]            pack_grant,

  // copy unit writes, in the cycle before the booked slot
  input  logic [COPY_UNITS-1:0]            write_valid,
  input  logic [COPY_UNITS-1:0][2:0]       write_bank,
  input  logic [COPY_UNITS-1:0][7:0]       write_row,
  input  logic [COPY_UNITS-1:0][63:0]      write_data,

  // fill port, one head word per lane
  input  logic [3:0]                       fill_valid,
  input  logic [3:0]                       fill_write,
  input  logic [3:0][1:0]                  fill_tile,
  input  logic [3:0][8:0]                  fill_word,
  input  logic [3:0][63:0]                 fill_data,
  input  logic [3:0]                       fill_aged,
  output logic [3:0]                       fill_pop,

  // drain, four banks at once
  input  logic                             drain_valid,
  input  logic                             drain_group,
  input  logic [7:0]                       drain_row,
  input  logic                             drain_aged,
  output logic                             drain_grant,

  // bank ports, registered
  output logic [7:0]                       bank_ce,
  output logic [7:0]                       bank_we,
  output logic [7:0][7:0]                  bank_addr,
  output logic [7:0][63:0]                 bank_wdata
);

  localparam int UNIT_BITS = (COPY_UNITS > 1) ? $clog2(COPY_UNITS) : 1;

  // write slots booked for the next four cycles, entry 0 is the next cycle
  logic [3:0][7:0]        booked;
  logic [UNIT_BITS-1:0]   priority_first;
  logic [1:0]             fill_first;

  // Hold the banks of requests that waited too long. The fill mask is taken
  // from the previous cycle, to keep the fill queue heads off the grant path.
  // A mask one cycle stale holds a bank one cycle too long or too late, and
  // the grants, the fill and the drain all see the same mask.
  logic [7:0] fill_block;
  logic [7:0] fill_block_next;
  logic [7:0] drain_mask;
  logic [7:0] drain_block;
  logic [7:0] block;

  always_comb begin
    fill_block_next = '0;
    for (int l = 0; l < 4; l++) begin
      if (fill_valid[l] && fill_write[l] && fill_aged[l] && !fill_pop[l]) begin
        fill_block_next[fill_word[l][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_block <= '0;
    end else begin
      fill_block <= fill_block_next;
    end
  end

  assign drain_mask  = drain_group ? 8'hF0 : 8'h0F;
  // an aged drain read stays asked for until granted
  assign drain_block = drain_aged ? drain_mask : 8'h00;
  assign block       = fill_block | drain_block;

  // Take the step's banks as registered masks, one or two neighbouring banks
  // to read and at most one to write, to keep decoders off the grant.
  logic [COPY_UNITS-1:0][7:0] read_mask;
  logic [COPY_UNITS-1:0][7:0] write_mask;

  assign read_mask  = step_read_mask;
  assign write_mask = step_write_mask;

  // Grant copy steps in rotating order, a source read and its write slot
  // together. A step yields to every step of higher priority that could be
  // granted and wants its read banks or its write slot, so that no grant waits
  // on another.
  logic [COPY_UNITS-1:0] eligible;
  logic [7:0]            read_taken;
  logic [7:0]            write_taken;

  always_comb begin
    for (int u = 0; u < COPY_UNITS; u++) begin
      eligible[u] = step_valid[u] &&
                    (read_mask[u] & (booked[0] | block)) == 8'h00 &&
                    (write_mask[u] & block) == 8'h00;
    end
  end

  always_comb begin
    for (int u = 0; u < COPY_UNITS; u++) begin
      logic yield;
      yield = 1'b0;
      for (int v = 0; v < COPY_UNITS; v++) begin
        logic ahead;
        logic clash;
        // v is ahead of u when it comes first counting from priority_first
        if (u >= int'(priority_first)) begin
          ahead = v >= int'(priority_first) && v < u;
        end else begin
          ahead = v >= int'(priority_first) || v < u;
        end
        clash = (read_mask[u] & read_mask[v]) != 8'h00 ||
                (write_mask[u] & write_mask[v]) != 8'h00;
        if (v != u && ahead && eligible[v] && clash) begin
          yield = 1'b1;
        end
      end
      step_grant[u] = eligible[u] && !yield;
    end
  end

  always_comb begin
    read_taken  = '0;
    write_taken = '0;
    for (int u = 0; u < COPY_UNITS; u++) begin
      if (step_grant[u]) begin
        read_taken  = read_taken | read_mask[u];
        write_taken = write_taken | write_mask[u];
      end
    end
  end

  // The drain and the fill yield to every copy read that is asked for, granted
  // or not, so that they are decided beside the copy grants and not after them.
  logic [7:0] asked;
  logic [7:0] used;
  logic [7:0] used_drain;

  always_comb begin
    asked = '0;
    for (int u = 0; u < COPY_UNITS; u++) begin
      if (step_valid[u]) begin
        asked = asked | read_mask[u];
      end
    end
  end

  assign used        = booked[0] | (asked & ~block);
  assign drain_grant = drain_valid && ((drain_mask & used) == 8'h00) &&
                       (drain_aged || (drain_mask & fill_block) == 8'h00);
  assign used_drain  = used | (drain_grant ? drain_mask : 8'h00);

  // fill port takes one free bank, aged heads first
  logic [3:0] fill_free;
  logic [3:0] fill_candidate;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fill_free[l] = fill_valid[l] && (!fill_write[l] || !used_drain[fill_word[l][2:0]]);
    end
    fill_candidate = ((fill_free & fill_aged) != 4'd0) ? (fill_free & fill_aged) : fill_free;
  end

  always_comb begin
    fill_pop = '0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] l;
      l = fill_first + 2'(i);
      if (fill_candidate[l]) begin
        fill_pop    = '0;
        fill_pop[l] = 1'b1;
      end
    end
  end

  // Give packed-stream reads what the copy steps, the drain and the fill
  // leave. They yield to every fill head that wants a write, granted or not,
  // to stay beside the fill decision, and among themselves the lower unit wins.
  logic [7:0] fill_want;
  logic [7:0] pack_open;

  always_comb begin
    fill_want = '0;
    for (int l = 0; l < 4; l++) begin
      if (fill_valid[l] && fill_write[l]) begin
        fill_want[fill_word[l][2:0]] = 1'b1;
      end
    end
  end

  assign pack_open = ~(used_drain | fill_want | block);

  always_comb begin
    for (int u = 0; u < COPY_UNITS; u++) begin
      logic lower;
      lower = 1'b0;
      for (int v = 0; v < u; v++) begin
        if (pack_valid[v] && pack_bank[v] == pack_bank[u]) begin
          lower = 1'b1;
        end
      end
      pack_grant[u] = pack_valid[u] && pack_open[pack_bank[u]] && !lower;
    end
  end

  // word taken by the fill port
  logic        fill_taken;
  logic [2:0]  fill_bank;
  logic [7:0]  fill_row;
  logic [63:0] fill_word_data;

  always_comb begin
    fill_taken     = 1'b0;
    fill_bank      = '0;
    fill_row       = '0;
    fill_word_data = '0;
    for (int l = 0; l < 4; l++) begin
      if (fill_pop[l] && fill_write[l]) begin
        fill_taken     = 1'b1;
        fill_bank      = fill_bank | fill_word[l][2:0];
        fill_row       = fill_row | {fill_tile[l], fill_word[l][8:3]};
        fill_word_data = fill_word_data | fill_data[l];
      end
    end
  end

  // bank commands for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic        copy_write;
        logic        pack_read;
        logic        fill_hit;
        logic [7:0]  address;
        logic [63:0] data;
        copy_write = 1'b0;
        pack_read  = 1'b0;
        fill_hit   = 1'b0;
        address    = '0;
        data       = '0;
        for (int u = 0; u < COPY_UNITS; u++) begin
          if (write_valid[u] && write_bank[u] == 3'(b)) begin
            copy_write = 1'b1;
            address    = address | write_row[u];
            data       = data | write_data[u];
          end
          if (step_grant[u] && step_read[u] && step_read_bank[u] == 3'(b)) begin
            address = address | step_read_row[u];
          end
          if (step_grant[u] && step_read[u] && step_read_pair[u] && step_read_bank[u] + 3'd1 == 3'(b)) begin
            address = address | step_read_next_row[u];
          end
          if (pack_grant[u] && pack_bank[u] == 3'(b)) begin
            pack_read = 1'b1;
            address   = address | pack_row[u];
          end
        end
        if (drain_grant && drain_mask[b]) begin
          address = address | drain_row;
        end
        if (fill_taken && fill_bank == 3'(b)) begin
          fill_hit = 1'b1;
          address  = address | fill_row;
          data     = data | fill_word_data;
        end
        bank_ce[b]    <= booked[0][b] || read_taken[b] || pack_read || (drain_grant && drain_mask[b]) || fill_hit;
        bank_we[b]    <= copy_write || fill_hit;
        bank_addr[b]  <= address;
        bank_wdata[b] <= data;
      end
    end
  end

  // reservation table and rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked         <= '0;
      priority_first <= '0;
      fill_first     <= '0;
    end else begin
      booked[0] <= booked[1];
      booked[1] <= booked[2];
      booked[2] <= booked[3];
      booked[3] <= write_taken;
      if (int'(priority_first) == COPY_UNITS - 1) begin
        priority_first <= '0;
      end else begin
        priority_first <= priority_first + 1'b1;
      end
      if (fill_pop != 4'd0) begin
        fill_first <= fill_first + 2'd1;
      end
    end
  end

  // the masks match the banks they stand for
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int u = 0; u < COPY_UNITS; u++) begin
        if (step_valid[u]) begin
          read_mask_match: assert (read_mask[u] == (step_read[u] ? (8'(1) << step_read_bank[u]) |
                                                   (step_read_pair[u] ? 8'(1) << (step_read_bank[u] + 3'd1) : 8'h00)
                                                 : 8'h00));
          write_mask_match: assert (write_mask[u] == (step_write[u] ? 8'(1) << step_write_bank[u] : 8'h00));
        end
      end
    end
  end

  // one access per bank and cycle, one writer per booked slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        int writers;
        int readers;
        int bookings;
        int fills;
        writers  = 0;
        readers  = 0;
        bookings = 0;
        fills    = 0;
        for (int u = 0; u < COPY_UNITS; u++) begin
          if (write_valid[u] && write_bank[u] == 3'(b)) begin
            writers = writers + 1;
          end
          if (step_grant[u] && read_mask[u][b]) begin
            readers = readers + 1;
          end
          if (pack_grant[u] && pack_bank[u] == 3'(b)) begin
            readers = readers + 1;
          end
          if (step_grant[u] && step_write[u] && step_write_bank[u] == 3'(b)) begin
            bookings = bookings + 1;
          end
        end
        for (int l = 0; l < 4; l++) begin
          if (fill_pop[l] && fill_write[l] && fill_word[l][2:0] == 3'(b)) begin
            fills = fills + 1;
          end
        end
        slot_writer: assert (writers == (booked[0][b] ? 1 : 0));
        slot_booking: assert (bookings <= 1);
        bank_access: assert (writers + readers + fills + ((drain_grant && drain_mask[b]) ? 1 : 0) <= 1);
      end
    end
  end

endmodule
