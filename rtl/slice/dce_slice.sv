// Slice partition
module dce_slice #(
  parameter int COPY_UNITS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // test
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // tile command
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_tile,
  input  logic [12:0]  cmd_out_len,
  input  logic [12:0]  cmd_packed_len,
  input  logic [12:0]  cmd_match_count,

  // decoder lanes
  input  logic [3:0]   sym_valid,
  input  logic [63:0]  sym_data,
  input  logic [7:0]   sym_bytes,
  input  logic [3:0]   sym_last,
  input  logic [7:0]   sym_tile,

  // offset words
  input  logic         off_valid,
  input  logic [1:0]   off_tile,
  input  logic [59:0]  off_data,
  input  logic [2:0]   off_items,
  input  logic         off_last,
  output logic [3:0]   off_ready,

  // drain
  input  logic         drn_req_valid,
  input  logic [1:0]   drn_req_tile,
  input  logic [7:0]   drn_req_beats,
  input  logic         drn_credit,
  output logic         drn_valid,
  output logic [255:0] drn_data,
  output logic         drn_last,

  // completion
  output logic         cpl_valid,
  output logic [1:0]   cpl_tile,
  output logic [3:0]   cpl_err,
  output logic         cpl_free_valid,
  output logic [1:0]   cpl_free_tile
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // reset register, the reset also crosses the slice border
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic         bist_start_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_tile_q;
  logic [12:0]  cmd_out_len_q;
  logic [12:0]  cmd_packed_len_q;
  logic [12:0]  cmd_match_count_q;
  logic [3:0]   sym_valid_q;
  logic [63:0]  sym_data_q;
  logic [7:0]   sym_bytes_q;
  logic [3:0]   sym_last_q;
  logic [7:0]   sym_tile_q;
  logic         off_valid_q;
  logic [1:0]   off_tile_q;
  logic [59:0]  off_data_q;
  logic [2:0]   off_items_q;
  logic         off_last_q;
  logic         drn_req_valid_q;
  logic [1:0]   drn_req_tile_q;
  logic [7:0]   drn_req_beats_q;
  logic         drn_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q    <= 1'b0;
      cmd_valid_q     <= 1'b0;
      sym_valid_q     <= '0;
      off_valid_q     <= 1'b0;
      drn_req_valid_q <= 1'b0;
      drn_credit_q    <= 1'b0;
    end else begin
      bist_start_q    <= bist_start;
      cmd_valid_q     <= cmd_valid;
      sym_valid_q     <= sym_valid;
      off_valid_q     <= off_valid;
      drn_req_valid_q <= drn_req_valid;
      drn_credit_q    <= drn_credit;
    end
  end

  always_ff @(posedge clk) begin
    cmd_tile_q        <= cmd_tile;
    cmd_out_len_q     <= cmd_out_len;
    cmd_packed_len_q  <= cmd_packed_len;
    cmd_match_count_q <= cmd_match_count;
    sym_data_q        <= sym_data;
    sym_bytes_q       <= sym_bytes;
    sym_last_q        <= sym_last;
    sym_tile_q        <= sym_tile;
    off_tile_q        <= off_tile;
    off_data_q        <= off_data;
    off_items_q       <= off_items;
    off_last_q        <= off_last;
    drn_req_tile_q    <= drn_req_tile;
    drn_req_beats_q   <= drn_req_beats;
  end

  // bank wrappers
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;

  logic              bist_enable;
  logic              bist_bank_ce;
  logic              bist_bank_we;
  logic [7:0]        bist_bank_addr;
  logic [63:0]       bist_bank_wdata;
  logic              bist_rf_ren;
  logic [6:0]        bist_rf_raddr;
  logic              bist_rf_wen;
  logic [6:0]        bist_rf_waddr;
  logic [63:0]       bist_rf_wdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_sp_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_addr[b]),
      .wdata      (bank_wdata[b]),
      .rdata      (bank_rdata[b]),
      .bist_enable(bist_enable),
      .bist_ce    (bist_bank_ce),
      .bist_we    (bist_bank_we),
      .bist_addr  (bist_bank_addr),
      .bist_wdata (bist_bank_wdata)
    );
  end

  // offset register files
  logic [1:0]        rf_ren;
  logic [1:0][6:0]   rf_raddr;
  logic [1:0][63:0]  rf_rdata;
  logic [1:0]        rf_wen;
  logic [1:0][6:0]   rf_waddr;
  logic [1:0][63:0]  rf_wdata;

  for (genvar s = 0; s < 2; s++) begin : g_offset_ram
    sram_rf_128x64 u_offset_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .ren        (rf_ren[s]),
      .raddr      (rf_raddr[s]),
      .rdata      (rf_rdata[s]),
      .wen        (rf_wen[s]),
      .waddr      (rf_waddr[s]),
      .wdata      (rf_wdata[s]),
      .wmask      ({64{1'b1}}),
      .bist_enable(bist_enable),
      .bist_ren   (bist_rf_ren),
      .bist_raddr (bist_rf_raddr),
      .bist_wen   (bist_rf_wen),
      .bist_waddr (bist_rf_waddr),
      .bist_wdata (bist_rf_wdata)
    );
  end

  // memory BIST
  slice_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_q),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_enable(bist_enable),
    .bank_ce    (bist_bank_ce),
    .bank_we    (bist_bank_we),
    .bank_addr  (bist_bank_addr),
    .bank_wdata (bist_bank_wdata),
    .bank_rdata (bank_rdata),
    .rf_ren     (bist_rf_ren),
    .rf_raddr   (bist_rf_raddr),
    .rf_wen     (bist_rf_wen),
    .rf_waddr   (bist_rf_waddr),
    .rf_wdata   (bist_rf_wdata),
    .rf_rdata   (rf_rdata)
  );

  // tile control
  logic [3:0]                   tile_active;
  logic [3:0][12:0]             tile_start;
  logic [3:0][12:0]             tile_packed_len;
  logic                         progress_valid;
  logic [1:0]                   progress_tile;
  logic                         progress_write;
  logic [12:0]                  progress_end;
  logic                         progress_last;
  logic [3:0][12:0]             fill_end;
  logic [3:0]                   fill_done;
  logic [3:0]                   leftover_many;
  logic [COPY_UNITS-1:0]        bind_valid;
  logic [1:0]                   bind_tile;
  logic [12:0]                  bind_out_len;
  logic [12:0]                  bind_packed_len;
  logic [12:0]                  bind_match_count;
  logic [COPY_UNITS-1:0]        done_valid;
  logic [COPY_UNITS-1:0][3:0]   done_err;
  logic [3:0]                   copy_done;

  tile_ctrl #(
    .COPY_UNITS(COPY_UNITS)
  ) u_tile_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid_q),
    .cmd_tile        (cmd_tile_q),
    .cmd_out_len     (cmd_out_len_q),
    .cmd_packed_len  (cmd_packed_len_q),
    .cmd_match_count (cmd_match_count_q),
    .tile_active     (tile_active),
    .tile_start      (tile_start),
    .tile_packed_len (tile_packed_len),
    .progress_valid  (progress_valid),
    .progress_tile   (progress_tile),
    .progress_write  (progress_write),
    .progress_end    (progress_end),
    .progress_last   (progress_last),
    .fill_end        (fill_end),
    .fill_done       (fill_done),
    .off_valid       (off_valid_q),
    .off_tile        (off_tile_q),
    .off_last        (off_last_q),
    .leftover_many   (leftover_many),
    .bind_valid      (bind_valid),
    .bind_tile       (bind_tile),
    .bind_out_len    (bind_out_len),
    .bind_packed_len (bind_packed_len),
    .bind_match_count(bind_match_count),
    .done_valid      (done_valid),
    .done_err        (done_err),
    .copy_done       (copy_done),
    .free_valid      (cpl_free_valid),
    .free_tile       (cpl_free_tile),
    .cpl_valid       (cpl_valid),
    .cpl_tile        (cpl_tile),
    .cpl_err         (cpl_err)
  );

  // fill packers
  logic [3:0]        fill_valid;
  logic [3:0]        fill_write;
  logic [3:0][1:0]   fill_tile;
  logic [3:0][8:0]   fill_word;
  logic [3:0][63:0]  fill_data;
  logic [3:0][12:0]  fill_head_end;
  logic [3:0]        fill_last;
  logic [3:0]        fill_aged;
  logic [3:0]        fill_pop;

  for (genvar l = 0; l < 4; l++) begin : g_fill
    fill_pack u_fill_pack (
      .clk       (clk),
      .rst_n     (rst_n),
      .lane_valid(sym_valid_q[l]),
      .lane_tile (sym_tile_q[2*l +: 2]),
      .lane_bytes(sym_bytes_q[2*l +: 2]),
      .lane_data (sym_data_q[16*l +: 16]),
      .lane_last (sym_last_q[l]),
      .tile_active    (tile_active),
      .tile_start     (tile_start),
      .tile_packed_len(tile_packed_len),
      .head_valid(fill_valid[l]),
      .head_write(fill_write[l]),
      .head_tile (fill_tile[l]),
      .head_word (fill_word[l]),
      .head_data (fill_data[l]),
      .head_end  (fill_head_end[l]),
      .head_last (fill_last[l]),
      .head_aged (fill_aged[l]),
      .pop       (fill_pop[l])
    );
  end

  // Report the fill progress one cycle after the word is taken. The write is
  // issued in that cycle, so a copy read of the word comes after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_valid <= 1'b0;
    end else begin
      progress_valid <= fill_pop != 4'd0;
    end
    for (int l = 0; l < 4; l++) begin
      if (fill_pop[l]) begin
        progress_tile  <= fill_tile[l];
        progress_write <= fill_write[l];
        progress_end   <= fill_head_end[l];
        progress_last  <= fill_last[l];
      end
    end
  end

  // offset queues
  logic [3:0]        restart;
  logic [3:0]        room;
  logic [3:0]        item_valid;
  logic [3:0][11:0]  item;
  logic [3:0]        item_ended;
  logic [3:0]        item_pop;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      restart[t] = cmd_valid_q && cmd_tile_q == 2'(t);
    end
  end

  offset_queue u_offset_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (off_valid_q),
    .in_tile      (off_tile_q),
    .in_data      (off_data_q),
    .in_items     (off_items_q),
    .in_last      (off_last_q),
    .restart      (restart),
    .discard      (copy_done),
    .room         (room),
    .item_valid   (item_valid),
    .item         (item),
    .item_ended   (item_ended),
    .pop          (item_pop),
    .leftover_many(leftover_many),
    .ram_ren      (rf_ren),
    .ram_raddr    (rf_raddr),
    .ram_rdata    (rf_rdata),
    .ram_wen      (rf_wen),
    .ram_waddr    (rf_waddr),
    .ram_wdata    (rf_wdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_ready <= '0;
    end else begin
      off_ready <= room;
    end
  end

  // copy units
  logic [COPY_UNITS-1:0]        step_valid;
  logic [COPY_UNITS-1:0]        step_read;
  logic [COPY_UNITS-1:0][2:0]   step_read_bank;
  logic [COPY_UNITS-1:0][7:0]   step_read_row;
  logic [COPY_UNITS-1:0]        step_read_pair;
  logic [COPY_UNITS-1:0][7:0]   step_read_next_row;
  logic [COPY_UNITS-1:0][7:0]   step_read_mask;
  logic [COPY_UNITS-1:0][7:0]   step_write_mask;
  logic [COPY_UNITS-1:0]        step_write;
  logic [COPY_UNITS-1:0][2:0]   step_write_bank;
  logic [COPY_UNITS-1:0][7:0]   step_write_row;
  logic [COPY_UNITS-1:0]        step_grant;
  logic [COPY_UNITS-1:0]        pack_valid;
  logic [COPY_UNITS-1:0][2:0]   pack_bank;
  logic [COPY_UNITS-1:0][7:0]   pack_row;
  logic [COPY_UNITS-1:0]        pack_grant;
  logic [COPY_UNITS-1:0]        write_valid;
  logic [COPY_UNITS-1:0][2:0]   write_bank;
  logic [COPY_UNITS-1:0][7:0]   write_row;
  logic [COPY_UNITS-1:0][63:0]  write_data;
  logic [COPY_UNITS-1:0][1:0]   unit_tile;
  logic [COPY_UNITS-1:0]        unit_pop;

  for (genvar u = 0; u < COPY_UNITS; u++) begin : g_copy
    copy_unit u_copy_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .bind_valid      (bind_valid[u]),
      .bind_tile       (bind_tile),
      .bind_out_len    (bind_out_len),
      .bind_packed_len (bind_packed_len),
      .bind_match_count(bind_match_count),
      .tile            (unit_tile[u]),
      .done_valid      (done_valid[u]),
      .done_err        (done_err[u]),
      .fill_end        (fill_end),
      .fill_done       (fill_done),
      .item_valid      (item_valid),
      .item            (item),
      .item_ended      (item_ended),
      .item_pop        (unit_pop[u]),
      .pack_valid      (pack_valid[u]),
      .pack_bank       (pack_bank[u]),
      .pack_row        (pack_row[u]),
      .pack_grant      (pack_grant[u]),
      .step_valid      (step_valid[u]),
      .step_read       (step_read[u]),
      .step_read_bank  (step_read_bank[u]),
      .step_read_row   (step_read_row[u]),
      .step_read_pair  (step_read_pair[u]),
      .step_read_next_row(step_read_next_row[u]),
      .step_read_mask  (step_read_mask[u]),
      .step_write      (step_write[u]),
      .step_write_bank (step_write_bank[u]),
      .step_write_row  (step_write_row[u]),
      .step_write_mask (step_write_mask[u]),
      .step_grant      (step_grant[u]),
      .write_valid     (write_valid[u]),
      .write_bank      (write_bank[u]),
      .write_row       (write_row[u]),
      .write_data      (write_data[u]),
      .bank_rdata      (bank_rdata)
    );
  end

  // offset pops of the bound units
  always_comb begin
    item_pop = '0;
    for (int u = 0; u < COPY_UNITS; u++) begin
      if (unit_pop[u]) begin
        item_pop[unit_tile[u]] = 1'b1;
      end
    end
  end

  // drain
  logic        drain_valid;
  logic        drain_group;
  logic [7:0]  drain_row;
  logic        drain_aged;
  logic        drain_grant;

  drain u_drain (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (drn_req_valid_q),
    .req_tile  (drn_req_tile_q),
    .req_beats (drn_req_beats_q),
    .credit    (drn_credit_q),
    .read_valid(drain_valid),
    .read_group(drain_group),
    .read_row  (drain_row),
    .read_aged (drain_aged),
    .read_grant(drain_grant),
    .bank_rdata(bank_rdata),
    .out_valid (drn_valid),
    .out_data  (drn_data),
    .out_last  (drn_last),
    .free_valid(cpl_free_valid),
    .free_tile (cpl_free_tile)
  );

  // crossbar
  bank_xbar #(
    .COPY_UNITS(COPY_UNITS)
  ) u_bank_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid),
    .step_read      (step_read),
    .step_read_bank (step_read_bank),
    .step_read_row  (step_read_row),
    .step_read_pair (step_read_pair),
    .step_read_next_row(step_read_next_row),
    .step_read_mask (step_read_mask),
    .step_write     (step_write),
    .step_write_bank(step_write_bank),
    .step_write_mask(step_write_mask),
    .step_grant     (step_grant),
    .pack_valid     (pack_valid),
    .pack_bank      (pack_bank),
    .pack_row       (pack_row),
    .pack_grant     (pack_grant),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data),
    .fill_valid     (fill_valid),
    .fill_write     (fill_write),
    .fill_tile      (fill_tile),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .fill_aged      (fill_aged),
    .fill_pop       (fill_pop),
    .drain_valid    (drain_valid),
    .drain_group    (drain_group),
    .drain_row      (drain_row),
    .drain_aged     (drain_aged),
    .drain_grant    (drain_grant),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata)
  );

  // Check the copy bound on every word: the write of a word is issued at most
  // 6 cycles after the grant of the step that supplies its last byte. This
  // logic drives nothing but the assertions.
  int unsigned cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar u = 0; u < COPY_UNITS; u++) begin : g_bound
    logic [7:0][2:0]   owed_bank;
    logic [7:0][7:0]   owed_row;
    int unsigned       owed_cycle [8];
    logic [2:0]        owed_head;
    logic [2:0]        owed_tail;
    logic [3:0]        owed_count;
    logic              owed_paid;

    assign owed_paid = owed_count != 4'd0 &&
                       bank_ce[owed_bank[owed_head]] && bank_we[owed_bank[owed_head]] &&
                       bank_addr[owed_bank[owed_head]] == owed_row[owed_head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_head  <= '0;
        owed_tail  <= '0;
        owed_count <= '0;
      end else begin
        if (step_grant[u] && step_write[u]) begin
          owed_bank[owed_tail]  <= step_write_bank[u];
          owed_row[owed_tail]   <= step_write_row[u];
          owed_cycle[owed_tail] <= cycle;
          owed_tail             <= owed_tail + 3'd1;
        end
        if (owed_paid) begin
          owed_head <= owed_head + 3'd1;
        end
        owed_count <= owed_count + 4'(step_grant[u] && step_write[u]) - 4'(owed_paid);
        if (owed_count != 4'd0) begin
          copy_bound: assert (cycle - owed_cycle[owed_head] <= 6);
        end
      end
    end
  end

endmodule
