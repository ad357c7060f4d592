// Memory BIST controller for the top macros
module top_mbist (
  input  logic         clk,
  input  logic         rst_n,

  // run control
  input  logic         start,
  input  logic         fault_mode,
  input  logic         engine_idle,
  input  logic         stream_closed,
  output logic         quiesce,
  output logic         busy,
  output logic         done,
  output logic         fail,

  // slice controllers
  output logic [3:0]   slice_start,
  input  logic [3:0]   slice_done,
  input  logic [3:0]   slice_fail,

  // staging SRAMs
  output logic         sp_enable,
  output logic         sp_ce,
  output logic         sp_we,
  output logic [7:0]   sp_addr,
  output logic [255:0] sp_wdata,
  input  logic [255:0] sp0_rdata,
  input  logic [255:0] sp1_rdata,

  // decoder table register files
  output logic         rf_enable,
  output logic         rf_ren,
  output logic [5:0]   rf_raddr,
  output logic         rf_wen,
  output logic [5:0]   rf_waddr,
  output logic [63:0]  rf_wdata,
  input  logic [255:0] rf_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    RUN,
    FLUSH,
    WAIT_SLICES
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [7:0]  addr;
  logic        write_phase;
  logic        fault_run;
  logic [1:0]  flush_count;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic read_op;
  logic write_op;
  logic read_value;
  logic write_value;
  logic descending;
  logic last_op;
  logic last_addr;
  logic rf_active;

  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = state == RUN && element != 3'd0 && !write_phase;
  assign write_op = state == RUN && (element == 3'd0 || (element != 3'd5 && write_phase));
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_op = element == 3'd0 || element == 3'd5 || write_phase;
  assign last_addr = descending ? addr == 8'd0 : addr == 8'hFF;
  assign rf_active = addr[7:6] == 2'b00;

  // sequence
  // Busy, done and fail are registered, because each crosses to the fabric and TCK
  // domains through a synchronizer of its own.
  logic own_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      addr <= '0;
      write_phase <= 1'b0;
      fault_run <= 1'b0;
      flush_count <= '0;
      slice_start <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      slice_start <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_IDLE;
            fault_run <= fault_mode;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        WAIT_IDLE: begin
          if (engine_idle && stream_closed) begin
            state <= RUN;
            element <= '0;
            addr <= '0;
            write_phase <= 1'b0;
            slice_start <= '1;
          end
        end
        RUN: begin
          if (!last_op) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_addr) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element == 3'd5) begin
              state <= FLUSH;
              flush_count <= '0;
            end else begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2)
            state <= WAIT_SLICES;
        end
        WAIT_SLICES: begin
          if (&slice_done) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= own_fail || |slice_fail;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  assign quiesce = state == WAIT_IDLE || state == RUN || state == FLUSH || state == WAIT_SLICES;

  // macro access
  assign sp_enable = state == RUN || state == FLUSH;
  assign sp_ce = read_op || write_op;
  assign sp_we = write_op;
  assign sp_addr = addr;
  assign sp_wdata = {256{write_value}};

  assign rf_enable = state == RUN || state == FLUSH;
  assign rf_ren = read_op && rf_active;
  assign rf_raddr = addr[5:0];
  assign rf_wen = write_op && rf_active;
  assign rf_waddr = addr[5:0];
  assign rf_wdata = {64{write_value}};

  // compare read data
  // Read data is valid in the cycle after the read. Each 64-bit group is
  // compared in that cycle and the results are combined one cycle later.
  logic        check_sp;
  logic        check_rf;
  logic        expect_value;
  logic        expect_sp0;
  logic [11:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_sp <= 1'b0;
      check_rf <= 1'b0;
      expect_value <= 1'b0;
      expect_sp0 <= 1'b0;
    end else begin
      check_sp <= read_op;
      check_rf <= read_op && rf_active;
      expect_value <= read_value;
      // invert one expected word of staging SRAM 0 for the fault run
      expect_sp0 <= read_value ^ (fault_run && element == 3'd1 && addr == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        mismatch[g] <= check_sp && (sp0_rdata[64*g +: 64] != {64{expect_sp0}});
        mismatch[4+g] <= check_sp && (sp1_rdata[64*g +: 64] != {64{expect_value}});
        mismatch[8+g] <= check_rf && (rf_rdata[64*g +: 64] != {64{expect_value}});
      end
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_fail <= 1'b0;
    end else if (state == IDLE && start) begin
      own_fail <= 1'b0;
    end else if (|mismatch) begin
      own_fail <= 1'b1;
    end
  end

endmodule
