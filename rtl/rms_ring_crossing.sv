// Ring to core access crossing
module rms_ring_crossing (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_start,
  input  wire        ring_write,
  input  wire [15:0] ring_address,
  input  wire [31:0] ring_data,
  output wire        ring_done,
  output wire [2:0]  ring_status,
  output wire [31:0] ring_read_data,
  input  wire        clk,
  input  wire        rst_n,
  output wire        core_start,
  output wire        core_write,
  output wire [15:0] core_address,
  output wire [31:0] core_data,
  input  wire        core_done,
  input  wire [2:0]  core_status,
  input  wire [31:0] core_read_data
);

  localparam logic [2:0] STATUS_RESET = 3'd1;

  logic ring_pending;
  logic ring_request;
  logic ring_acknowledge;
  logic core_running;
  logic core_in_reset;
  logic core_request;
  logic core_request_seen_low;
  logic core_busy;
  logic core_acknowledge;
  logic core_start_pulse;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  // Synchronize the acknowledge and the core reset state into the ring domain
  rms_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d(core_acknowledge),
    .q(ring_acknowledge)
  );

  rms_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .d(rst_n),
    .q(core_running)
  );

  assign core_in_reset = !core_running;

  // Raise the request once the previous handshake has returned to idle
  logic ring_issue;

  assign ring_issue = ring_pending && !ring_request && !ring_acknowledge && !core_in_reset;

  // End the access on the acknowledge, or at once while the core is in reset
  // The core status and read data are held from core_done to the next core_start, which waits for this request to fall
  assign ring_done = ring_pending && (core_in_reset || (ring_request && ring_acknowledge));
  assign ring_status = core_in_reset ? STATUS_RESET : core_status;
  assign ring_read_data = core_in_reset ? 32'd0 : core_read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_pending <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      if (ring_start) begin
        ring_pending <= 1'b1;
      end else if (ring_done) begin
        ring_pending <= 1'b0;
      end
      if (ring_issue) begin
        ring_request <= 1'b1;
      end else if (ring_done) begin
        ring_request <= 1'b0;
      end
    end
  end

  // Synchronize the request into the core domain
  rms_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(core_request)
  );

  // Take a request only after it was seen low, so that a request left standing by a core reset is never performed late
  logic core_take;

  assign core_take = core_request && core_request_seen_low && !core_busy && !core_acknowledge;

  // Acknowledge unless the ring side dropped the request meanwhile, which only its reset does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_request_seen_low <= 1'b0;
      core_busy <= 1'b0;
      core_acknowledge <= 1'b0;
      core_start_pulse <= 1'b0;
    end else begin
      core_start_pulse <= core_take;
      if (!core_request) begin
        core_request_seen_low <= 1'b1;
      end else if (core_take) begin
        core_request_seen_low <= 1'b0;
      end
      if (core_take) begin
        core_busy <= 1'b1;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end
      if (!core_request) begin
        core_acknowledge <= 1'b0;
      end else if (core_done && !core_request_seen_low) begin
        core_acknowledge <= 1'b1;
      end
    end
  end

  // Capture the held request fields
  always_ff @(posedge clk) begin
    if (core_take) begin
      held_write <= ring_write;
      held_address <= ring_address;
      held_data <= ring_data;
    end
  end

  assign core_start = core_start_pulse;
  assign core_write = held_write;
  assign core_address = held_address;
  assign core_data = held_data;

endmodule
