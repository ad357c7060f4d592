// AHB registers and crossings testbench
`timescale 1ps / 1ps

module tb_ahb_regs;

  localparam int FABRIC_PERIOD = 2000;
  localparam int CORE_PERIOD = 1176;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;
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

  logic        fabric_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        core_rst_n = 1'b0;
  logic        core_in_reset = 1'b1;
  logic        core_idle = 1'b1;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [31:0] chunks = 32'd0;
  logic [31:0] errors_count = 32'd0;
  logic [31:0] bytes = 32'd0;
  logic        cfg_enable;
  logic [3:0]  cfg_awcache;
  logic [2:0]  cfg_awprot;
  logic        cmd_snapshot;
  logic        cmd_clear;

  ahb_regs dut (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .core_idle     (core_idle),
    .core_bist_done(bist_done),
    .core_bist_fail(bist_fail),
    .core_chunks   (chunks),
    .core_errors   (errors_count),
    .core_bytes    (bytes),
    .cfg_enable    (cfg_enable),
    .cfg_awcache   (cfg_awcache),
    .cfg_awprot    (cfg_awprot),
    .cmd_snapshot  (cmd_snapshot),
    .cmd_clear     (cmd_clear)
  );

  // core side model: counters and command counts
  int snapshots = 0;
  int clears = 0;
  logic [31:0] snap_chunks = '0;

  always @(posedge core_clk) begin
    if (cmd_snapshot) begin
      snapshots++;
      snap_chunks <= chunks;
    end
    if (cmd_clear)
      clears++;
  end

  // Counters in the model are the snapshot registers of the core
  always @(posedge core_clk) begin
    if (cmd_snapshot) begin
      errors_count <= chunks + 32'd7;
      bytes <= chunks * 32'd100;
    end
  end

  // AHB master, one transfer per call with a pipelined data phase
  task automatic ahb_write(input logic [7:0] addr, input logic [2:0] size, input logic [31:0] data);
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= size;
    @(posedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge fabric_clk);
    check(hreadyout && !hresp, "write completes at once with OKAY");
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    @(posedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    #1;
    data = hrdata;
    @(posedge fabric_clk);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    check(data == value, $sformatf("%s: read %h expected %h", what, data, value));
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb_read(8'h0C, data);
      tries++;
    end while (data[bit_index] && tries < 100);
    check(!data[bit_index], {what, ": busy bit falls"});
  endtask

  logic [31:0] data;
  int count_before;

  initial begin
    $display("tb_ahb_regs: resets, and an access in the first cycle after fabric reset");
    repeat (3) @(posedge fabric_clk);
    // release synchronously and start a read in the same cycle
    fabric_rst_n <= 1'b1;
    hsel <= 1'b1;
    haddr <= 8'h00;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    #1;
    check(hrdata == 32'h4443_4502, $sformatf("ID in the first cycle after reset, read %h", hrdata));
    @(posedge fabric_clk);

    $display("tb_ahb_regs: CTRL waits for the core to leave reset");
    ahb_write(8'h04, 3'd2, 32'h0000_05B1);
    repeat (20) @(posedge fabric_clk);
    check(cfg_enable == 1'b0, "no configuration while the core is in reset");
    ahb_read(8'h0C, data);
    check(data[1] && data[6], "CFG_BUSY and CORE_IN_RESET while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_in_reset <= 1'b0;
    wait_status_clear(1, "CTRL after core reset");
    check(cfg_enable && cfg_awcache == 4'hB && cfg_awprot == 3'h5, "core took CTRL");
    expect_read(8'h04, 32'h0000_05B1, "CTRL");

    $display("tb_ahb_regs: byte and halfword writes");
    ahb_write(8'h05, 3'd0, 32'h0000_0200);
    expect_read(8'h04, 32'h0000_02B1, "byte write to bits 15:8");
    ahb_write(8'h04, 3'd0, 32'hFFFF_FF00);
    expect_read(8'h04, 32'h0000_0200, "byte write to bits 7:0");
    ahb_write(8'h06, 3'd1, 32'hFFFF_0000);
    expect_read(8'h04, 32'h0000_0200, "halfword write to the upper half changes nothing");
    ahb_write(8'h04, 3'd1, 32'h0000_0371);
    expect_read(8'h04, 32'h0000_0371, "halfword write to the lower half");
    wait_status_clear(1, "CTRL");
    check(cfg_enable && cfg_awcache == 4'h7 && cfg_awprot == 3'h3, "core took the last value");

    $display("tb_ahb_regs: unmapped addresses");
    expect_read(8'h1C, 32'h0, "unmapped read");
    ahb_write(8'h40, 3'd2, 32'hFFFF_FFFF);
    expect_read(8'h04, 32'h0000_0371, "unmapped write ignored");
    expect_read(8'h08, 32'h0, "CMD reads 0");

    $display("tb_ahb_regs: snapshot and clear");
    chunks = 32'd1234;
    count_before = snapshots;
    ahb_write(8'h08, 3'd2, 32'h1);
    wait_status_clear(2, "SNAPSHOT");
    check(snapshots == count_before + 1, "one snapshot");
    expect_read(8'h10, 32'd1234, "CHUNKS");
    expect_read(8'h14, 32'd1241, "ERRORS");
    expect_read(8'h18, 32'd123400, "BYTES");
    count_before = clears;
    ahb_write(8'h08, 3'd2, 32'h2);
    ahb_write(8'h08, 3'd2, 32'h2);
    wait_status_clear(2, "CLEAR");
    check(clears == count_before + 1, $sformatf("a command written twice while pending runs once (%0d)", clears - count_before));

    $display("tb_ahb_regs: commands written while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_in_reset <= 1'b1;
    repeat (6) @(posedge fabric_clk);
    ahb_read(8'h0C, data);
    check(data[0] && data[6], "CORE_RESET and CORE_IN_RESET set");
    count_before = snapshots;
    chunks = 32'd77;
    ahb_write(8'h08, 3'd2, 32'h1);
    repeat (20) @(posedge fabric_clk);
    check(snapshots == count_before, "no command while the core is in reset");
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_in_reset <= 1'b0;
    wait_status_clear(2, "command after reset");
    check(snapshots == count_before + 1, "command carried out after the reset");
    expect_read(8'h10, 32'd77, "CHUNKS after the reset");
    wait_status_clear(1, "CTRL sent again");
    check(cfg_enable && cfg_awcache == 4'h7 && cfg_awprot == 3'h3, "CTRL sent again after the core reset");

    $display("tb_ahb_regs: CORE_RESET is write-one-to-clear");
    ahb_write(8'h0C, 3'd2, 32'h0);
    ahb_read(8'h0C, data);
    check(data[0], "writing 0 keeps CORE_RESET");
    ahb_write(8'h0C, 3'd2, 32'h1);
    ahb_read(8'h0C, data);
    check(!data[0], "writing 1 clears CORE_RESET");

    $display("tb_ahb_regs: status bits");
    bist_done = 1'b1;
    bist_fail = 1'b1;
    core_idle = 1'b0;
    repeat (4) @(posedge fabric_clk);
    ahb_read(8'h0C, data);
    check(data[4] && data[5] && !data[3], "BIST_DONE, BIST_FAIL and IDLE follow the core");

    $display("tb_ahb_regs: fabric reset alone");
    count_before = snapshots;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (3) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    hsel <= 1'b1;
    haddr <= 8'h04;
    htrans <= 2'b10;
    @(posedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    #1;
    check(hrdata == 32'h0, "CTRL back to its reset value, read in the first cycle");
    @(posedge fabric_clk);
    repeat (20) @(posedge fabric_clk);
    check(cfg_enable && cfg_awcache == 4'h7, "core keeps its configuration");
    check(snapshots == count_before, "a fabric reset creates no command");
    expect_read(8'h10, 32'd0, "CHUNKS back to 0");
    ahb_read(8'h0C, data);
    check(data[2:0] == 3'b000, "no pending flag after the fabric reset");

    $display("tb_ahb_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("tb_ahb_regs: PASS");
    else
      $display("tb_ahb_regs: FAIL");
    $finish;
  end

endmodule
