// Flop FIFO
module rms_flop_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter int FILL_BITS  = 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output logic [WIDTH-1:0]     head_data,
  output wire                  empty,
  output wire [FILL_BITS-1:0]  fill
);

  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [FILL_BITS-1:0] fill_count;
  logic [FILL_BITS-1:0] fill_kept;
  logic [FILL_BITS-1:0] fill_popped;
  wire  [WIDTH-1:0]     entry [DEPTH];

  // Prepare both fills, so that a late pop only selects
  assign fill_kept = push ? fill_count + 1'b1 : fill_count;
  assign fill_popped = push ? fill_count : fill_count - 1'b1;

  // Rotate one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      fill_count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill_count <= pop ? fill_popped : fill_kept;
    end
  end

  // Gate each entry's clock with its write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    wire              entry_clk;
    logic [WIDTH-1:0] data;

    rms_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  // Read through AND-OR
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (entry[e] & {WIDTH{read_select[e]}});
    end
  end

  assign empty = (fill_count == '0);
  assign fill = fill_count;

endmodule
