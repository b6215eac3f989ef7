// ======================================================================
// sram_128x64.sv -- 128x64 SRAM with memory test port
// ======================================================================

module sram_128x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  input  logic         test_sel,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [6:0]   test_addr,
  input  logic         test_wbit
);

  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;

  assign macro_ce    = test_sel ? test_ce : ce;
  assign macro_we    = test_sel ? test_we : we;
  assign macro_addr  = test_sel ? test_addr : addr;
  assign macro_wdata = test_sel ? {64{test_wbit}} : wdata;

  // rdata is valid only in the cycle after a read with ce
  (* keep *)
  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
