// Collar of one profile SRAM: a BIST mux on every input, and in test mode a
// bypass that drives the read data from the selected inputs while the macro
// stays disabled, so the logic on both sides is scan-testable.
module csm_sram_256x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [255:0] bist_wdata,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic select_ce;
  logic select_we;
  logic [7:0] select_addr;
  logic [255:0] select_wdata;
  logic macro_ce;
  logic [255:0] macro_rdata;
  logic [255:0] bypass;

  // BIST mux
  assign select_ce = bist_select ? bist_ce : ce;
  assign select_we = bist_select ? bist_we : we;
  assign select_addr = bist_select ? bist_addr : addr;
  assign select_wdata = bist_select ? bist_wdata : wdata;

  assign macro_ce = select_ce & ~test_mode;

  fakeram7_256x256 u_macro (
    .rd_out(macro_rdata),
    .addr_in(select_addr),
    .we_in(select_we),
    .wd_in(select_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // Scan bypass
  assign bypass = select_wdata ^ {select_addr, select_we, select_ce, 246'd0};
  assign rdata = test_mode ? bypass : macro_rdata;

endmodule
