// Partition of the clock_tree.tcl test case
module csm_chain (clk, d, q);
  input clk;
  input d;
  output q;
  wire leaf;
  wire qn;

  BUFx2_ASAP7_75t_R u_leaf (.A(clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(leaf), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
  fakeram7_256x32 u_sram (.clk(leaf));
endmodule
