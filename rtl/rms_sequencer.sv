// Slot sequencer
module rms_sequencer
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,

  // window
  input  wire         frame_toggle,
  input  wire         frame_bank,
  input  wire [8:0]   frame_last_batch,
  input  wire [11:0]  frame_last_pass,
  input  wire         batch_landed,
  output wire         sel_load,
  output wire         slice_count,

  // output collector
  input  wire         output_stall,
  input  wire         frame_captured,
  output wire         tag_push,
  output wire         tag_first,
  output wire         tag_row_end,
  output wire         tag_last,

  // weight store
  output logic        weight_read_next,
  output logic [7:0]  weight_address_next,
  output wire         stall_next,

  // broadcast stage
  output logic        broadcast_stall,
  output logic        broadcast_slot_start,
  output logic        broadcast_batch,
  output logic        broadcast_row_phase,
  output logic        broadcast_win_valid,
  output logic [4:0]  broadcast_win_index,
  output logic        broadcast_wgt_param,
  output logic [3:0]  broadcast_wgt_index,

  // status
  output logic        bank_in_use,
  output wire         busy
);

  typedef enum logic [1:0] {
    IDLE,
    PARAM,
    SLOT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        hold;
  logic        hold_next;
  logic        window_wait;
  logic        seq_toggle;
  logic [5:0]  cycle;
  logic [5:0]  cycle_next;
  logic [3:0]  param_index;
  logic [3:0]  param_index_next;
  logic        bank_next;
  logic        slot_batch;
  logic        slot_first;
  logic        slot_row_end;
  logic        slot_last;
  logic        draining;
  logic        captured;
  logic [8:0]  batch;
  logic [11:0] pass;
  logic [8:0]  next_batch;
  logic [11:0] next_pass;
  logic        advance;
  logic        slot_end;
  logic        in_slice;

  assign advance = !hold;
  assign slot_end = (state == SLOT) && (cycle == 6'(SLOT_CYCLES - 1));
  assign in_slice = (state == SLOT) && slot_batch
                 && (cycle >= 6'(SLICE_FIRST)) && (cycle <= 6'(SLICE_LAST));

  // Next batch of the frame
  always_comb begin
    if (batch == frame_last_batch) begin
      next_batch = 9'd0;
      next_pass = pass + 12'd1;
    end else begin
      next_batch = batch + 9'd1;
      next_pass = pass;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    cycle_next = cycle;
    param_index_next = param_index;
    bank_next = bank_in_use;
    if (advance) begin
      case (state)
        IDLE: begin
          if (frame_toggle != seq_toggle && batch_landed) begin
            state_next = PARAM;
            param_index_next = 4'd0;
            bank_next = frame_bank;
          end
        end
        PARAM: begin
          if (param_index == 4'(PARAM_WORDS - 1)) begin
            state_next = SLOT;
            cycle_next = 6'd0;
          end else begin
            param_index_next = param_index + 4'd1;
          end
        end
        default: begin
          if (slot_end) begin
            cycle_next = 6'd0;
            if ((slot_last || draining) && (captured || frame_captured)) begin
              state_next = IDLE;
            end
          end else begin
            cycle_next = cycle + 6'd1;
          end
        end
      endcase
    end
  end

  // Read the weight word of each counted cycle, and the parameters before the first slot
  always_comb begin
    weight_read_next = (state_next == PARAM)
                    || (state_next == SLOT && cycle_next < 6'(MAC_CYCLES));
    if (state_next == PARAM) begin
      weight_address_next = {bank_next, 7'(PARAM_FIRST) + {3'b000, param_index_next}};
    end else begin
      weight_address_next = {bank_next, 1'b0, cycle_next};
    end
  end

  // Stall for the output collector, or for a batch that has not landed by its first slice
  assign window_wait = (state == SLOT) && slot_batch && !batch_landed
                    && ((cycle == 6'(SLICE_FIRST - 1) && !hold) || (cycle == 6'(SLICE_FIRST) && hold));
  assign hold_next = output_stall || window_wait;
  assign stall_next = hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      state <= IDLE;
      seq_toggle <= 1'b0;
      cycle <= 6'd0;
      param_index <= 4'd0;
      bank_in_use <= 1'b0;
      slot_batch <= 1'b0;
      slot_first <= 1'b0;
      slot_row_end <= 1'b0;
      slot_last <= 1'b0;
      draining <= 1'b0;
      captured <= 1'b0;
      batch <= 9'd0;
      pass <= 12'd0;
    end else begin
      hold <= hold_next;
      state <= state_next;
      cycle <= cycle_next;
      param_index <= param_index_next;
      bank_in_use <= bank_next;

      // Note the last quads of the frame, which may arrive during a stall
      if (frame_captured) begin
        captured <= 1'b1;
      end else if (state_next == IDLE) begin
        captured <= 1'b0;
      end

      if (advance) begin
        if (state == IDLE && state_next == PARAM) begin
          seq_toggle <= frame_toggle;
          batch <= 9'd0;
          pass <= 12'd0;
          draining <= 1'b0;
        end
        if (state == PARAM && state_next == SLOT) begin
          slot_batch <= 1'b1;
          slot_first <= 1'b1;
          slot_row_end <= (frame_last_batch == 9'd0);
          slot_last <= 1'b0;
        end
        if (slot_end) begin
          slot_first <= 1'b0;
          if (slot_last || draining) begin
            draining <= 1'b1;
            slot_batch <= 1'b0;
            slot_last <= 1'b0;
          end else begin
            batch <= next_batch;
            pass <= next_pass;
            slot_row_end <= (next_batch == frame_last_batch);
            slot_last <= (next_batch == frame_last_batch) && (next_pass == frame_last_pass);
          end
        end
      end
    end
  end

  // Broadcast strobes of the window
  assign sel_load = advance && (state == SLOT) && slot_batch
                 && (cycle >= 6'(SLICE_FIRST - 1)) && (cycle < 6'(SLICE_LAST));
  assign slice_count = advance && in_slice;

  // Tag each batch for the output collector
  assign tag_push = advance && (state == SLOT) && slot_batch && (cycle == 6'd0);
  assign tag_first = slot_first;
  assign tag_row_end = slot_row_end;
  assign tag_last = slot_last;

  // Broadcast stage, one cycle behind the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_stall <= 1'b0;
      broadcast_slot_start <= 1'b0;
      broadcast_win_valid <= 1'b0;
      broadcast_wgt_param <= 1'b0;
    end else begin
      broadcast_stall <= hold;
      broadcast_slot_start <= (state == SLOT) && (cycle == 6'd0);
      broadcast_win_valid <= in_slice;
      broadcast_wgt_param <= (state == PARAM);
    end
  end

  always_ff @(posedge clk) begin
    broadcast_batch <= slot_batch;
    broadcast_row_phase <= pass[0];
    broadcast_win_index <= 5'(cycle - 6'(SLICE_FIRST));
    broadcast_wgt_index <= param_index;
  end

  assign busy = (state != IDLE);

endmodule
