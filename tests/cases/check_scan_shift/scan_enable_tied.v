// Two scan chains, the second with one flop whose scan enable is tied low
module scan_pair(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [3:0] stage;
  SDFHx1_ASAP7_75t_L first_0 (.QN(stage[0]), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L second_0 (.QN(stage[1]), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage[0]));
  INVx1_ASAP7_75t_L out_0 (.Y(scan_out[0]), .A(stage[1]));
  SDFHx1_ASAP7_75t_L first_1 (.QN(stage[2]), .CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_L second_1 (.QN(stage[3]), .CLK(clk), .D(1'b0), .SE(1'b0), .SI(stage[2]));
  BUFx2_ASAP7_75t_L out_1 (.Y(scan_out[1]), .A(stage[3]));
endmodule
