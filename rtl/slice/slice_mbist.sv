// Memory BIST of the slice macros
module slice_mbist (
  input  logic             clk,
  input  logic             rst_n,

  // control, done and fail registered
  input  logic             start,
  output logic             done,
  output logic             fail,

  // BIST ports of the eight banks
  output logic             bist_enable,
  output logic             bank_ce,
  output logic             bank_we,
  output logic [7:0]       bank_addr,
  output logic [63:0]      bank_wdata,
  input  logic [7:0][63:0] bank_rdata,

  // BIST ports of the two offset register files
  output logic             rf_ren,
  output logic [6:0]       rf_raddr,
  output logic             rf_wen,
  output logic [6:0]       rf_waddr,
  output logic [63:0]      rf_wdata,
  input  logic [1:0][63:0] rf_rdata
);

  // March C- elements: write 0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  logic       running;
  logic       stepping;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic [1:0] tail;

  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       read_value;
  logic       write_value;

  always_comb begin
    element_read  = element != 3'd0;
    element_write = element != 3'd5;
    element_down  = element == 3'd3 || element == 3'd4;
    read_value    = element == 3'd2 || element == 3'd4;
    write_value   = element == 3'd1 || element == 3'd3;
  end

  logic do_read;
  logic do_write;
  logic address_last;
  logic rf_hit;

  assign do_read      = stepping && element_read && !write_phase;
  assign do_write     = stepping && element_write && (write_phase || !element_read);
  assign address_last = element_down ? address == 8'h00 : address == 8'hFF;
  assign rf_hit       = !address[7];

  // compare the word read in the previous cycle
  logic       check_valid;
  logic       check_rf;
  logic       check_value;
  logic       mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (bank_rdata[b] != {64{check_value}}) begin
        mismatch = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (check_rf && rf_rdata[s] != {64{check_value}}) begin
        mismatch = 1'b1;
      end
    end
  end

  logic read_issued;
  logic read_rf;
  logic read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      stepping    <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      bist_enable <= 1'b0;
      bank_ce     <= 1'b0;
      rf_ren      <= 1'b0;
      rf_wen      <= 1'b0;
      read_issued <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      // macro commands for the next cycle
      bank_ce     <= do_read || do_write;
      bank_we     <= do_write;
      bank_addr   <= address;
      bank_wdata  <= {64{write_value}};
      rf_ren      <= do_read && rf_hit;
      rf_raddr    <= address[6:0];
      rf_wen      <= do_write && rf_hit;
      rf_waddr    <= address[6:0];
      rf_wdata    <= {64{write_value}};
      read_issued <= do_read;
      read_rf     <= rf_hit;
      read_expect <= read_value;

      check_valid <= read_issued;
      check_rf    <= read_rf;
      check_value <= read_expect;
      if (check_valid && mismatch) begin
        fail <= 1'b1;
      end

      // walk the elements
      if (stepping) begin
        if (element_read && element_write && !write_phase) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          if (address_last) begin
            if (element == 3'd5) begin
              stepping <= 1'b0;
              tail     <= 2'd3;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end else begin
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
        end
      end

      // let the last compare finish
      if (running && !stepping) begin
        tail <= tail - 2'd1;
        if (tail == 2'd0) begin
          running     <= 1'b0;
          bist_enable <= 1'b0;
          done        <= 1'b1;
        end
      end

      if (start) begin
        running     <= 1'b1;
        stepping    <= 1'b1;
        bist_enable <= 1'b1;
        done        <= 1'b0;
        fail        <= 1'b0;
        element     <= 3'd0;
        address     <= 8'h00;
        write_phase <= 1'b0;
      end
    end
  end

endmodule
