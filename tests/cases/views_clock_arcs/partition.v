// A partition whose registers sit five and six buffers down its tree, with
// a lockup latch on the first buffer that the models leave out
module case_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0, n1, n2, n3, n4, n5, held, first, second;
  BUFx2_ASAP7_75t_R u_buf0 (.A(clk), .Y(n0));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf5 (.A(n4), .Y(n5));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(n0), .D(d), .Q(held));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(n4), .D(held), .QN(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(n5), .D(first), .QN(second));
  BUFx2_ASAP7_75t_R u_out (.A(second), .Y(q));
endmodule
