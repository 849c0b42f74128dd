// Tile weight input and lane operand register, for scripts/weight_latency.py
module rms_tile(clk, wgt_data);
  input clk;
  input [1:0] wgt_data;
  wire [1:0] wgt_data_q;
  wire [1:0] weight_n;
  DFFHQNx1_ASAP7_75t_L \wgt_data_q[0] (.QN(wgt_data_q[0]), .CLK(clk), .D(wgt_data[0]));
  DFFHQNx1_ASAP7_75t_L \wgt_data_q[1] (.QN(wgt_data_q[1]), .CLK(clk), .D(wgt_data[1]));
  INVx1_ASAP7_75t_L \u_invert[0] (.Y(weight_n[0]), .A(wgt_data_q[0]));
  INVx1_ASAP7_75t_L \u_invert[1] (.Y(weight_n[1]), .A(wgt_data_q[1]));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].weight_q[0] (.QN(), .CLK(clk), .D(weight_n[0]));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].weight_q[1] (.QN(), .CLK(clk), .D(weight_n[1]));
endmodule
