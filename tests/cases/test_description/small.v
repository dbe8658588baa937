// Two chains through two clocks, for the test description generators and
// the STIL replay. Chain 0 passes an inverter, changes clock through a
// lockup into a falling-edge flop, and leaves through a buffer. Chain 1
// ends on a lockup latch, as a partition chain does.
module scan_case (clk, hclk, test_mode, scan_en, d, scan_in, scan_out, q);
  input clk;
  input hclk;
  input test_mode;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;

  wire f0_qn;
  wire f0_inverted;
  wire f1_qn;
  wire f2_qn;
  wire lockup_q;
  wire g0_qn;
  wire g1_qn;
  wire g2_qn;
  wire h0_qn;
  wire h1_qn;
  wire h2_qn;
  wire h3_qn;
  wire mode_d;

  AND2x2_ASAP7_75t_R u_mode (.A(d), .B(test_mode), .Y(mode_d));

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
  INVx1_ASAP7_75t_R u_inverter (.A(f0_qn), .Y(f0_inverted));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(f0_inverted), .QN(f1_qn));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(f1_qn), .SE(scan_en), .SI(f1_qn), .QN(f2_qn));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(f2_qn), .Q(lockup_q));
  SDFLx1_ASAP7_75t_R g0 (.CLK(hclk), .D(mode_d), .SE(scan_en), .SI(lockup_q), .QN(g0_qn));
  SDFHx1_ASAP7_75t_R g1 (.CLK(hclk), .D(g0_qn), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
  SDFHx1_ASAP7_75t_R g2 (.CLK(hclk), .D(g1_qn), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(g2_qn), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(h0_qn));
  SDFHx1_ASAP7_75t_R h1 (.CLK(clk), .D(h0_qn), .SE(scan_en), .SI(h0_qn), .QN(h1_qn));
  SDFHx1_ASAP7_75t_R h2 (.CLK(clk), .D(h1_qn), .SE(scan_en), .SI(h1_qn), .QN(h2_qn));
  SDFHx1_ASAP7_75t_R h3 (.CLK(clk), .D(h2_qn), .SE(scan_en), .SI(h2_qn), .QN(h3_qn));
  DLLx1_ASAP7_75t_R u_end_lockup (.CLK(clk), .D(h3_qn), .Q(scan_out[1]));

  BUFx2_ASAP7_75t_R u_q (.A(h3_qn), .Y(q));
endmodule
