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
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
