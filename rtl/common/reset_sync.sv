// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Assertion and release are both synchronized. The loads use synchronous
  // reset, so an asynchronous assertion would gain nothing.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so the scan chains see the reset pin
  // The bypass is kept as its own cells, so that with test_mode at 0 the pin
  // reaches nothing beyond the first stage.
  (* dont_touch = "true" *)
  reset_bypass u_bypass (
    .test_mode (test_mode),
    .test_rst_n(rst_in_n),
    .func_rst_n(stage2),
    .rst_out_n (rst_out_n)
  );

endmodule
