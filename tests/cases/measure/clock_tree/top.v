// Top of the clock_tree.tcl test case: a trunk of delay cells puts the
// partitions far behind the top's own flop, over both clock limits
module csm_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire trunk1;
  wire trunk2;
  wire trunk3;
  wire trunk4;
  wire trunk5;
  wire trunk6;
  wire trunk7;
  wire link1;
  wire link2;
  wire link3;
  wire link4;

  HB4xp67_ASAP7_75t_R u_trunk1 (.A(clk), .Y(trunk1));
  HB4xp67_ASAP7_75t_R u_trunk2 (.A(trunk1), .Y(trunk2));
  HB4xp67_ASAP7_75t_R u_trunk3 (.A(trunk2), .Y(trunk3));
  HB4xp67_ASAP7_75t_R u_trunk4 (.A(trunk3), .Y(trunk4));
  HB4xp67_ASAP7_75t_R u_trunk5 (.A(trunk4), .Y(trunk5));
  HB4xp67_ASAP7_75t_R u_trunk6 (.A(trunk5), .Y(trunk6));
  HB4xp67_ASAP7_75t_R u_trunk7 (.A(trunk6), .Y(trunk7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(link1));
  csm_chain u_chain0 (.clk(trunk7), .d(link1), .q(link2));
  csm_chain u_chain1 (.clk(trunk7), .d(link2), .q(link3));
  csm_chain u_chain2 (.clk(trunk7), .d(link3), .q(link4));
  csm_chain u_chain3 (.clk(trunk7), .d(link4), .q(q));
endmodule
