// Configuration ring node
module rms_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  output wire        access_start,
  output wire        access_write,
  output wire [15:0] access_address,
  output wire [31:0] access_data,
  input  wire        access_done,
  input  wire [2:0]  access_status,
  input  wire [31:0] access_read_data
);

  localparam logic [3:0] OPERATION_WRITE = 4'd1;
  localparam logic [3:0] OPERATION_READ  = 4'd2;
  localparam logic [3:0] RESPONSE_FLAG   = 4'd8;
  localparam logic [2:0] STATUS_BUSY     = 3'd4;

  localparam logic [2:0] NODE_IDLE    = 3'd0;
  localparam logic [2:0] NODE_RECEIVE = 3'd1;
  localparam logic [2:0] NODE_ACCESS  = 3'd2;
  localparam logic [2:0] NODE_READY   = 3'd3;
  localparam logic [2:0] NODE_SEND    = 3'd4;

  logic [2:0]  state;
  logic [2:0]  in_count;
  logic        in_take;
  logic        in_busy;
  logic        in_busy_read;
  logic        request_write;
  logic [47:0] request_fields;
  logic [2:0]  response_status;
  logic [2:0]  send_index;
  logic [7:0]  buffer_data [8];
  logic [2:0]  buffer_write_pointer;
  logic [2:0]  buffer_read_pointer;
  logic [3:0]  buffer_count;
  logic        out_valid;
  logic [7:0]  out_data;

  // Wait for a gap after reset
  // A packet that was passing when the reset ended is dropped whole, so the byte count never starts inside a packet.
  logic in_aligned;
  logic in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_aligned <= !ring_in_valid;
    end else if (!ring_in_valid) begin
      in_aligned <= 1'b1;
    end
  end

  assign in_valid = ring_in_valid && in_aligned;

  // Classify the packet at its header
  logic in_header;
  logic header_node;
  logic header_request;
  logic take_byte;
  logic busy_byte;
  logic busy_read;
  logic forward_valid;

  assign in_header = in_valid && in_count == 3'd0;
  assign header_node = ring_in_data[7:4] == rms_pkg::RING_NODE_ID;
  assign header_request = header_node && (ring_in_data[3:0] == OPERATION_WRITE || ring_in_data[3:0] == OPERATION_READ);
  assign take_byte = in_valid && (in_header ? header_request && state == NODE_IDLE : in_take);
  assign busy_byte = in_valid && (in_header ? header_request && state != NODE_IDLE : in_busy);
  assign busy_read = in_header ? ring_in_data[3:0] == OPERATION_READ : in_busy_read;
  assign forward_valid = in_valid && !take_byte;

  // Turn a request met while busy into its busy response in place
  logic [7:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (busy_byte) begin
      case (in_count)
        3'd0: forward_data = {ring_in_data[7:4], ring_in_data[3:0] | RESPONSE_FLAG};
        3'd3, 3'd4, 3'd5, 3'd6: forward_data = busy_read ? 8'd0 : ring_in_data;
        3'd7: forward_data = {5'd0, STATUS_BUSY};
        default: forward_data = ring_in_data;
      endcase
    end
  end

  // Track the input packet
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_count <= 3'd0;
      in_take <= 1'b0;
      in_busy <= 1'b0;
      in_busy_read <= 1'b0;
    end else if (in_valid) begin
      in_count <= in_count + 3'd1;
      if (in_header) begin
        in_take <= take_byte;
        in_busy <= busy_byte;
        in_busy_read <= busy_read;
      end
    end
  end

  // A forwarded packet is passing once its header has gone on
  logic passing;

  assign passing = in_count != 3'd0 && !in_take;

  // Start the response in a gap of the forwarded traffic
  // The bypass buffer is always empty by then, because the request's own eight bytes drained it
  logic buffer_empty;
  logic send_start;
  logic sending;

  assign buffer_empty = buffer_count == 4'd0;
  assign send_start = state == NODE_READY && !passing;
  assign sending = send_start || state == NODE_SEND;

  // Hand the whole request to the crossing
  assign access_start = take_byte && in_count == 3'd7;
  assign access_write = request_write;
  assign access_address = request_fields[47:32];
  assign access_data = request_fields[31:0];

  // Sequence one access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      send_index <= 3'd0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take_byte) begin
            state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (access_start) begin
            state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (access_done) begin
            state <= NODE_READY;
          end
        end
        NODE_READY: begin
          if (send_start) begin
            state <= NODE_SEND;
            send_index <= 3'd1;
          end
        end
        NODE_SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // Capture the request, then the result of the access
  always_ff @(posedge ring_clk) begin
    if (take_byte && in_count == 3'd0) begin
      request_write <= ring_in_data[3:0] == OPERATION_WRITE;
    end
    if (take_byte && in_count != 3'd0 && in_count != 3'd7) begin
      request_fields <= {request_fields[39:0], ring_in_data};
    end
    if (access_done) begin
      response_status <= access_status;
      if (!request_write) begin
        request_fields[31:0] <= access_read_data;
      end
    end
  end

  // Select the response byte
  logic [7:0] response_byte;

  always_comb begin
    case (send_index)
      3'd0: response_byte = {rms_pkg::RING_NODE_ID, RESPONSE_FLAG | (request_write ? OPERATION_WRITE : OPERATION_READ)};
      3'd1: response_byte = request_fields[47:40];
      3'd2: response_byte = request_fields[39:32];
      3'd3: response_byte = request_fields[31:24];
      3'd4: response_byte = request_fields[23:16];
      3'd5: response_byte = request_fields[15:8];
      3'd6: response_byte = request_fields[7:0];
      default: response_byte = {5'd0, response_status};
    endcase
  end

  // Hold forwarded bytes while a response goes out, and drain them after it
  logic buffer_push;
  logic buffer_pop;

  assign buffer_push = forward_valid && (sending || !buffer_empty);
  assign buffer_pop = !sending && !buffer_empty;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      buffer_write_pointer <= 3'd0;
      buffer_read_pointer <= 3'd0;
      buffer_count <= 4'd0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 3'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 4'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write_pointer] <= forward_data;
    end
  end

  // Drive the output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (sending) begin
      out_valid <= 1'b1;
      out_data <= response_byte;
    end else if (!buffer_empty) begin
      out_valid <= 1'b1;
      out_data <= buffer_data[buffer_read_pointer];
    end else if (forward_valid) begin
      out_valid <= 1'b1;
      out_data <= forward_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
