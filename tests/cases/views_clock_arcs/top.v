// A top whose own registers come before the partition's: the partition's
// pin is its earliest sink and the partition's registers its latest
module case_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire t0, t1, t2, t3, inside, first, second;
  BUFx2_ASAP7_75t_R u_buf0 (.A(clk), .Y(t0));
  BUFx2_ASAP7_75t_R u_buf1 (.A(t0), .Y(t1));
  BUFx2_ASAP7_75t_R u_buf2 (.A(t1), .Y(t2));
  BUFx2_ASAP7_75t_R u_buf3 (.A(t2), .Y(t3));
  case_partition u_part (.clk(t0), .d(d), .q(inside));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(t2), .D(inside), .QN(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(t3), .D(first), .QN(second));
  BUFx2_ASAP7_75t_R u_out (.A(second), .Y(q));
endmodule
