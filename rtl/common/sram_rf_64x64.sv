// Register file wrapper, fakeregfile_64x64
module sram_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // functional ports
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // memory BIST port
  input  logic        bist_enable,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        read_clk;
  logic        write_clk;

  // select BIST or functional access
  assign macro_ren   = bist_enable ? bist_ren   : ren;
  assign macro_raddr = bist_enable ? bist_raddr : raddr;
  assign macro_wen   = bist_enable ? bist_wen   : wen;
  assign macro_waddr = bist_enable ? bist_waddr : waddr;
  assign macro_wdata = bist_enable ? bist_wdata : wdata;
  assign macro_wmask = bist_enable ? '1         : wmask;

  // stop each port's clock in idle cycles
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (macro_ren),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (macro_wen),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask)
  );

endmodule
