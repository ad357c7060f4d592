// Unknown-value monitor around the top-level bench
`timescale 1ns/1ps

module xprop_tb;

  // the real bench, with the design inside it
  dce_tb u_bench ();

  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  int unknowns = 0;
  int samples  = 0;
  int unknown_before = 0;

  function automatic void unknown(input string port, input string domain);
    unknowns++;
    if (unknowns == 1)
      $error("%s unknown after reset", port);
    if (unknowns <= REPORT_LIMIT)
      $display("XPROP: %s unknown at %0.3f ns (%s domain)", port, $realtime, domain);
  endfunction

  // arm each domain once its reset has been held for long enough
  int core_held = 0;
  int fabric_held = 0;
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  bit tap_armed = 1'b0;

  // check the core domain's outputs in every cycle, between the edges
  always @(negedge u_bench.core_clk) begin
    if (u_bench.core_por_n === 1'b0)
      core_held++;
    else
      core_held = 0;
    if (!core_armed && core_held >= RESET_CYCLES) begin
      core_armed = 1'b1;
      $display("XPROP: core outputs checked from %0.3f ns", $realtime);
    end
    if (!core_armed && $isunknown({u_bench.dut.s_axis_tready, u_bench.dut.m_axi_awvalid, u_bench.dut.m_axi_wvalid,
                                   u_bench.dut.m_axi_bready, u_bench.dut.sts_valid}))
      unknown_before++;
    if (core_armed) begin
      samples++;
      if ($isunknown(u_bench.dut.s_axis_tready)) unknown("s_axis_tready", "core");
      if ($isunknown(u_bench.dut.m_axi_awvalid)) unknown("m_axi_awvalid", "core");
      if ($isunknown(u_bench.dut.m_axi_wvalid))  unknown("m_axi_wvalid", "core");
      if ($isunknown(u_bench.dut.m_axi_bready))  unknown("m_axi_bready", "core");
      if ($isunknown(u_bench.dut.sts_valid))     unknown("sts_valid", "core");
      if ($isunknown(u_bench.dut.cpl_valid))     unknown("slice cpl_valid", "core");
      if ($isunknown(u_bench.dut.drn_valid))     unknown("slice drn_valid", "core");
    end
  end

  // check the AHB slave's handshake
  always @(negedge u_bench.fabric_clk) begin
    if (u_bench.fabric_rst_n === 1'b0)
      fabric_held++;
    else
      fabric_held = 0;
    if (!fabric_armed && fabric_held >= 4) begin
      fabric_armed = 1'b1;
      $display("XPROP: fabric outputs checked from %0.3f ns", $realtime);
    end
    if (fabric_armed) begin
      samples++;
      if ($isunknown(u_bench.dut.ahb_hreadyout)) unknown("ahb_hreadyout", "fabric");
      if ($isunknown(u_bench.dut.ahb_hresp))     unknown("ahb_hresp", "fabric");
    end
  end

  // check TDO once the TAP reset has been applied
  always @(posedge u_bench.jtag_tck) begin
    if (!tap_armed && u_bench.jtag_trst_n === 1'b0) begin
      tap_armed = 1'b1;
      $display("XPROP: jtag_tdo checked from %0.3f ns", $realtime);
    end else if (tap_armed) begin
      samples++;
      if ($isunknown(u_bench.dut.jtag_tdo)) unknown("jtag_tdo", "tck");
    end
  end

  // give the verdict when the bench ends
  final begin
    $display("XPROP: %0d core samples unknown before the cold reset acted", unknown_before);
    if (!core_armed || !fabric_armed || !tap_armed)
      $display("XPROP FAIL: a reset never acted (core %0b, fabric %0b, tap %0b)", core_armed, fabric_armed, tap_armed);
    else if (unknowns > 0)
      $display("XPROP FAIL: %0d unknown samples of %0d", unknowns, samples);
    else
      $display("XPROP PASS: %0d samples, none unknown", samples);
  end

endmodule
