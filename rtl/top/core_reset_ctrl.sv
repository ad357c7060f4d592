// Core reset controller
module core_reset_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic por_n,
  input  logic warm_n,
  input  logic axi_quiet,
  output logic cold_rst_n,
  output logic rst_n,
  output logic axi_rst_n,
  output logic port_rst_n,
  output logic in_reset
);

  logic por_sync_n;
  logic warm_sync_n;
  logic cold_hold;
  logic core_hold;
  logic axi_hold;
  logic port_hold;
  logic [1:0] hold_cycles;

  // synchronize both pins
  reset_sync u_por_sync (
    .clk      (clk),
    .rst_in_n (por_n),
    .test_mode(test_mode),
    .rst_out_n(por_sync_n)
  );

  reset_sync u_warm_sync (
    .clk      (clk),
    .rst_in_n (warm_n),
    .test_mode(test_mode),
    .rst_out_n(warm_sync_n)
  );

  // sequence the warm reset
  // Hold the core in reset for at least four cycles. The fabric side's two-stage
  // synchronizer sees the hold level only if it outlasts a fabric period, which the
  // integration notes ensure by asking for every core reset to last two fabric cycles.
  always_ff @(posedge clk) begin
    if (!por_sync_n) begin
      cold_hold <= 1'b1;
      core_hold <= 1'b1;
      axi_hold <= 1'b1;
      hold_cycles <= '0;
    end else begin
      cold_hold <= 1'b0;
      if (!warm_sync_n) begin
        core_hold <= 1'b1;
        if (core_hold && axi_quiet)
          axi_hold <= 1'b1;
      end else if (core_hold && axi_hold && hold_cycles == 2'd3) begin
        core_hold <= 1'b0;
        axi_hold <= 1'b0;
      end else if (core_hold && axi_quiet) begin
        axi_hold <= 1'b1;
      end
      if (!core_hold)
        hold_cycles <= '0;
      else if (hold_cycles != 2'd3)
        hold_cycles <= hold_cycles + 2'd1;
    end
  end

  // Keep a copy of the core reset with few loads for gating the stream port
  always_ff @(posedge clk) begin
    if (!por_sync_n)
      port_hold <= 1'b1;
    else if (!warm_sync_n)
      port_hold <= 1'b1;
    else if (core_hold && axi_hold && hold_cycles == 2'd3)
      port_hold <= 1'b0;
  end

  // drive the resets, straight from the pin in test mode
  // Each bypass is kept apart from the hold flags, so that synthesis cannot
  // merge the pin into the functional reset logic.
  (* dont_touch = "true" *)
  reset_bypass u_cold_bypass (.test_mode(test_mode), .test_rst_n(por_sync_n), .func_rst_n(!cold_hold), .rst_out_n(cold_rst_n));

  (* dont_touch = "true" *)
  reset_bypass u_core_bypass (.test_mode(test_mode), .test_rst_n(por_sync_n), .func_rst_n(!core_hold), .rst_out_n(rst_n));

  (* dont_touch = "true" *)
  reset_bypass u_axi_bypass (.test_mode(test_mode), .test_rst_n(por_sync_n), .func_rst_n(!axi_hold), .rst_out_n(axi_rst_n));

  (* dont_touch = "true" *)
  reset_bypass u_port_bypass (.test_mode(test_mode), .test_rst_n(por_sync_n), .func_rst_n(!port_hold), .rst_out_n(port_rst_n));
  assign in_reset = core_hold;

endmodule
