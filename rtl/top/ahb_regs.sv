// AHB-Lite registers and their crossings
module ahb_regs (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  input  logic        core_idle,
  input  logic        core_bist_done,
  input  logic        core_bist_fail,
  input  logic [31:0] core_chunks,
  input  logic [31:0] core_errors,
  input  logic [31:0] core_bytes,
  output logic        cfg_enable,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot,
  output logic        cmd_snapshot,
  output logic        cmd_clear
);

  localparam logic [23:0] BLOCK_ID = 24'h44_4345;
  localparam logic [7:0]  REVISION = 8'h02;

  // revision from tie cells
  // The instance is kept so that both cells of each bit survive synthesis and
  // a metal change alone can set another revision.
  logic [7:0] revision;

  (* dont_touch = "true" *)
  revision_ties #(.VALUE(REVISION)) u_revision (.revision(revision));

  // address phase
  logic       data_write;
  logic [7:0] data_addr;
  logic [2:0] data_size;
  logic [3:0] lanes;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_write <= 1'b0;
      data_addr <= '0;
      data_size <= '0;
    end else if (ahb_hready) begin
      data_write <= ahb_hsel && ahb_htrans[1] && ahb_hwrite;
      data_addr <= ahb_haddr;
      data_size <= ahb_hsize;
    end else begin
      data_write <= 1'b0;
    end
  end

  // byte lanes of the data phase
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (data_size >= 3'd2)
        lanes[i] = 1'b1;
      else if (data_size == 3'd1)
        lanes[i] = data_addr[1] == i[1];
      else
        lanes[i] = data_addr[1:0] == i[1:0];
    end
  end

  logic ctrl_write;
  logic cmd_write;
  logic status_write;

  assign ctrl_write = data_write && data_addr[7:2] == 6'h01 && (lanes[0] || lanes[1]);
  assign cmd_write = data_write && data_addr[7:2] == 6'h02 && lanes[0];
  assign status_write = data_write && data_addr[7:2] == 6'h03 && lanes[0];

  // core status into the fabric clock
  logic in_reset_sync;
  logic idle_sync;
  logic bist_done_sync;
  logic bist_fail_sync;
  logic ctrl_ack_sync;
  logic cmd_ack_sync;
  logic ctrl_ack;
  logic cmd_ack;

  // Register the engine's idle flag on the core clock first, because it is an AND of
  // many core flops and would glitch into the synchronizer.
  logic core_idle_q;

  always_ff @(posedge core_clk) begin
    core_idle_q <= core_idle;
  end

  sync_bit u_in_reset_sync (.clk(fabric_clk), .d(core_in_reset), .q(in_reset_sync));
  sync_bit u_idle_sync (.clk(fabric_clk), .d(core_idle_q), .q(idle_sync));
  sync_bit u_bist_done_sync (.clk(fabric_clk), .d(core_bist_done), .q(bist_done_sync));
  sync_bit u_bist_fail_sync (.clk(fabric_clk), .d(core_bist_fail), .q(bist_fail_sync));
  sync_bit u_ctrl_ack_sync (.clk(fabric_clk), .d(ctrl_ack), .q(ctrl_ack_sync));
  sync_bit u_cmd_ack_sync (.clk(fabric_clk), .d(cmd_ack), .q(cmd_ack_sync));

  // core reset entry
  // The edge detector starts at 1, so a fabric reset during a core reset
  // creates no resend and no CORE_RESET.
  logic in_reset_seen;
  logic reset_entry;
  logic core_reset_flag;

  assign reset_entry = in_reset_sync && !in_reset_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      in_reset_seen <= 1'b1;
      core_reset_flag <= 1'b0;
    end else begin
      in_reset_seen <= in_reset_sync;
      if (reset_entry)
        core_reset_flag <= 1'b1;
      else if (status_write && ahb_hwdata[0])
        core_reset_flag <= 1'b0;
    end
  end

  // CTRL register
  logic       ctrl_enable;
  logic [3:0] ctrl_awcache;
  logic [2:0] ctrl_awprot;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_awcache <= '0;
      ctrl_awprot <= '0;
    end else if (ctrl_write) begin
      if (lanes[0]) begin
        ctrl_enable <= ahb_hwdata[0];
        ctrl_awcache <= ahb_hwdata[7:4];
      end
      if (lanes[1])
        ctrl_awprot <= ahb_hwdata[10:8];
    end
  end

  // CTRL channel, fabric end
  logic       ctrl_pending;
  logic       ctrl_req;
  logic       ctrl_rewrite;
  logic       ctrl_start;
  logic       ctrl_done;
  logic       ctrl_new;
  logic [7:0] ctrl_held;

  assign ctrl_new = ctrl_write || reset_entry;
  assign ctrl_start = ctrl_pending && !ctrl_req && !ctrl_ack_sync && !in_reset_sync;
  assign ctrl_done = ctrl_req && ctrl_ack_sync;

  // A fabric reset leaves an open request and its held word to the
  // acknowledge, because the core may be taking the word in that cycle. It
  // withdraws the request only while the core is in reset, which clears one
  // left by power-up. The held word has no reset and loads only as the
  // request rises.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && ctrl_start) begin
      ctrl_req <= 1'b1;
      ctrl_held <= {ctrl_awprot, ctrl_awcache, ctrl_enable};
    end else if (ctrl_done || (!fabric_rst_n && in_reset_sync)) begin
      ctrl_req <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_pending <= 1'b0;
      ctrl_rewrite <= 1'b0;
    end else begin
      if (ctrl_done)
        ctrl_pending <= ctrl_rewrite || ctrl_new;
      else if (ctrl_new)
        ctrl_pending <= 1'b1;

      if (ctrl_start)
        ctrl_rewrite <= ctrl_new;
      else if (ctrl_done)
        ctrl_rewrite <= 1'b0;
      else if (ctrl_req && ctrl_new)
        ctrl_rewrite <= 1'b1;
    end
  end

  // CMD channel, fabric end
  logic       snapshot_pending;
  logic       clear_pending;
  logic       cmd_req;
  logic       cmd_start;
  logic       cmd_done;
  logic       snapshot_held;
  logic       clear_held;
  logic       snapshot_write;
  logic       clear_write;

  assign snapshot_write = cmd_write && ahb_hwdata[0];
  assign clear_write = cmd_write && ahb_hwdata[1];
  assign cmd_start = (snapshot_pending || clear_pending) && !cmd_req && !cmd_ack_sync && !in_reset_sync;
  assign cmd_done = cmd_req && cmd_ack_sync;

  // request and held bits, reset as for CTRL
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && cmd_start) begin
      cmd_req <= 1'b1;
      snapshot_held <= snapshot_pending;
      clear_held <= clear_pending;
    end else if (cmd_done || (!fabric_rst_n && in_reset_sync)) begin
      cmd_req <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      snapshot_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (cmd_done)
        snapshot_pending <= (snapshot_pending && !snapshot_held) || snapshot_write;
      else if (snapshot_write)
        snapshot_pending <= 1'b1;

      if (cmd_done)
        clear_pending <= (clear_pending && !clear_held) || clear_write;
      else if (clear_write)
        clear_pending <= 1'b1;
    end
  end

  // counter copies, taken when the snapshot is acknowledged
  // The core holds its snapshot registers from the cycle that raises the
  // acknowledge until the next request, so they are stable here. They have no
  // reset, and a core reset keeps the acknowledge until the request falls, so
  // a core reset leaves them too.
  logic [31:0] chunks_copy;
  logic [31:0] errors_copy;
  logic [31:0] bytes_copy;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      chunks_copy <= '0;
      errors_copy <= '0;
      bytes_copy <= '0;
    end else if (cmd_done && snapshot_held) begin
      chunks_copy <= core_chunks;
      errors_copy <= core_errors;
      bytes_copy <= core_bytes;
    end
  end

  // BIST result pair
  // Done and fail leave the core on one edge but cross on synchronizers of
  // their own, so one can arrive a cycle before the other. STATUS takes the
  // pair only when three successive samples agree, which a pair caught
  // between the two values never does.
  logic [1:0] bist_sample;
  logic [1:0] bist_last;
  logic [1:0] bist_prior;
  logic [1:0] bist_result;

  assign bist_sample = {bist_fail_sync, bist_done_sync};

  always_ff @(posedge fabric_clk) begin
    bist_last <= bist_sample;
    bist_prior <= bist_last;
    if (bist_sample == bist_last && bist_last == bist_prior)
      bist_result <= bist_sample;
  end

  // read data
  logic [31:0] status_word;

  assign status_word = {25'd0, in_reset_sync, bist_result, idle_sync,
                        snapshot_pending || clear_pending, ctrl_pending, core_reset_flag};

  always_comb begin
    case (data_addr[7:2])
      6'h00: ahb_hrdata = {BLOCK_ID, revision};
      6'h01: ahb_hrdata = {21'd0, ctrl_awprot, ctrl_awcache, 3'd0, ctrl_enable};
      6'h03: ahb_hrdata = status_word;
      6'h04: ahb_hrdata = chunks_copy;
      6'h05: ahb_hrdata = errors_copy;
      6'h06: ahb_hrdata = bytes_copy;
      default: ahb_hrdata = '0;
    endcase
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // request channels, core end
  // Each acknowledge follows its synchronized request, so the core acts
  // once per rising request. A core reset clears the CTRL acknowledge, and a
  // CTRL request still high is then taken again: its word is held on the
  // fabric side, and the fabric side copies nothing back. A core reset keeps
  // a CMD acknowledge that is high until the synchronized request falls, and
  // raises none, so the core acts once on a CMD request that it has
  // acknowledged and never reloads the snapshot registers that the fabric
  // side may be copying. A CMD request not yet acknowledged is taken after
  // the reset.
  logic ctrl_req_sync;
  logic cmd_req_sync;

  sync_bit u_ctrl_req_sync (.clk(core_clk), .d(ctrl_req), .q(ctrl_req_sync));
  sync_bit u_cmd_req_sync (.clk(core_clk), .d(cmd_req), .q(cmd_req_sync));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_ack <= 1'b0;
      cmd_ack <= cmd_ack && cmd_req_sync;
      cfg_enable <= 1'b0;
      cfg_awcache <= '0;
      cfg_awprot <= '0;
    end else begin
      ctrl_ack <= ctrl_req_sync;
      cmd_ack <= cmd_req_sync;
      if (ctrl_req_sync && !ctrl_ack) begin
        cfg_enable <= ctrl_held[0];
        cfg_awcache <= ctrl_held[4:1];
        cfg_awprot <= ctrl_held[7:5];
      end
    end
  end

  // commands act in the cycle that raises the acknowledge
  assign cmd_snapshot = core_rst_n && cmd_req_sync && !cmd_ack && snapshot_held;
  assign cmd_clear = core_rst_n && cmd_req_sync && !cmd_ack && clear_held;

endmodule
