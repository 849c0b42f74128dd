// Weight path with two spine stages too many, for scripts/weight_latency.py
module rms_top(clk, address, spare);
  input clk;
  input [1:0] address;
  output spare;
  wire [1:0] address_q;
  wire [1:0] read_data;
  wire [1:0] spine_a;
  wire [1:0] spine_b;
  wire [1:0] spine_c;
  wire low;
  TIELOx1_ASAP7_75t_L u_low (.L(low));
  DFFHQNx1_ASAP7_75t_L \address_q[0] (.QN(address_q[0]), .CLK(clk), .D(address[0]));
  DFFHQNx1_ASAP7_75t_L \address_q[1] (.QN(address_q[1]), .CLK(clk), .D(address[1]));
  fakeram_256x128 u_weight (.clk(clk), .ce_in(spare), .we_in(low), .addr_in({6'b0, address_q}),
    .wd_in(128'b0), .rd_out(read_data));
  DFFHQNx1_ASAP7_75t_L \spine_a[0] (.QN(spine_a[0]), .CLK(clk), .D(read_data[0]));
  DFFHQNx1_ASAP7_75t_L \spine_a[1] (.QN(spine_a[1]), .CLK(clk), .D(read_data[1]));
  DFFHQNx1_ASAP7_75t_L \spine_b[0] (.QN(spine_b[0]), .CLK(clk), .D(spine_a[0]));
  DFFHQNx1_ASAP7_75t_L \spine_b[1] (.QN(spine_b[1]), .CLK(clk), .D(spine_a[1]));
  DFFHQNx1_ASAP7_75t_L \spine_c[0] (.QN(spine_c[0]), .CLK(clk), .D(spine_b[0]));
  DFFHQNx1_ASAP7_75t_L \spine_c[1] (.QN(spine_c[1]), .CLK(clk), .D(spine_b[1]));
  INVx1_ASAP7_75t_L u_spare (.Y(spare), .A(low));
  rms_tile u_tile0 (.clk(clk), .wgt_data(spine_c));
endmodule
