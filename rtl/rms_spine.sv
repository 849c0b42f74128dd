// Broadcast spine
module rms_spine
  import rms_pkg::*;
(
  input  wire                                clk,
  input  wire                                rst_n,

  // broadcast stage
  input  wire                                broadcast_stall,
  input  wire                                broadcast_slot_start,
  input  wire                                broadcast_batch,
  input  wire                                broadcast_row_phase,
  input  wire                                broadcast_win_valid,
  input  wire [4:0]                          broadcast_win_index,
  input  wire [SLICE_BITS-1:0]               broadcast_win_data,
  input  wire                                broadcast_wgt_param,
  input  wire [3:0]                          broadcast_wgt_index,
  input  wire [WEIGHT_BITS-1:0]              weight_data,

  // one copy for each pair of tiles
  output logic [SPINE_COPIES-1:0]                   ctl_stall,
  output logic [SPINE_COPIES-1:0]                   ctl_slot_start,
  output logic [SPINE_COPIES-1:0]                   ctl_batch,
  output logic [SPINE_COPIES-1:0]                   ctl_row_phase,
  output logic [SPINE_COPIES-1:0]                   win_valid,
  output logic [SPINE_COPIES-1:0][4:0]              win_index,
  output logic [SPINE_COPIES-1:0][SLICE_BITS-1:0]   win_data,
  output logic [SPINE_COPIES-1:0]                   wgt_param,
  output logic [SPINE_COPIES-1:0][3:0]              wgt_index,
  output logic [SPINE_COPIES-1:0][WEIGHT_BITS-1:0]  wgt_data
);

  // Register every copy, so that no driver carries more than two tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_stall <= '0;
      ctl_slot_start <= '0;
      win_valid <= '0;
      wgt_param <= '0;
    end else begin
      for (int c = 0; c < SPINE_COPIES; c++) begin
        ctl_stall[c] <= broadcast_stall;
        ctl_slot_start[c] <= broadcast_slot_start;
        win_valid[c] <= broadcast_win_valid;
        wgt_param[c] <= broadcast_wgt_param;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SPINE_COPIES; c++) begin
      ctl_batch[c] <= broadcast_batch;
      ctl_row_phase[c] <= broadcast_row_phase;
      win_index[c] <= broadcast_win_index;
      win_data[c] <= broadcast_win_data;
      wgt_index[c] <= broadcast_wgt_index;
      wgt_data[c] <= weight_data;
    end
  end

endmodule
