// JTAG test access port
module jtag_tap (
  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  input  logic jtag_trst_n,
  output logic jtag_tdo,

  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic bist_busy,
  output logic bist_start,
  output logic bist_fault
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1DCE_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_FAULT = 4'b1010;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {jtag_tdi, ir_shift[3:1]};
      if (state == TEST_LOGIC_RESET)
        ir <= IR_IDCODE;
      else if (state == UPDATE_IR)
        ir <= ir_shift;
    end
  end

  // status from the core
  logic done_sync;
  logic fail_sync;
  logic busy_sync;
  logic ack_sync;

  sync_bit u_done_sync (.clk(jtag_tck), .d(bist_done), .q(done_sync));
  sync_bit u_fail_sync (.clk(jtag_tck), .d(bist_fail), .q(fail_sync));
  sync_bit u_busy_sync (.clk(jtag_tck), .d(bist_busy), .q(busy_sync));

  // status word for Capture-DR
  // Busy, fail and done leave the core on one edge but cross on
  // synchronizers of their own, so one can arrive a cycle before another.
  // The word is taken only when three successive samples agree, which a word
  // caught between two values never does.
  logic [2:0] status_sample;
  logic [2:0] status_last;
  logic [2:0] status_prior;
  logic [2:0] status_word;

  assign status_sample = {busy_sync, fail_sync, done_sync};

  always_ff @(posedge jtag_tck) begin
    status_last <= status_sample;
    status_prior <= status_last;
    if (status_sample == status_last && status_last == status_prior)
      status_word <= status_sample;
  end

  // data registers
  logic [31:0] dr_shift;
  logic        bypass;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (ir == IR_IDCODE)
        dr_shift <= IDCODE_VALUE;
      else if (ir == IR_MBIST_STATUS)
        dr_shift <= {29'd0, status_word};
      else
        dr_shift <= '0;
    end else if (state == SHIFT_DR) begin
      bypass <= jtag_tdi;
      if (ir == IR_IDCODE)
        dr_shift <= {jtag_tdi, dr_shift[31:1]};
      else if (ir == IR_MBIST_STATUS)
        dr_shift[2:0] <= {jtag_tdi, dr_shift[2:1]};
    end
  end

  // test data out on the falling edge
  logic dr_out;

  assign dr_out = (ir == IR_IDCODE || ir == IR_MBIST_STATUS) ? dr_shift[0] : bypass;

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= dr_out;
  end

  // BIST start request toward the core
  logic start_pending;
  logic start_req;
  logic fault_pending;
  logic fault_held;
  logic start_update;
  logic req_sync;
  logic start_ack;

  assign start_update = state == UPDATE_IR && (ir_shift == IR_MBIST_START || ir_shift == IR_MBIST_FAULT);

  sync_bit u_ack_sync (.clk(jtag_tck), .d(start_ack), .q(ack_sync));

  // raise the request at Update-IR, or later if the last one is still out
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
      fault_pending <= 1'b0;
    end else begin
      if (start_update && !start_req && !ack_sync) begin
        start_req <= 1'b1;
      end else if (start_update) begin
        start_pending <= 1'b1;
        fault_pending <= ir_shift == IR_MBIST_FAULT;
      end else if (start_pending && !start_req && !ack_sync) begin
        start_req <= 1'b1;
        start_pending <= 1'b0;
      end else if (start_req && ack_sync) begin
        start_req <= 1'b0;
      end
    end
  end

  // fault select, loaded as the request rises
  // TRST leaves this flop alone, because the core may be taking a start with
  // it in that cycle. TRST still clears the request, because it is the TAP's
  // power-up reset and the TAP cannot see whether the core is in reset.
  always_ff @(posedge jtag_tck) begin
    if (start_update && !start_req && !ack_sync)
      fault_held <= ir_shift == IR_MBIST_FAULT;
    else if (!start_update && start_pending && !start_req && !ack_sync)
      fault_held <= fault_pending;
  end

  // request channel, core end
  // The acknowledge follows the synchronized request in reset too, so a
  // reset of either side never starts a run.
  sync_bit u_req_sync (.clk(core_clk), .d(start_req), .q(req_sync));

  always_ff @(posedge core_clk) begin
    start_ack <= req_sync;
  end

  assign bist_start = core_rst_n && req_sync && !start_ack;
  assign bist_fault = fault_held;

endmodule
