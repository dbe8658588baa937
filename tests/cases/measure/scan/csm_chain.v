// Partition netlist of the scan shift test case: six chains of two flops
// and an end latch, with an inverter that the table below does not know
// of in chain 2
module csm_chain (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire first_0;
  wire second_0;
  wire first_1;
  wire second_1;
  wire first_2;
  wire second_2;
  wire first_3;
  wire second_3;
  wire first_4;
  wire second_4;
  wire first_5;
  wire second_5;
  wire inverted_2;

  SDFHx1_ASAP7_75t_R u_first_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
  SDFHx1_ASAP7_75t_R u_second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_0), .QN(second_0));
  DLLx1_ASAP7_75t_R u_lockup_0 (.CLK(clk), .D(second_0), .Q(scan_out[0]));

  SDFHx1_ASAP7_75t_R u_first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  SDFHx1_ASAP7_75t_R u_second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_1), .QN(second_1));
  DLLx1_ASAP7_75t_R u_lockup_1 (.CLK(clk), .D(second_1), .Q(scan_out[1]));

  SDFHx1_ASAP7_75t_R u_first_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first_2));
  INVx1_ASAP7_75t_R u_inverter_2 (.A(first_2), .Y(inverted_2));
  SDFHx1_ASAP7_75t_R u_second_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(inverted_2), .QN(second_2));
  DLLx1_ASAP7_75t_R u_lockup_2 (.CLK(clk), .D(second_2), .Q(scan_out[2]));

  SDFHx1_ASAP7_75t_R u_first_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first_3));
  SDFHx1_ASAP7_75t_R u_second_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_3), .QN(second_3));
  DLLx1_ASAP7_75t_R u_lockup_3 (.CLK(clk), .D(second_3), .Q(scan_out[3]));

  SDFHx1_ASAP7_75t_R u_first_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first_4));
  SDFHx1_ASAP7_75t_R u_second_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_4), .QN(second_4));
  DLLx1_ASAP7_75t_R u_lockup_4 (.CLK(clk), .D(second_4), .Q(scan_out[4]));

  SDFHx1_ASAP7_75t_R u_first_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first_5));
  SDFHx1_ASAP7_75t_R u_second_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_5), .QN(second_5));
  DLLx1_ASAP7_75t_R u_lockup_5 (.CLK(clk), .D(second_5), .Q(scan_out[5]));
endmodule
