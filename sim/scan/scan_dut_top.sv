// csm_top in shift: one tester clock on all three clock ports, resets
// released, functional inputs left open
module scan_dut #(
  parameter int CHAINS = 30
) (
  input  logic clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  csm_top u_top (
    .clk(clock),
    .hclk(clock),
    .tck(clock),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .trst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
