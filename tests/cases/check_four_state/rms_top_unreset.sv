// Top whose output valid comes from a register without reset, for scripts/four_state.sh
module rms_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [63:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,
  output wire [95:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tuser,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      valid_q <= valid_q;
    end
  end

  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = scan_in;

endmodule
