// csm_chain alone in shift, for a partition's own netlist
module scan_dut #(
  parameter int CHAINS = 6
) (
  input  logic clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  csm_chain u_chain (
    .clk(clock),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
