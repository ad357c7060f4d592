// Single-port SRAM wrapper, fakeram_256x64
module sram_sp_256x64 (
  input  logic         clk,
  input  logic         scan_en,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  // memory BIST port
  input  logic         bist_enable,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic         macro_clk;

  // select BIST or functional access
  assign macro_ce    = bist_enable ? bist_ce    : ce;
  assign macro_we    = bist_enable ? bist_we    : we;
  assign macro_addr  = bist_enable ? bist_addr  : addr;
  assign macro_wdata = bist_enable ? bist_wdata : wdata;

  // stop the macro clock in idle cycles
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (macro_ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (rdata)
  );

endmodule
