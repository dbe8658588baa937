module csm_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low, so the next domain samples a value held
  // for half a cycle past the launching edge.
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(d),
    .Q(q)
  );

endmodule
