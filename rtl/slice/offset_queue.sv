// Offset queues of the four tiles
module offset_queue (
  input  logic             clk,
  input  logic             rst_n,

  // offset words from the top
  input  logic             in_valid,
  input  logic [1:0]       in_tile,
  input  logic [59:0]      in_data,
  input  logic [2:0]       in_items,
  input  logic             in_last,

  // tile events
  input  logic [3:0]       restart,
  input  logic [3:0]       discard,

  // room for eight more words, for the port register
  output logic [3:0]       room,

  // heads for the copy units
  output logic [3:0]       item_valid,
  output logic [3:0][11:0] item,
  output logic [3:0]       item_ended,
  input  logic [3:0]       pop,
  output logic [3:0]       leftover_many,

  // register files, SRAM 0 for tiles 0 and 1, SRAM 1 for tiles 2 and 3
  output logic [1:0]       ram_ren,
  output logic [1:0][6:0]  ram_raddr,
  input  logic [1:0][63:0] ram_rdata,
  output logic [1:0]       ram_wen,
  output logic [1:0][6:0]  ram_waddr,
  output logic [1:0][63:0] ram_wdata
);

  logic [3:0][6:0]  write_pointer;
  logic [3:0][6:0]  read_pointer;
  logic [3:0]       last_seen;
  logic [3:0][59:0] head_data;
  logic [3:0][2:0]  head_index;
  logic [3:0]       head_valid;
  logic [3:0]       read_pending;
  logic [3:0][11:0] received;
  logic [3:0][11:0] consumed;

  // per SRAM read in flight
  logic [1:0]       read_tile_low;
  logic [1:0]       read_return;
  logic [1:0]       return_tile_low;
  logic [1:0]       prefer_high;

  // store the word in its tile's queue
  logic store;

  assign store = in_valid && in_items != 3'd0 && !discard[in_tile];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_wen[s]   = store && in_tile[1] == 1'(s);
      ram_waddr[s] = {in_tile[0], write_pointer[in_tile][5:0]};
      ram_wdata[s] = {4'd0, in_data};
    end
  end

  // words held in each queue
  logic [3:0][6:0] held;
  logic [3:0]      arriving;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      held[t]          = write_pointer[t] - read_pointer[t];
      arriving[t]      = store && in_tile == 2'(t);
      room[t]          = discard[t] || (7'd64 - held[t] - 7'(arriving[t]) >= 7'd8);
      item_valid[t]    = head_valid[t];
      item[t]          = head_data[t][12*head_index[t] +: 12];
      item_ended[t]    = last_seen[t] && held[t] == 7'd0 && !head_valid[t] && !read_pending[t];
      leftover_many[t] = received[t] - consumed[t] >= 12'd10;
    end
  end

  // a tile wants its next word once its head is empty or about to be
  logic [3:0] want;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      want[t] = !read_pending[t] && held[t] != 7'd0 && !restart[t] && !discard[t] &&
                (!head_valid[t] || (pop[t] && head_index[t] == 3'd4));
    end
  end

  // one read per SRAM, alternating between its two tiles
  logic [1:0] pick_valid;
  logic [1:0] pick_low;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pick_valid[s] = want[2*s] || want[2*s+1];
      if (want[2*s] && want[2*s+1]) begin
        pick_low[s] = prefer_high[s];
      end else begin
        pick_low[s] = want[2*s+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ren      <= '0;
      read_return  <= '0;
      prefer_high  <= '0;
      read_pending <= '0;
      head_valid   <= '0;
      last_seen    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      received     <= '0;
      consumed     <= '0;
    end else begin
      // pops
      for (int t = 0; t < 4; t++) begin
        if (pop[t]) begin
          consumed[t]   <= consumed[t] + 12'd1;
          head_index[t] <= head_index[t] + 3'd1;
          if (head_index[t] == 3'd4) begin
            head_valid[t] <= 1'b0;
          end
        end
      end

      // read issue
      for (int s = 0; s < 2; s++) begin
        ram_ren[s]       <= pick_valid[s];
        read_tile_low[s] <= pick_low[s];
        if (pick_valid[s]) begin
          ram_raddr[s]                         <= {pick_low[s], read_pointer[{1'(s), pick_low[s]}][5:0]};
          read_pointer[{1'(s), pick_low[s]}]   <= read_pointer[{1'(s), pick_low[s]}] + 7'd1;
          read_pending[{1'(s), pick_low[s]}]   <= 1'b1;
          prefer_high[s]                       <= !pick_low[s];
        end
      end

      // read return, one cycle after the read
      for (int s = 0; s < 2; s++) begin
        read_return[s]     <= ram_ren[s];
        return_tile_low[s] <= read_tile_low[s];
        if (read_return[s]) begin
          head_data[{1'(s), return_tile_low[s]}]    <= ram_rdata[s][59:0];
          head_index[{1'(s), return_tile_low[s]}]   <= 3'd0;
          head_valid[{1'(s), return_tile_low[s]}]   <= 1'b1;
          read_pending[{1'(s), return_tile_low[s]}] <= 1'b0;
        end
      end

      // arrivals
      if (in_valid) begin
        received[in_tile] <= received[in_tile] + {9'd0, in_items};
        if (in_last) begin
          last_seen[in_tile] <= 1'b1;
        end
      end
      if (store) begin
        write_pointer[in_tile] <= write_pointer[in_tile] + 7'd1;
      end

      // new chunk in the tile
      for (int t = 0; t < 4; t++) begin
        if (restart[t]) begin
          write_pointer[t] <= '0;
          read_pointer[t]  <= '0;
          last_seen[t]     <= 1'b0;
          head_valid[t]    <= 1'b0;
          received[t]      <= '0;
          consumed[t]      <= '0;
        end
      end
    end
  end

  // the top keeps to the room it was given
  always_ff @(posedge clk) begin
    if (rst_n && store) begin
      queue_room: assert (held[in_tile] < 7'd64);
    end
    for (int t = 0; t < 4; t++) begin
      if (rst_n && pop[t]) begin
        pop_valid: assert (head_valid[t]);
      end
    end
  end

endmodule
