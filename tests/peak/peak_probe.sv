// Peak window probes

// State of one copy unit in a cycle, as one letter:
//   M  presents a step with bytes of a match of 17 bytes or more (m: not granted)
//   S  presents a step with bytes of a shorter match (s: not granted)
//   L  presents a literal step (l: not granted)
//   W  holds a step that waits on the ring or on its own write
//   .  bound, no step held
//   -  idle
module peak_unit_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        generate_step,
  input  logic        pop,
  input  logic        pop_second,
  input  logic        check_take,
  input  logic        trail_push,
  input  logic [1:0]  q_valid,
  input  logic [12:0] check_length,
  input  logic        move,
  input  logic        p_valid,
  input  logic        step_valid,
  input  logic        step_grant,
  input  logic [3:0]  step_match_bytes,
  output byte         code
);

  localparam int LONG_MATCH = 17;

  // Follow the match length of each queued segment, since the step itself
  // carries only its own bytes. The queue moves as in the unit.
  logic [1:0][12:0] length;
  logic [12:0]      held_length;
  logic [12:0]      step_length;

  always_ff @(posedge clk) begin
    logic [1:0][12:0] next_length;
    logic [1:0]       next_valid;
    next_length = length;
    next_valid  = q_valid;
    if (generate_step) begin
      held_length <= length[0];
      if (pop_second) begin
        next_valid = 2'b00;
      end else if (pop) begin
        next_length[0] = length[1];
        next_valid     = {1'b0, next_valid[1]};
      end
    end
    if (check_take || trail_push) begin
      if (!next_valid[0]) begin
        next_length[0] = check_take ? check_length : 13'd0;
      end else begin
        next_length[1] = check_take ? check_length : 13'd0;
      end
    end
    length <= next_length;
    if (move) begin
      step_length <= held_length;
    end
  end

  always_comb begin
    if (!running) begin
      code = "-";
    end else if (!p_valid) begin
      code = ".";
    end else if (!step_valid) begin
      code = "W";
    end else if (step_match_bytes == 4'd0) begin
      code = step_grant ? "L" : "l";
    end else if (int'(step_length) >= LONG_MATCH) begin
      code = step_grant ? "M" : "m";
    end else begin
      code = step_grant ? "S" : "s";
    end
  end

endmodule

bind copy_unit peak_unit_probe u_peak_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .running         (phase == RUN),
  .generate_step   (generate_step),
  .pop             (pop),
  .pop_second      (pop_second),
  .check_take      (check_take),
  .trail_push      (trail_push),
  .q_valid         (q_valid),
  .check_length    (check_segment.match_left),
  .move            (move),
  .p_valid         (p_valid),
  .step_valid      (step_valid),
  .step_grant      (step_grant),
  .step_match_bytes(p.merge.match_count),
  .code            ()
);

// One line per core cycle from the first bound copy unit until some cycles
// after the first write address:
//   PEAK_CYCLE <cycle> <rising edge ns> <12 copy units> <4 decoders> <bank accesses per slice>
// Decoder letters: L emits literals, R emits a record, . runs without
// output, - holds no running chunk.
module peak_probe;

  localparam int TAIL_CYCLES = 300;

  logic        clk;
  logic [11:0][7:0] unit_code;
  logic [3:0][7:0]  decoder_code;
  logic [3:0][3:0]  bank_count;

  assign clk = dce_tb.dut.core_clk;

  // gather the unit letters, slice by slice
  assign unit_code[0]  = dce_tb.dut.u_slice0.g_copy[0].u_copy_unit.u_peak_probe.code;
  assign unit_code[1]  = dce_tb.dut.u_slice0.g_copy[1].u_copy_unit.u_peak_probe.code;
  assign unit_code[2]  = dce_tb.dut.u_slice0.g_copy[2].u_copy_unit.u_peak_probe.code;
  assign unit_code[3]  = dce_tb.dut.u_slice1.g_copy[0].u_copy_unit.u_peak_probe.code;
  assign unit_code[4]  = dce_tb.dut.u_slice1.g_copy[1].u_copy_unit.u_peak_probe.code;
  assign unit_code[5]  = dce_tb.dut.u_slice1.g_copy[2].u_copy_unit.u_peak_probe.code;
  assign unit_code[6]  = dce_tb.dut.u_slice2.g_copy[0].u_copy_unit.u_peak_probe.code;
  assign unit_code[7]  = dce_tb.dut.u_slice2.g_copy[1].u_copy_unit.u_peak_probe.code;
  assign unit_code[8]  = dce_tb.dut.u_slice2.g_copy[2].u_copy_unit.u_peak_probe.code;
  assign unit_code[9]  = dce_tb.dut.u_slice3.g_copy[0].u_copy_unit.u_peak_probe.code;
  assign unit_code[10] = dce_tb.dut.u_slice3.g_copy[1].u_copy_unit.u_peak_probe.code;
  assign unit_code[11] = dce_tb.dut.u_slice3.g_copy[2].u_copy_unit.u_peak_probe.code;

  // bank accesses, counted at the registered bank commands
  assign bank_count[0] = 4'($countones(dce_tb.dut.u_slice0.bank_ce));
  assign bank_count[1] = 4'($countones(dce_tb.dut.u_slice1.bank_ce));
  assign bank_count[2] = 4'($countones(dce_tb.dut.u_slice2.bank_ce));
  assign bank_count[3] = 4'($countones(dce_tb.dut.u_slice3.bank_ce));

  // decoder letters
  for (genvar d = 0; d < 4; d++) begin : g_decoder
    always_comb begin
      if (!dce_tb.dut.g_decoder[d].u_decoder.running) begin
        decoder_code[d] = "-";
      end else if (dce_tb.dut.g_decoder[d].u_decoder.u_packer.literal_pop != 2'd0) begin
        decoder_code[d] = "L";
      end else if (dce_tb.dut.g_decoder[d].u_decoder.u_packer.emit_valid) begin
        decoder_code[d] = "R";
      end else begin
        decoder_code[d] = ".";
      end
    end
  end

  // Sample at the rising edge, before it updates anything, and label the
  // line with the edge that began the cycle.
  longint  cycle = 0;
  realtime cycle_start = 0.0;
  bit      started = 1'b0;
  longint  stop_cycle = -1;

  always @(posedge clk) begin
    string units;
    string decoders;
    bit    any_bound;
    units = "";
    decoders = "";
    any_bound = 1'b0;
    for (int u = 0; u < 12; u++) begin
      units = $sformatf("%s%c", units, unit_code[u]);
      if (unit_code[u] != "-")
        any_bound = 1'b1;
    end
    for (int d = 0; d < 4; d++)
      decoders = $sformatf("%s%c", decoders, decoder_code[d]);
    if (any_bound && !started && dce_tb.checks_on) begin
      started = 1'b1;
      $display("PEAK_PROBE start at cycle %0d", cycle);
    end
    if (started && stop_cycle < 0 && dce_tb.first_aw_time >= 0)
      stop_cycle = cycle + TAIL_CYCLES;
    if (started && (stop_cycle < 0 || cycle <= stop_cycle))
      $display("PEAK_CYCLE %0d %0.3f %s %s %0d,%0d,%0d,%0d", cycle, cycle_start, units, decoders,
               bank_count[0], bank_count[1], bank_count[2], bank_count[3]);
    cycle++;
    cycle_start = $realtime;
  end

endmodule

bind dce_tb peak_probe u_peak_probe ();
