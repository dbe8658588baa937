// RTL of the two-chain case tests/cases/test_description/small.v, for the
// capture self-test. Each register holds what its flop takes at D, and a D
// pin fed from the QN of the flop before it takes the complement.
module scan_case (
  input  logic       clk,
  input  logic       hclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       d,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  output logic       q
);

  // Most of these reach no output but the chains, so they are kept
  (* keep *) logic f0;
  (* keep *) logic f1;
  (* keep *) logic f2;
  (* keep *) logic g0;
  (* keep *) logic g1;
  (* keep *) logic g2;
  logic h0;
  logic h1;
  logic h2;
  logic h3;

  always_ff @(posedge clk) begin
    f0 <= d;
    f1 <= ~f0;
    f2 <= ~f1;
    h0 <= d;
    h1 <= ~h0;
    h2 <= ~h1;
    h3 <= ~h2;
  end

  always_ff @(negedge hclk) begin
    g0 <= d & test_mode;
  end

  always_ff @(posedge hclk) begin
    g1 <= ~g0;
    g2 <= ~g1;
  end

  // Chains are stitched in the netlist only
  assign scan_out = '0;
  assign q = ~h3;

endmodule
