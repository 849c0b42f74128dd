// Configuration path
module rms_config (
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,
  input  wire         clk,
  input  wire         rst_n,
  output wire         cfg_enable,
  output wire         cfg_bank,
  output wire [12:0]  cfg_width,
  output wire [12:0]  cfg_height,
  output wire         cfg_parity_inject,
  input  wire         parity_inject_done,
  input  wire         ev_parity_error,
  input  wire         ev_short_line,
  input  wire         ev_long_line,
  input  wire         ev_sof_in_frame,
  input  wire         ev_sof_missing,
  input  wire         ev_frame_end,
  input  wire         st_bank_in_use,
  input  wire         st_frame_busy,
  output wire         ws_request,
  output wire         ws_write,
  output wire [7:0]   ws_address,
  output wire [127:0] ws_write_data,
  input  wire         ws_done,
  input  wire [127:0] ws_read_data
);

  wire        ring_access_start;
  wire        ring_access_write;
  wire [15:0] ring_access_address;
  wire [31:0] ring_access_data;
  wire        ring_access_done;
  wire [2:0]  ring_access_status;
  wire [31:0] ring_access_read_data;
  wire        core_access_start;
  wire        core_access_write;
  wire [15:0] core_access_address;
  wire [31:0] core_access_data;
  wire        core_access_done;
  wire [2:0]  core_access_status;
  wire [31:0] core_access_read_data;

  // Ring node
  rms_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_start(ring_access_start),
    .access_write(ring_access_write),
    .access_address(ring_access_address),
    .access_data(ring_access_data),
    .access_done(ring_access_done),
    .access_status(ring_access_status),
    .access_read_data(ring_access_read_data)
  );

  // Clock domain crossing
  rms_ring_crossing u_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_start(ring_access_start),
    .ring_write(ring_access_write),
    .ring_address(ring_access_address),
    .ring_data(ring_access_data),
    .ring_done(ring_access_done),
    .ring_status(ring_access_status),
    .ring_read_data(ring_access_read_data),
    .clk(clk),
    .rst_n(rst_n),
    .core_start(core_access_start),
    .core_write(core_access_write),
    .core_address(core_access_address),
    .core_data(core_access_data),
    .core_done(core_access_done),
    .core_status(core_access_status),
    .core_read_data(core_access_read_data)
  );

  // Core registers
  rms_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .access_start(core_access_start),
    .access_write(core_access_write),
    .access_address(core_access_address),
    .access_data(core_access_data),
    .access_done(core_access_done),
    .access_status(core_access_status),
    .access_read_data(core_access_read_data),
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
    .ev_frame_end(ev_frame_end),
    .st_bank_in_use(st_bank_in_use),
    .st_frame_busy(st_frame_busy),
    .ws_request(ws_request),
    .ws_write(ws_write),
    .ws_address(ws_address),
    .ws_write_data(ws_write_data),
    .ws_done(ws_done),
    .ws_read_data(ws_read_data)
  );

endmodule
