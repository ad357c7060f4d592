// Tile control
module tile_ctrl #(
  parameter int COPY_UNITS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // tile command
  input  logic                            cmd_valid,
  input  logic [1:0]                      cmd_tile,
  input  logic [12:0]                     cmd_out_len,
  input  logic [12:0]                     cmd_packed_len,
  input  logic [12:0]                     cmd_match_count,

  // packed-stream placement for the fill
  output logic [3:0]                      tile_active,
  output logic [3:0][12:0]                tile_start,
  output logic [3:0][12:0]                tile_packed_len,

  // fill progress, one event per cycle from the fill port
  input  logic                            progress_valid,
  input  logic [1:0]                      progress_tile,
  input  logic                            progress_write,
  input  logic [12:0]                     progress_end,
  input  logic                            progress_last,
  output logic [3:0][12:0]                fill_end,
  output logic [3:0]                      fill_done,

  // offset stream
  input  logic                            off_valid,
  input  logic [1:0]                      off_tile,
  input  logic                            off_last,
  input  logic [3:0]                      leftover_many,

  // copy units
  output logic [COPY_UNITS-1:0]           bind_valid,
  output logic [1:0]                      bind_tile,
  output logic [12:0]                     bind_out_len,
  output logic [12:0]                     bind_packed_len,
  output logic [12:0]                     bind_match_count,
  input  logic [COPY_UNITS-1:0]           done_valid,
  input  logic [COPY_UNITS-1:0][3:0]      done_err,
  output logic [3:0]                      copy_done,

  // drain or release finished
  input  logic                            free_valid,
  input  logic [1:0]                      free_tile,

  // completion port
  output logic                            cpl_valid,
  output logic [1:0]                      cpl_tile,
  output logic [3:0]                      cpl_err
);

  localparam int UNIT_BITS = (COPY_UNITS > 1) ? $clog2(COPY_UNITS) : 1;

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] ACTIVE   = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;

  logic [3:0][1:0]  state;
  logic [3:0][12:0] out_len;
  logic [3:0][12:0] packed_len;
  logic [3:0][12:0] match_count;
  logic [3:0]       bound;
  logic [3:0]       off_done;
  logic [3:0][3:0]  error;
  logic [3:0]       report;

  logic [COPY_UNITS-1:0]                busy;
  logic [COPY_UNITS-1:0][1:0]           unit_tile;

  // placement of the packed stream
  logic [12:0] cmd_start;

  assign cmd_start       = cmd_out_len - cmd_packed_len;
  assign tile_packed_len = packed_len;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_active[t] = state[t] == ACTIVE;
    end
  end

  // pick a tile waiting for a copy unit, and a free unit
  logic                  bind_found;
  logic [1:0]            bind_pick;
  logic                  unit_found;
  logic [UNIT_BITS-1:0]  unit_pick;

  always_comb begin
    bind_found = 1'b0;
    bind_pick  = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (state[t] == ACTIVE && !bound[t]) begin
        bind_found = 1'b1;
        bind_pick  = 2'(t);
      end
    end
    unit_found = 1'b0;
    unit_pick  = '0;
    for (int u = COPY_UNITS - 1; u >= 0; u--) begin
      if (!busy[u]) begin
        unit_found = 1'b1;
        unit_pick  = UNIT_BITS'(u);
      end
    end
  end

  // pick a completed tile to report
  logic       report_found;
  logic [1:0] report_pick;

  always_comb begin
    report_found = 1'b0;
    report_pick  = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (report[t]) begin
        report_found = 1'b1;
        report_pick  = 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= '0;
      bound      <= '0;
      copy_done  <= '0;
      fill_done  <= '0;
      off_done   <= '0;
      report     <= '0;
      busy       <= '0;
      bind_valid <= '0;
      cpl_valid  <= 1'b0;
    end else begin
      bind_valid <= '0;
      cpl_valid  <= 1'b0;

      // copy unit finished its tile
      for (int u = 0; u < COPY_UNITS; u++) begin
        if (done_valid[u]) begin
          busy[u]                <= 1'b0;
          copy_done[unit_tile[u]] <= 1'b1;
          error[unit_tile[u]]     <= done_err[u];
        end
      end

      // fill progress
      if (progress_valid) begin
        if (progress_write) begin
          fill_end[progress_tile] <= progress_end;
        end
        if (progress_last) begin
          fill_done[progress_tile] <= 1'b1;
        end
      end

      // end of the offset stream
      if (off_valid && off_last) begin
        off_done[off_tile] <= 1'b1;
      end

      // completion, with the leftover offset check last
      for (int t = 0; t < 4; t++) begin
        if (state[t] == ACTIVE && copy_done[t] && fill_done[t] && off_done[t]) begin
          state[t]  <= COMPLETE;
          report[t] <= 1'b1;
          if (error[t] == 4'd0 && leftover_many[t]) begin
            error[t] <= 4'd6;
          end
        end
      end

      // report one completion per cycle
      if (report_found) begin
        report[report_pick] <= 1'b0;
        cpl_valid           <= 1'b1;
        cpl_tile            <= report_pick;
        cpl_err             <= error[report_pick];
      end

      // bind one copy unit per cycle
      if (bind_found && unit_found) begin
        bound[bind_pick]      <= 1'b1;
        busy[unit_pick]       <= 1'b1;
        unit_tile[unit_pick]  <= bind_pick;
        bind_valid[unit_pick] <= 1'b1;
        bind_tile             <= bind_pick;
        bind_out_len          <= out_len[bind_pick];
        bind_packed_len       <= packed_len[bind_pick];
        bind_match_count      <= match_count[bind_pick];
      end

      // tile freed by the drain
      if (free_valid) begin
        state[free_tile] <= FREE;
      end

      // new command
      if (cmd_valid) begin
        state[cmd_tile]       <= ACTIVE;
        out_len[cmd_tile]     <= cmd_out_len;
        packed_len[cmd_tile]  <= cmd_packed_len;
        match_count[cmd_tile] <= cmd_match_count;
        bound[cmd_tile]       <= 1'b0;
        copy_done[cmd_tile]   <= 1'b0;
        fill_done[cmd_tile]   <= 1'b0;
        off_done[cmd_tile]    <= 1'b0;
        error[cmd_tile]       <= 4'd0;
        fill_end[cmd_tile]    <= cmd_start;
        tile_start[cmd_tile]  <= cmd_start;
      end
    end
  end

  // commands only for free tiles
  always_ff @(posedge clk) begin
    if (rst_n && cmd_valid) begin
      command_free: assert (state[cmd_tile] == FREE);
    end
  end

endmodule
