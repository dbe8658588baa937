// The state machine case with STOP and RUN in each other's flop, an order
// that Yosys's fsm pass does not give: the capture must find it
module state_case (clk, rst_n, test_mode, scan_en, go, scan_in, scan_out, busy);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input go;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output busy;

  wire idle_qn;
  wire stop_qn;
  wire run_qn;
  wire busy_qn;
  wire idle;
  wire stop;
  wire run;
  wire go_n;
  wire reset;
  wire idle_stay;
  wire idle_d;
  wire run_next;
  wire run_d;
  wire stop_d;

  INVx1_ASAP7_75t_R u_go (.A(go), .Y(go_n));
  INVx1_ASAP7_75t_R u_reset (.A(rst_n), .Y(reset));
  INVx1_ASAP7_75t_R u_idle (.A(idle_qn), .Y(idle));
  INVx1_ASAP7_75t_R u_stop (.A(stop_qn), .Y(stop));
  INVx1_ASAP7_75t_R u_run (.A(run_qn), .Y(run));
  AND2x2_ASAP7_75t_R u_idle_stay (.A(idle), .B(go_n), .Y(idle_stay));
  OR3x1_ASAP7_75t_R u_idle_d (.A(reset), .B(stop), .C(idle_stay), .Y(idle_d));
  AO22x1_ASAP7_75t_R u_run_next (.A1(idle), .A2(go), .B1(run), .B2(go_n), .Y(run_next));
  AND2x2_ASAP7_75t_R u_run_d (.A(run_next), .B(rst_n), .Y(run_d));
  AND3x1_ASAP7_75t_R u_stop_d (.A(run), .B(go), .C(rst_n), .Y(stop_d));

  SDFHx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk), .D(idle_d), .SE(scan_en), .SI(scan_in[0]), .QN(idle_qn));
  SDFHx1_ASAP7_75t_R \state[2]$_DFF_P_  (.CLK(clk), .D(stop_d), .SE(scan_en), .SI(idle_qn), .QN(stop_qn));
  SDFHx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(clk), .D(run_d), .SE(scan_en), .SI(stop_qn), .QN(run_qn));
  SDFHx1_ASAP7_75t_R \busy$_DFF_P_  (.CLK(clk), .D(run), .SE(scan_en), .SI(run_qn), .QN(busy_qn));
  INVx1_ASAP7_75t_R u_busy (.A(busy_qn), .Y(busy));
  BUFx2_ASAP7_75t_R u_out (.A(busy_qn), .Y(scan_out[0]));
endmodule
