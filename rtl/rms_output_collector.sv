// Output collector
module rms_output_collector
  import rms_pkg::*;
(
  input  wire                               clk,
  input  wire                               rst_n,
  input  wire                               scan_en,

  // tiles
  input  wire [TILES-1:0]                   quad_valid,
  input  wire [TILES-1:0][QUAD_BITS-1:0]    quad_data,

  // batch tags from the sequencer
  input  wire                               tag_push,
  input  wire                               tag_first,
  input  wire                               tag_row_end,
  input  wire                               tag_last,

  // output stream
  output logic [QUAD_BITS-1:0]              m_axis_tdata,
  output logic                              m_axis_tvalid,
  output logic                              m_axis_tuser,
  output logic                              m_axis_tlast,
  input  wire                               m_axis_tready,

  // sequencer
  output logic                              output_stall,
  output logic                              frame_captured,
  output wire                               frame_end
);

  localparam int PAIRS = TILES / 2;
  localparam int ENTRY_BITS = QUAD_BITS + 2;

  // pair capture
  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0]                 pair_odd;
  logic [PAIRS-1:0][QUAD_BITS-1:0]  pair_data;

  // merged quad
  logic                   capture_valid;
  logic [QUAD_BITS-1:0]   capture_data;
  logic                   first_tile;
  logic                   last_tile;

  // batch tags
  logic [2:0]             tag_head;
  logic                   tag_empty;
  logic [3:0]             tag_fill;

  // quad FIFO
  logic [ENTRY_BITS-1:0]  head;
  logic                   fifo_empty;
  logic [4:0]             fifo_fill;
  logic                   pop;

  // Capture the quads of each pair of tiles next to the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= quad_valid[2*p] || quad_valid[2*p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_odd[p] <= quad_valid[2*p + 1];
      pair_data[p] <= (quad_data[2*p] & {QUAD_BITS{quad_valid[2*p]}})
                    | (quad_data[2*p + 1] & {QUAD_BITS{quad_valid[2*p + 1]}});
    end
  end

  // Merge the pairs, which never deliver in the same cycle
  always_comb begin
    capture_valid = |pair_valid;
    capture_data = '0;
    for (int p = 0; p < PAIRS; p++) begin
      capture_data = capture_data | (pair_data[p] & {QUAD_BITS{pair_valid[p]}});
    end
    first_tile = pair_valid[0] && !pair_odd[0];
    last_tile = pair_valid[PAIRS-1] && pair_odd[PAIRS-1];
  end

  // Hold the tags of the batches in flight
  rms_flop_fifo #(
    .WIDTH(3),
    .DEPTH(TAG_DEPTH),
    .FILL_BITS(4)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(tag_push),
    .push_data({tag_last, tag_row_end, tag_first}),
    .pop(last_tile),
    .head_data(tag_head),
    .empty(tag_empty),
    .fill(tag_fill)
  );

  // Quad FIFO
  rms_flop_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(OUTPUT_DEPTH),
    .FILL_BITS(5)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(capture_valid),
    .push_data({tag_head[1] && last_tile, tag_head[0] && first_tile, capture_data}),
    .pop(pop),
    .head_data(head),
    .empty(fifo_empty),
    .fill(fifo_fill)
  );

  // The output register must learn in the same cycle whether its beat was taken
  assign pop = !fifo_empty && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= head[QUAD_BITS];
      m_axis_tlast <= head[QUAD_BITS + 1];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[QUAD_BITS-1:0];
    end
  end

  // Stall while the FIFO could not take a whole batch in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_stall <= 1'b0;
      frame_captured <= 1'b0;
    end else begin
      output_stall <= (fifo_fill >= 5'(OUTPUT_STALL));
      frame_captured <= last_tile && tag_head[2];
    end
  end

  // Flag the transfer of the frame's last quad
  // Once frame_captured is high, the last quad of the frame is the only one with TLAST left in the FIFO and the output
  // register, since a quad row of 32 quads or more is longer than both together.
  logic last_transfer;
  logic frame_end_pending;

  assign last_transfer = m_axis_tvalid && m_axis_tready && m_axis_tlast;
  assign frame_end = frame_end_pending && last_transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end_pending <= 1'b0;
    end else begin
      frame_end_pending <= frame_captured || (frame_end_pending && !last_transfer);
    end
  end

endmodule
