// Test access port testbench
`timescale 1ps / 1ps

module tb_jtag_tap;

  localparam int TCK_PERIOD = 20000;
  localparam int CORE_PERIOD = 1176;

  logic core_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic core_rst_n = 1'b1;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic bist_busy = 1'b0;
  logic bist_start;
  logic bist_fault;

  jtag_tap dut (
    .jtag_tck   (tck),
    .jtag_tms   (tms),
    .jtag_tdi   (tdi),
    .jtag_trst_n(trst_n),
    .jtag_tdo   (tdo),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_busy  (bist_busy),
    .bist_start (bist_start),
    .bist_fault (bist_fault)
  );

  int starts = 0;
  logic last_fault;

  always @(posedge core_clk) begin
    if (bist_start) begin
      starts++;
      last_fault = bist_fault;
    end
  end

  // one TCK cycle: inputs change on the falling edge, TDO is read before the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle, shift the instruction and return to Run-Test/Idle
  task automatic load_ir(input logic [3:0] code);
    logic unused;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < 4; i++)
      clock(i == 3, code[i], unused);
    move(1);
    move(0);
  endtask

  // from Run-Test/Idle, shift a data register of up to 32 bits
  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1);
    move(0);
  endtask

  logic [31:0] value;

  initial begin
    $display("tb_jtag_tap: TRST and IDCODE after reset");
    #(TCK_PERIOD / 4);
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    // the first moves right after TRST are taken
    move(0);
    shift_dr(32, 32'h0, value);
    check(value == 32'h1DCE_0001, $sformatf("IDCODE %h", value));

    $display("tb_jtag_tap: BYPASS is one bit");
    load_ir(4'b1111);
    shift_dr(8, 32'h0000_00A5, value);
    check(value[7:0] == 8'h4A, $sformatf("bypass delays by one bit, read %h", value[7:0]));
    load_ir(4'b0110);
    shift_dr(8, 32'h0000_00A5, value);
    check(value[7:0] == 8'h4A, "unused code acts as BYPASS");

    $display("tb_jtag_tap: instruction capture pattern");
    begin
      logic bit_out;
      logic [3:0] captured;
      move(1);
      move(1);
      move(0);
      move(0);
      for (int i = 0; i < 4; i++) begin
        clock(i == 3, 1'b1, bit_out);
        captured[i] = bit_out;
      end
      move(1);
      move(0);
      check(captured == 4'b0001, $sformatf("Capture-IR gives 0001, read %b", captured));
    end

    $display("tb_jtag_tap: MBIST_START starts one run");
    load_ir(4'b1000);
    #(TCK_PERIOD * 4);
    for (int i = 0; i < 4; i++)
      move(0);
    check(starts == 1 && !last_fault, $sformatf("one start without fault (%0d)", starts));

    $display("tb_jtag_tap: MBIST_STATUS");
    bist_done = 1'b1;
    bist_fail = 1'b0;
    bist_busy = 1'b0;
    load_ir(4'b1001);
    shift_dr(3, 32'h0, value);
    check(value[2:0] == 3'b001, $sformatf("status done, read %b", value[2:0]));
    bist_done = 1'b0;
    bist_fail = 1'b1;
    bist_busy = 1'b1;
    #(TCK_PERIOD * 3);
    shift_dr(3, 32'h0, value);
    check(value[2:0] == 3'b110, $sformatf("status busy and fail, read %b", value[2:0]));

    $display("tb_jtag_tap: MBIST_FAULT starts a run with the fault");
    load_ir(4'b1010);
    #(TCK_PERIOD * 4);
    check(starts == 2 && last_fault, $sformatf("second start with fault (%0d)", starts));

    $display("tb_jtag_tap: resets create no start");
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    core_rst_n = 1'b0;
    #(CORE_PERIOD * 5);
    core_rst_n = 1'b1;
    for (int i = 0; i < 4; i++)
      move(0);
    check(starts == 2, $sformatf("no start from a reset (%0d)", starts));

    $display("tb_jtag_tap: five TMS ones reach Test-Logic-Reset");
    load_ir(4'b1111);
    for (int i = 0; i < 5; i++)
      move(1);
    move(0);
    shift_dr(32, 32'h0, value);
    check(value == 32'h1DCE_0001, "IDCODE selected again");

    $display("tb_jtag_tap: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_jtag_tap: PASS");
    else
      $display("tb_jtag_tap: FAIL");
    $finish;
  end

endmodule
