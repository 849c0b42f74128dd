// Four-state reset check
module four_state_bench;
  timeunit 1ns;
  timeprecision 1ps;

  // Reset lengths and the window checked after release
  localparam int RESET_CLK = 85;
  localparam int RESET_RING = 4;
  localparam int CHECK_CLK = 400;

  // Read of STATUS sent after the release, and the ring cycles its response may take
  localparam logic [63:0] READ_STATUS = 64'h5200_1000_0000_0000;
  localparam int RESPONSE_RING = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic released = 1'b0;
  int unknown_core = 0;
  int unknown_ring = 0;
  int core_samples = 0;
  int ring_samples = 0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic [63:0] response = '0;
  int response_bytes = 0;
  int unknown_response = 0;

  wire s_axis_tready;
  wire [95:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  always #0.4705 clk = !clk;
  always #10 ring_clk = !ring_clk;

  // Hold every input at a known idle value
  rms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Sample the core outputs between edges
  always @(negedge clk) begin
    if (released) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        if (unknown_core < 5) begin
          $display("four_state: %t tready %b tvalid %b tuser %b tlast %b", $realtime, s_axis_tready,
            m_axis_tvalid, m_axis_tuser, m_axis_tlast);
        end
        unknown_core++;
      end
    end
  end

  // Sample the ring output between edges
  always @(negedge ring_clk) begin
    if (released) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        $display("four_state: %t ring_out_valid %b", $realtime, ring_out_valid);
        unknown_ring++;
      end else if (ring_out_valid && response_bytes < 8) begin
        response = {response[55:0], ring_out_data};
        response_bytes++;
      end
    end
  end

  // Read STATUS once after the release; the response must be fully known, done, and frame done (bit 6) clear
  task automatic read_status();
    @(posedge ring_clk);
    @(posedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= READ_STATUS[63 - 8 * i -: 8];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
    for (int i = 0; i < RESPONSE_RING && response_bytes < 8; i++) begin
      @(posedge ring_clk);
    end
    $display("four_state: read of STATUS answered %016h after %0d bytes", response, response_bytes);
    if (response_bytes < 8 || $isunknown(response) || response[63:56] != 8'h5A || response[55:40] != 16'h0010 ||
        response[7:0] != 8'd0 || response[14] !== 1'b0) begin
      unknown_response++;
    end
  endtask

  // Reset both domains for their minimum length, then watch
  initial begin
    $timeformat(-9, 3, " ns", 1);
    fork
      repeat (RESET_CLK) @(posedge clk);
      repeat (RESET_RING) @(posedge ring_clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    fork
      repeat (CHECK_CLK) @(posedge clk);
      read_status();
    join
    $display("four_state: %0d core and %0d ring samples after reset, %0d and %0d unknown", core_samples,
      ring_samples, unknown_core, unknown_ring + unknown_response);
    if (unknown_core + unknown_ring + unknown_response == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("four_state: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
