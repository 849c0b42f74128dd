// Stream port rules
module rms_axis_check #(
  parameter int GRACE = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        live,
  input  wire        s_axis_tready,
  input  wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  input  wire [95:0] m_axis_tdata,
  input  wire        m_axis_tuser,
  input  wire        m_axis_tlast,
  output int         errors
);
  timeunit 1ns;
  timeprecision 1ps;

  int          low_edges = 0;
  bit          was_low = 1'b1;
  bit          pending = 1'b0;
  logic [97:0] pending_beat = '0;

  initial errors = 0;

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    // Count the edges that see the core reset
    if (rst_n !== 1'b1) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end

    if (live) begin
      // Keep both streams quiet once the reset has reached the ports
      if (low_edges >= GRACE) begin
        if (s_axis_tready !== 1'b0) begin
          complain($sformatf("s_axis_tready is %b on the %0d-th edge of rst_n low", s_axis_tready, low_edges));
        end
        if (m_axis_tvalid !== 1'b0) begin
          complain($sformatf("m_axis_tvalid is %b on the %0d-th edge of rst_n low", m_axis_tvalid, low_edges));
        end
      end

      // Reject unknown handshakes outside reset
      if (low_edges == 0 && !was_low) begin
        if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
          complain("unknown value on m_axis_tvalid or s_axis_tready");
        end
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata})) begin
          complain("unknown bits in an offered m_axis beat");
        end
      end

      // Hold an offered output beat until it is taken
      if (pending && low_edges == 0 && !was_low) begin
        if (m_axis_tvalid !== 1'b1) begin
          complain("m_axis_tvalid fell before the beat was accepted");
        end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== pending_beat) begin
          complain($sformatf("m_axis beat changed while held: %025h became %025h", pending_beat,
                             {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
        end
      end
    end

    pending = live && low_edges == 0 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    pending_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    was_low = low_edges != 0;
  end

endmodule
