// Core reset controller testbench
`timescale 1ps / 1ps

module tb_core_reset;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic test_mode = 1'b0;
  logic por_n = 1'b0;
  logic warm_n = 1'b1;
  logic axi_quiet = 1'b1;
  logic cold_rst_n;
  logic rst_n;
  logic axi_rst_n;
  logic port_rst_n;
  logic in_reset;

  core_reset_ctrl dut (
    .clk       (clk),
    .test_mode (test_mode),
    .por_n     (por_n),
    .warm_n    (warm_n),
    .axi_quiet (axi_quiet),
    .cold_rst_n(cold_rst_n),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .port_rst_n(port_rst_n),
    .in_reset  (in_reset)
  );

  // every reset leaves in one cycle
  int core_releases = 0;
  int split_releases = 0;
  logic rst_seen = 1'b1;
  logic axi_seen = 1'b1;
  int in_reset_cycles = 0;
  int shortest = 1000;

  always @(posedge clk) begin
    if (!test_mode) begin
    if (rst_n && !rst_seen) begin
      core_releases++;
      if (!axi_rst_n || !port_rst_n)
        split_releases++;
      if (in_reset_cycles < shortest)
        shortest = in_reset_cycles;
    end
    if (rst_n != port_rst_n)
      split_releases++;
    if (axi_rst_n && !axi_seen && !rst_n)
      split_releases++;
    if (!rst_n)
      in_reset_cycles++;
    else
      in_reset_cycles = 0;
    rst_seen = rst_n;
    axi_seen = axi_rst_n;
    check(in_reset == !rst_n, "in_reset follows the core reset");
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  initial begin
    $display("tb_core_reset: cold reset");
    cycles(3);
    check(!rst_n && !axi_rst_n && !cold_rst_n, "all resets asserted in the cold reset");
    por_n = 1'b1;
    cycles(3);
    check(cold_rst_n, "cold reset released after the synchronizer");
    cycles(8);
    check(rst_n && axi_rst_n && cold_rst_n, "out of the cold reset");

    $display("tb_core_reset: warm reset with the write side quiet");
    warm_n = 1'b0;
    cycles(1);
    warm_n = 1'b1;
    cycles(2);
    check(!rst_n, "core in reset after a one-cycle warm pulse");
    check(cold_rst_n, "cold reset untouched by the warm reset");
    cycles(10);
    check(rst_n && axi_rst_n, "out of the warm reset");

    $display("tb_core_reset: warm reset waits for the write side");
    axi_quiet = 1'b0;
    warm_n = 1'b0;
    cycles(4);
    check(!rst_n && axi_rst_n, "write side runs on in the warm reset");
    warm_n = 1'b1;
    cycles(20);
    check(!rst_n && axi_rst_n, "core held in reset until the write side is done");
    axi_quiet = 1'b1;
    cycles(1);
    check(!axi_rst_n, "write side reset once it is done");
    cycles(3);
    check(rst_n && axi_rst_n, "both leave reset");

    $display("tb_core_reset: write side finishes while the pin is still low");
    axi_quiet = 1'b0;
    warm_n = 1'b0;
    cycles(5);
    axi_quiet = 1'b1;
    cycles(3);
    check(!rst_n && !axi_rst_n, "whole core in reset while the pin is low");
    axi_quiet = 1'b0;
    cycles(5);
    warm_n = 1'b1;
    cycles(5);
    check(rst_n && axi_rst_n, "left reset when the pin rose");
    axi_quiet = 1'b1;

    $display("tb_core_reset: cold reset during a warm reset");
    axi_quiet = 1'b0;
    warm_n = 1'b0;
    cycles(4);
    por_n = 1'b0;
    cycles(3);
    check(!axi_rst_n && !cold_rst_n, "cold reset takes the write side at once");
    por_n = 1'b1;
    warm_n = 1'b1;
    cycles(10);
    check(rst_n && axi_rst_n, "out of the cold reset");
    axi_quiet = 1'b1;

    $display("tb_core_reset: test mode passes the pin");
    test_mode = 1'b1;
    por_n = 1'b0;
    #1;
    check(!rst_n && !axi_rst_n && !cold_rst_n && !port_rst_n, "resets follow the pin in test mode");
    por_n = 1'b1;
    #1;
    check(rst_n && axi_rst_n && cold_rst_n && port_rst_n, "release follows the pin in test mode");
    test_mode = 1'b0;
    cycles(10);

    check(split_releases == 0, $sformatf("core and write side leave reset together (%0d splits)", split_releases));
    check(shortest >= 4, $sformatf("reset lasts at least four cycles (%0d)", shortest));
    check(core_releases >= 5, $sformatf("releases seen (%0d)", core_releases));
    $display("tb_core_reset: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_core_reset: PASS");
    else
      $display("tb_core_reset: FAIL");
    $finish;
  end

endmodule
