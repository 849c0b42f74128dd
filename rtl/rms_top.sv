// Pocono-RMS top level
module rms_top
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  // input stream
  input  wire [63:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  // output stream
  output wire [95:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tuser,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  // configuration ring
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  // resets
  wire        core_rst_n;
  wire        ring_sync_rst_n;
  logic [SPINE_COPIES-1:0] tile_rst_n;

  // configuration
  wire         cfg_enable;
  wire         cfg_bank;
  wire [12:0]  cfg_width;
  wire [12:0]  cfg_height;
  wire         cfg_parity_inject;
  wire         parity_inject_done;
  wire         ev_parity_error;
  wire         ev_short_line;
  wire         ev_long_line;
  wire         ev_sof_in_frame;
  wire         ev_sof_missing;
  wire         st_frame_busy;
  wire         ws_request;
  wire         ws_write;
  wire [7:0]   ws_address;
  wire [127:0] ws_write_data;
  wire         ws_done;

  // input frame
  wire         in_toggle;
  wire         in_ready;
  wire         in_busy;
  wire         in_bank;
  wire [12:0]  in_width;
  wire [12:0]  in_height;
  wire [11:0]  in_words;
  wire         word_ready;
  wire         word_valid;
  wire [38:0]  word_data;

  // line store
  wire [12:0]  written_row;
  wire [10:0]  written_word;
  wire         head_valid;
  wire [35:0]  head_pixels;
  wire [35:0]  read_pixels;

  // window
  wire         fetch_toggle;
  wire         fetch_idle;
  wire [11:0]  fetch_pass;
  wire [10:0]  fetch_word;
  wire         read_valid;
  wire [2:0]   read_map;
  wire [10:0]  read_word;
  wire         live_take;
  wire         batch_landed;
  wire         frame_bank;
  wire [8:0]   frame_last_batch;
  wire [11:0]  frame_last_pass;
  wire [71:0]  broadcast_win_data;

  // sequencer
  wire         sel_load;
  wire         slice_count;
  wire         tag_push;
  wire         tag_first;
  wire         tag_row_end;
  wire         tag_last;
  wire         weight_read_next;
  wire [7:0]   weight_address_next;
  wire         stall_next;
  wire         broadcast_stall;
  wire         broadcast_slot_start;
  wire         broadcast_batch;
  wire         broadcast_row_phase;
  wire         broadcast_win_valid;
  wire [4:0]   broadcast_win_index;
  wire         broadcast_wgt_param;
  wire [3:0]   broadcast_wgt_index;
  wire         bank_in_use;
  wire         sequencer_busy;
  wire [127:0] weight_data;

  // output collector
  wire         output_stall;
  wire         frame_captured;
  wire         frame_end;

  // spine
  wire [SPINE_COPIES-1:0]                   spine_stall;
  wire [SPINE_COPIES-1:0]                   spine_slot_start;
  wire [SPINE_COPIES-1:0]                   spine_batch;
  wire [SPINE_COPIES-1:0]                   spine_row_phase;
  wire [SPINE_COPIES-1:0]                   spine_win_valid;
  wire [SPINE_COPIES-1:0][4:0]              spine_win_index;
  wire [SPINE_COPIES-1:0][SLICE_BITS-1:0]   spine_win_data;
  wire [SPINE_COPIES-1:0]                   spine_wgt_param;
  wire [SPINE_COPIES-1:0][3:0]              spine_wgt_index;
  wire [SPINE_COPIES-1:0][WEIGHT_BITS-1:0]  spine_wgt_data;

  // tiles
  wire [TILES-1:0][7:0]                     tile_scan;
  wire [TILES-1:0]                          tile_quad_valid;
  wire [TILES-1:0][QUAD_BITS-1:0]           tile_quad_data;

  // Synchronize each reset in its own domain
  rms_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rms_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  // Copy the core reset for each pair of tiles
  always_ff @(posedge clk) begin
    for (int c = 0; c < SPINE_COPIES; c++) begin
      tile_rst_n[c] <= core_rst_n;
    end
  end

  // Configuration path
  rms_config u_config (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_bank(cfg_bank),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_parity_inject(cfg_parity_inject),
    .parity_inject_done(parity_inject_done),
    .ev_parity_error(ev_parity_error),
    .ev_short_line(ev_short_line),
    .ev_long_line(ev_long_line),
    .ev_sof_in_frame(ev_sof_in_frame),
    .ev_sof_missing(ev_sof_missing),
    .ev_frame_end(frame_end),
    .st_bank_in_use(bank_in_use),
    .st_frame_busy(st_frame_busy),
    .ws_request(ws_request),
    .ws_write(ws_write),
    .ws_address(ws_address),
    .ws_write_data(ws_write_data),
    .ws_done(ws_done),
    .ws_read_data(spine_wgt_data[0])
  );

  assign st_frame_busy = in_busy || sequencer_busy || !fetch_idle;

  // Input unpacker
  rms_input_unpacker u_unpacker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata[47:0]),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .cfg_enable(cfg_enable),
    .cfg_bank(cfg_bank),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_parity_inject(cfg_parity_inject),
    .parity_inject_done(parity_inject_done),
    .ev_short_line(ev_short_line),
    .ev_long_line(ev_long_line),
    .ev_sof_in_frame(ev_sof_in_frame),
    .ev_sof_missing(ev_sof_missing),
    .frame_may_start(fetch_idle && (fetch_toggle == in_toggle)),
    .frame_toggle(in_toggle),
    .frame_ready(in_ready),
    .frame_busy(in_busy),
    .frame_bank(in_bank),
    .frame_width(in_width),
    .frame_height(in_height),
    .frame_words(in_words),
    .word_ready(word_ready),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // Line store
  rms_line_store u_line_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_toggle(in_toggle),
    .frame_words(in_words),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .written_row(written_row),
    .written_word(written_word),
    .head_valid(head_valid),
    .head_pixels(head_pixels),
    .fetch_toggle(fetch_toggle),
    .fetch_idle(fetch_idle),
    .fetch_pass(fetch_pass),
    .fetch_word(fetch_word),
    .read_valid(read_valid),
    .read_map(read_map),
    .read_word(read_word),
    .live_take(live_take),
    .read_pixels(read_pixels),
    .ev_parity_error(ev_parity_error)
  );

  // Window assembler
  rms_window u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_toggle(in_toggle),
    .in_ready(in_ready),
    .in_bank(in_bank),
    .in_width(in_width),
    .in_height(in_height),
    .in_words(in_words),
    .written_row(written_row),
    .written_word(written_word),
    .head_valid(head_valid),
    .head_pixels(head_pixels),
    .read_pixels(read_pixels),
    .fetch_toggle(fetch_toggle),
    .fetch_idle(fetch_idle),
    .fetch_pass(fetch_pass),
    .fetch_word(fetch_word),
    .read_valid(read_valid),
    .read_map(read_map),
    .read_word(read_word),
    .live_take(live_take),
    .sel_load(sel_load),
    .slice_count(slice_count),
    .batch_landed(batch_landed),
    .frame_bank(frame_bank),
    .frame_last_batch(frame_last_batch),
    .frame_last_pass(frame_last_pass),
    .win_data(broadcast_win_data)
  );

  // Sequencer
  rms_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_toggle(fetch_toggle),
    .frame_bank(frame_bank),
    .frame_last_batch(frame_last_batch),
    .frame_last_pass(frame_last_pass),
    .batch_landed(batch_landed),
    .sel_load(sel_load),
    .slice_count(slice_count),
    .output_stall(output_stall),
    .frame_captured(frame_captured),
    .tag_push(tag_push),
    .tag_first(tag_first),
    .tag_row_end(tag_row_end),
    .tag_last(tag_last),
    .weight_read_next(weight_read_next),
    .weight_address_next(weight_address_next),
    .stall_next(stall_next),
    .broadcast_stall(broadcast_stall),
    .broadcast_slot_start(broadcast_slot_start),
    .broadcast_batch(broadcast_batch),
    .broadcast_row_phase(broadcast_row_phase),
    .broadcast_win_valid(broadcast_win_valid),
    .broadcast_win_index(broadcast_win_index),
    .broadcast_wgt_param(broadcast_wgt_param),
    .broadcast_wgt_index(broadcast_wgt_index),
    .bank_in_use(bank_in_use),
    .busy(sequencer_busy)
  );

  // Weight store
  rms_weight_store u_weight_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_next(weight_read_next),
    .address_next(weight_address_next),
    .stall_next(stall_next),
    .read_data(weight_data),
    .ws_request(ws_request),
    .ws_write(ws_write),
    .ws_address(ws_address),
    .ws_write_data(ws_write_data),
    .ws_done(ws_done)
  );

  // Broadcast spine
  rms_spine u_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .broadcast_stall(broadcast_stall),
    .broadcast_slot_start(broadcast_slot_start),
    .broadcast_batch(broadcast_batch),
    .broadcast_row_phase(broadcast_row_phase),
    .broadcast_win_valid(broadcast_win_valid),
    .broadcast_win_index(broadcast_win_index),
    .broadcast_win_data(broadcast_win_data),
    .broadcast_wgt_param(broadcast_wgt_param),
    .broadcast_wgt_index(broadcast_wgt_index),
    .weight_data(weight_data),
    .ctl_stall(spine_stall),
    .ctl_slot_start(spine_slot_start),
    .ctl_batch(spine_batch),
    .ctl_row_phase(spine_row_phase),
    .win_valid(spine_win_valid),
    .win_index(spine_win_index),
    .win_data(spine_win_data),
    .wgt_param(spine_wgt_param),
    .wgt_index(spine_wgt_index),
    .wgt_data(spine_wgt_data)
  );

  // Tiles, with scan chains 0 to 7 running through each in turn
  rms_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(tile_scan[0]),
    .ctl_tile_id(3'd0),
    .ctl_stall(spine_stall[0]),
    .ctl_slot_start(spine_slot_start[0]),
    .ctl_batch(spine_batch[0]),
    .ctl_row_phase(spine_row_phase[0]),
    .win_valid(spine_win_valid[0]),
    .win_index(spine_win_index[0]),
    .win_data(spine_win_data[0]),
    .wgt_param(spine_wgt_param[0]),
    .wgt_index(spine_wgt_index[0]),
    .wgt_data(spine_wgt_data[0]),
    .quad_valid(tile_quad_valid[0]),
    .quad_data(tile_quad_data[0])
  );

  rms_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan[0]),
    .scan_out(tile_scan[1]),
    .ctl_tile_id(3'd1),
    .ctl_stall(spine_stall[0]),
    .ctl_slot_start(spine_slot_start[0]),
    .ctl_batch(spine_batch[0]),
    .ctl_row_phase(spine_row_phase[0]),
    .win_valid(spine_win_valid[0]),
    .win_index(spine_win_index[0]),
    .win_data(spine_win_data[0]),
    .wgt_param(spine_wgt_param[0]),
    .wgt_index(spine_wgt_index[0]),
    .wgt_data(spine_wgt_data[0]),
    .quad_valid(tile_quad_valid[1]),
    .quad_data(tile_quad_data[1])
  );

  rms_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan[1]),
    .scan_out(tile_scan[2]),
    .ctl_tile_id(3'd2),
    .ctl_stall(spine_stall[1]),
    .ctl_slot_start(spine_slot_start[1]),
    .ctl_batch(spine_batch[1]),
    .ctl_row_phase(spine_row_phase[1]),
    .win_valid(spine_win_valid[1]),
    .win_index(spine_win_index[1]),
    .win_data(spine_win_data[1]),
    .wgt_param(spine_wgt_param[1]),
    .wgt_index(spine_wgt_index[1]),
    .wgt_data(spine_wgt_data[1]),
    .quad_valid(tile_quad_valid[2]),
    .quad_data(tile_quad_data[2])
  );

  rms_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan[2]),
    .scan_out(tile_scan[3]),
    .ctl_tile_id(3'd3),
    .ctl_stall(spine_stall[1]),
    .ctl_slot_start(spine_slot_start[1]),
    .ctl_batch(spine_batch[1]),
    .ctl_row_phase(spine_row_phase[1]),
    .win_valid(spine_win_valid[1]),
    .win_index(spine_win_index[1]),
    .win_data(spine_win_data[1]),
    .wgt_param(spine_wgt_param[1]),
    .wgt_index(spine_wgt_index[1]),
    .wgt_data(spine_wgt_data[1]),
    .quad_valid(tile_quad_valid[3]),
    .quad_data(tile_quad_data[3])
  );

  rms_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan[3]),
    .scan_out(tile_scan[4]),
    .ctl_tile_id(3'd4),
    .ctl_stall(spine_stall[2]),
    .ctl_slot_start(spine_slot_start[2]),
    .ctl_batch(spine_batch[2]),
    .ctl_row_phase(spine_row_phase[2]),
    .win_valid(spine_win_valid[2]),
    .win_index(spine_win_index[2]),
    .win_data(spine_win_data[2]),
    .wgt_param(spine_wgt_param[2]),
    .wgt_index(spine_wgt_index[2]),
    .wgt_data(spine_wgt_data[2]),
    .quad_valid(tile_quad_valid[4]),
    .quad_data(tile_quad_data[4])
  );

  rms_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan[4]),
    .scan_out(tile_scan[5]),
    .ctl_tile_id(3'd5),
    .ctl_stall(spine_stall[2]),
    .ctl_slot_start(spine_slot_start[2]),
    .ctl_batch(spine_batch[2]),
    .ctl_row_phase(spine_row_phase[2]),
    .win_valid(spine_win_valid[2]),
    .win_index(spine_win_index[2]),
    .win_data(spine_win_data[2]),
    .wgt_param(spine_wgt_param[2]),
    .wgt_index(spine_wgt_index[2]),
    .wgt_data(spine_wgt_data[2]),
    .quad_valid(tile_quad_valid[5]),
    .quad_data(tile_quad_data[5])
  );

  rms_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan[5]),
    .scan_out(tile_scan[6]),
    .ctl_tile_id(3'd6),
    .ctl_stall(spine_stall[3]),
    .ctl_slot_start(spine_slot_start[3]),
    .ctl_batch(spine_batch[3]),
    .ctl_row_phase(spine_row_phase[3]),
    .win_valid(spine_win_valid[3]),
    .win_index(spine_win_index[3]),
    .win_data(spine_win_data[3]),
    .wgt_param(spine_wgt_param[3]),
    .wgt_index(spine_wgt_index[3]),
    .wgt_data(spine_wgt_data[3]),
    .quad_valid(tile_quad_valid[6]),
    .quad_data(tile_quad_data[6])
  );

  rms_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan[6]),
    .scan_out(tile_scan[7]),
    .ctl_tile_id(3'd7),
    .ctl_stall(spine_stall[3]),
    .ctl_slot_start(spine_slot_start[3]),
    .ctl_batch(spine_batch[3]),
    .ctl_row_phase(spine_row_phase[3]),
    .win_valid(spine_win_valid[3]),
    .win_index(spine_win_index[3]),
    .win_data(spine_win_data[3]),
    .wgt_param(spine_wgt_param[3]),
    .wgt_index(spine_wgt_index[3]),
    .wgt_data(spine_wgt_data[3]),
    .quad_valid(tile_quad_valid[7]),
    .quad_data(tile_quad_data[7])
  );

  assign scan_out[7:0] = tile_scan[TILES-1];

  // Chain 8 runs through the ring domain and is stitched after placement
  assign scan_out[8] = 1'b0;

  // Output collector
  rms_output_collector u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .quad_valid(tile_quad_valid),
    .quad_data(tile_quad_data),
    .tag_push(tag_push),
    .tag_first(tag_first),
    .tag_row_end(tag_row_end),
    .tag_last(tag_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .output_stall(output_stall),
    .frame_captured(frame_captured),
    .frame_end(frame_end)
  );

endmodule
