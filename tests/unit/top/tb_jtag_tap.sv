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

  // the fault select may change only while no start is being taken
  int fault_changes_in_start = 0;

  always @(bist_fault) begin
    if (bist_start)
      fault_changes_in_start++;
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

  // cut an MBIST_FAULT start with TRST
  // Call from Run-Test/Idle on a falling edge. The request rises at the last
  // rising edge of load_ir, and TRST falls offset ps after it. A start that
  // still reaches the core must carry the fault.
  task automatic cut_fault_start(input int offset);
    int starts_before;
    starts_before = starts;
    fork
      begin
        #(9 * TCK_PERIOD + TCK_PERIOD / 2 + offset);
        trst_n = 1'b0;
      end
    join_none
    load_ir(4'b1010);
    wait (!trst_n);
    tms = 1'b1;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    move(1);
    move(0);
    for (int i = 0; i < 4; i++)
      move(0);
    check(starts - starts_before <= 1, $sformatf("TRST %0d ps after the request: %0d starts", offset, starts - starts_before));
    if (starts != starts_before)
      check(last_fault, $sformatf("TRST %0d ps after the request: start without the fault", offset));
  endtask

  // change the BIST status as the core does and capture it through MBIST_STATUS
  // Call from Run-Test/Idle on a falling edge, with MBIST_STATUS loaded and
  // from_word settled. The first Capture-DR is lag ps after the change, and
  // each bit reaches its synchronizer after its own delay. Every capture
  // must give one of the two words, {busy, fail, done}.
  int status_bad_reads = 0;
  int status_bad_by_skew [string];

  task automatic status_case(input logic [2:0] from_word, input logic [2:0] to_word, input int lag,
                             input int busy_delay, input int fail_delay, input int done_delay);
    logic [31:0] value;
    int capture_at;
    capture_at = 4 * TCK_PERIOD + TCK_PERIOD / 2;
    fork
      begin
        #(capture_at - lag + busy_delay);
        bist_busy = to_word[2];
      end
      begin
        #(capture_at - lag + fail_delay);
        bist_fail = to_word[1];
      end
      begin
        #(capture_at - lag + done_delay);
        bist_done = to_word[0];
      end
    join_none
    move(0);
    move(0);
    for (int i = 0; i < 3; i++) begin
      shift_dr(3, 32'h0, value);
      if (value[2:0] != from_word && value[2:0] != to_word) begin
        if (status_bad_reads < 10)
          $display("  capture %0d at lag %0d ps: %b between %b and %b (busy %0d, fail %0d, done %0d ps)",
                   i, lag, value[2:0], from_word, to_word, busy_delay, fail_delay, done_delay);
        status_bad_reads++;
        status_bad_by_skew[$sformatf("busy %0d ps, fail %0d ps, done %0d ps", busy_delay, fail_delay, done_delay)]++;
      end
    end
    check(value[2:0] == to_word, $sformatf("status %b reads %b at the end", to_word, value[2:0]));
  endtask

  // a failed run whose done lasts only held ps before the next run starts
  // Each bit has its own delay for each change, within the bound, given as
  // {busy, fail, done} in units of 100 ps. The first Capture-DR is lag ps
  // after the first change. Every capture must give the running word or the
  // failed one.
  task automatic status_short_case(input int lag, input int held, input int first[3], input int second[3]);
    logic [31:0] value;
    int capture_at;
    logic [2:0] failed_word;
    failed_word = 3'b011;
    capture_at = 10 * TCK_PERIOD + TCK_PERIOD / 2;
    for (int b = 0; b < 3; b++) begin
      fork
        automatic int bit_index = b;
        begin
          #(capture_at - lag + 100 * first[2 - bit_index]);
          if (bit_index == 2) bist_busy = failed_word[2];
          else if (bit_index == 1) bist_fail = failed_word[1];
          else bist_done = failed_word[0];
          #(held - 100 * first[2 - bit_index] + 100 * second[2 - bit_index]);
          if (bit_index == 2) bist_busy = !failed_word[2];
          else if (bit_index == 1) bist_fail = !failed_word[1];
          else bist_done = !failed_word[0];
        end
      join_none
    end
    for (int i = 0; i < 8; i++)
      move(0);
    for (int i = 0; i < 4; i++) begin
      shift_dr(3, 32'h0, value);
      if (value[2:0] != 3'b100 && value[2:0] != 3'b011) begin
        string delays;
        delays = $sformatf("busy %0d/%0d, fail %0d/%0d, done %0d/%0d ps", 100 * first[0], 100 * second[0],
                           100 * first[1], 100 * second[1], 100 * first[2], 100 * second[2]);
        if (status_bad_reads < 10)
          $display("  capture %0d at lag %0d ps: %b with done held %0d ps (%s)", i, lag, value[2:0], held, delays);
        status_bad_reads++;
        status_bad_by_skew[$sformatf("done held %0d ps, %s", held, delays)]++;
      end
    end
    check(value[2:0] == 3'b100, $sformatf("status reads %b after a short done", value[2:0]));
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
    // the word reaches Capture-DR on the sixth TCK edge after the change
    for (int i = 0; i < 3; i++)
      move(0);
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

    $display("tb_jtag_tap: TRST cut into an MBIST_FAULT start");
    for (int offset = -500; offset <= 6000; offset += 250)
      cut_fault_start(offset);
    check(fault_changes_in_start == 0, $sformatf("fault select changed %0d times during a start", fault_changes_in_start));
    begin
      int starts_before;
      starts_before = starts;
      load_ir(4'b1010);
      for (int i = 0; i < 4; i++)
        move(0);
      check(starts == starts_before + 1 && last_fault, "MBIST_FAULT starts one run after the cuts");
    end

    $display("tb_jtag_tap: BIST busy, fail and done with skew, every capture");
    bist_busy = 1'b1;
    bist_fail = 1'b0;
    bist_done = 1'b0;
    load_ir(4'b1001);
    for (int i = 0; i < 8; i++)
      move(0);
    for (int lag = -1150; lag <= 3 * TCK_PERIOD + 1250; lag += 200) begin
      if (lag > 1250 && (lag + 1150) % TCK_PERIOD > 2400)
        continue;
      // fail late, done late, busy late, and each bit on its own delay
      status_case(3'b100, 3'b011, lag, 0, 400, 0);
      status_case(3'b011, 3'b100, lag, 0, 400, 0);
      status_case(3'b100, 3'b011, lag, 0, 0, 400);
      status_case(3'b011, 3'b100, lag, 0, 0, 400);
      status_case(3'b100, 3'b001, lag, 400, 0, 0);
      status_case(3'b001, 3'b100, lag, 400, 0, 0);
      status_case(3'b100, 3'b011, lag, 1100, 0, 500);
      status_case(3'b011, 3'b100, lag, 1100, 0, 500);
    end
    $display("tb_jtag_tap: BIST done held for about one TCK period before the next run");
    for (int lag = 2 * TCK_PERIOD - 1150; lag <= 7 * TCK_PERIOD + 1250; lag += 200) begin
      if ((lag + 1150) % TCK_PERIOD > 2400)
        continue;
      for (int held = TCK_PERIOD - 1000; held <= TCK_PERIOD + 1000; held += 500) begin
        // delays of the two changes, {busy, fail, done}, in 100 ps
        status_short_case(lag, held, '{11, 0, 5}, '{11, 0, 5});
        status_short_case(lag, held, '{11, 0, 0}, '{0, 11, 11});
        status_short_case(lag, held, '{11, 11, 0}, '{0, 0, 11});
        status_short_case(lag, held, '{0, 11, 11}, '{11, 0, 0});
      end
    end
    foreach (status_bad_by_skew[skew])
      $display("  %0d bad captures with %s", status_bad_by_skew[skew], skew);
    check(status_bad_reads == 0, $sformatf("%0d captures with a status word that the core never held", status_bad_reads));

    $display("tb_jtag_tap: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_jtag_tap: PASS");
    else
      $display("tb_jtag_tap: FAIL");
    $finish;
  end

endmodule
