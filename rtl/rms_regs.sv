// Configuration registers
module rms_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         access_start,
  input  wire         access_write,
  input  wire [15:0]  access_address,
  input  wire [31:0]  access_data,
  output wire         access_done,
  output wire [2:0]   access_status,
  output wire [31:0]  access_read_data,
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

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL         = 16'h0004;
  localparam logic [15:0] ADDRESS_WIDTH        = 16'h0008;
  localparam logic [15:0] ADDRESS_HEIGHT       = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0010;
  localparam logic [15:0] ADDRESS_PARITY_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_WADDR        = 16'h0018;
  localparam logic [15:0] ADDRESS_WDATA0       = 16'h0020;
  localparam logic [15:0] ADDRESS_WDATA1       = 16'h0024;
  localparam logic [15:0] ADDRESS_WDATA2       = 16'h0028;
  localparam logic [15:0] ADDRESS_WDATA3       = 16'h002C;
  localparam logic [15:0] ADDRESS_WCMD         = 16'h0030;

  localparam logic [31:0] COMMAND_WRITE = 32'd1;
  localparam logic [31:0] COMMAND_READ  = 32'd2;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd3;

  localparam logic [12:0] WIDTH_RESET  = 13'd1920;
  localparam logic [12:0] HEIGHT_RESET = 13'd1080;

  logic         enable;
  logic         bank;
  logic         parity_inject;
  logic [12:0]  width;
  logic [12:0]  height;
  logic [5:0]   sticky;
  logic         frame_done;
  logic [15:0]  parity_count;
  logic [7:0]   weight_address;
  logic [127:0] weight_data;
  logic         weight_request;
  logic         weight_write;
  logic         done;
  logic [2:0]   status;
  logic [31:0]  read_data;

  // Decode the address
  logic select_id;
  logic select_ctrl;
  logic select_width;
  logic select_height;
  logic select_status;
  logic select_parity_count;
  logic select_waddr;
  logic [3:0] select_wdata;
  logic select_wcmd;
  logic address_known;

  assign select_id = access_address == ADDRESS_ID;
  assign select_ctrl = access_address == ADDRESS_CTRL;
  assign select_width = access_address == ADDRESS_WIDTH;
  assign select_height = access_address == ADDRESS_HEIGHT;
  assign select_status = access_address == ADDRESS_STATUS;
  assign select_parity_count = access_address == ADDRESS_PARITY_COUNT;
  assign select_waddr = access_address == ADDRESS_WADDR;
  assign select_wdata[0] = access_address == ADDRESS_WDATA0;
  assign select_wdata[1] = access_address == ADDRESS_WDATA1;
  assign select_wdata[2] = access_address == ADDRESS_WDATA2;
  assign select_wdata[3] = access_address == ADDRESS_WDATA3;
  assign select_wcmd = access_address == ADDRESS_WCMD;
  assign address_known = select_id || select_ctrl || select_width || select_height || select_status
                       || select_parity_count || select_waddr || (|select_wdata) || select_wcmd;

  // Qualify the writes
  logic write_access;
  logic write_ctrl;
  logic write_width;
  logic write_height;
  logic write_status;
  logic write_waddr;
  logic [3:0] write_wdata;
  logic command_write;
  logic command_read;

  assign write_access = access_start && access_write;
  assign write_ctrl = write_access && select_ctrl;
  assign write_width = write_access && select_width;
  assign write_height = write_access && select_height;
  assign write_status = write_access && select_status;
  assign write_waddr = write_access && select_waddr;
  assign write_wdata = {4{write_access}} & select_wdata;
  assign command_write = write_access && select_wcmd && access_data == COMMAND_WRITE;
  assign command_read = write_access && select_wcmd && access_data == COMMAND_READ;

  // Refuse a weight write into the bank that the engine uses
  logic write_refused;
  logic weight_start;
  logic weight_finish;

  assign write_refused = command_write && enable && weight_address[7] == st_bank_in_use;
  assign weight_start = (command_write && !write_refused) || command_read;
  assign weight_finish = weight_request && ws_done;

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bank <= 1'b0;
      parity_inject <= 1'b0;
    end else if (write_ctrl) begin
      enable <= access_data[0];
      bank <= access_data[1];
      parity_inject <= access_data[2];
    end else if (parity_inject_done) begin
      parity_inject <= 1'b0;
    end
  end

  // Frame size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
    end else begin
      if (write_width) begin
        width <= access_data[12:0];
      end
      if (write_height) begin
        height <= access_data[12:0];
      end
    end
  end

  // Set sticky bits on events, which win over a clear in the same cycle
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;
  logic count_clear;

  assign sticky_set = {ev_sof_missing, write_refused, ev_sof_in_frame, ev_long_line, ev_short_line, ev_parity_error};
  assign sticky_clear = write_status ? access_data[5:0] : 6'd0;
  assign count_clear = sticky_clear[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Set frame done at each frame's last output transfer, which also wins over a clear
  logic frame_done_clear;

  assign frame_done_clear = write_status && access_data[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= ev_frame_end || (frame_done && !frame_done_clear);
    end
  end

  // Count parity errors up to saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= 16'd0;
    end else if (count_clear) begin
      parity_count <= {15'd0, ev_parity_error};
    end else if (ev_parity_error && parity_count != 16'hFFFF) begin
      parity_count <= parity_count + 16'd1;
    end
  end

  // Weight word address, stepped after each weight write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_address <= 8'd0;
    end else if (write_waddr) begin
      weight_address <= access_data[7:0];
    end else if (weight_finish && weight_write) begin
      weight_address <= weight_address + 8'd1;
    end
  end

  // Weight word data, loaded by a weight read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_data <= 128'd0;
    end else if (weight_finish && !weight_write) begin
      weight_data <= ws_read_data;
    end else begin
      if (write_wdata[0]) begin
        weight_data[31:0] <= access_data;
      end
      if (write_wdata[1]) begin
        weight_data[63:32] <= access_data;
      end
      if (write_wdata[2]) begin
        weight_data[95:64] <= access_data;
      end
      if (write_wdata[3]) begin
        weight_data[127:96] <= access_data;
      end
    end
  end

  // Hold the weight store request until it is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_request <= 1'b0;
      weight_write <= 1'b0;
    end else if (access_start && weight_start) begin
      weight_request <= 1'b1;
      weight_write <= command_write;
    end else if (weight_finish) begin
      weight_request <= 1'b0;
    end
  end

  // Drive each revision bit from a tie cell of its own
  // A fix in the metal layers alone can then change the revision by moving a bit to a spare tie cell.
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    if (rms_pkg::CHIP_REVISION[index]) begin : g_high
      rms_tie_high u_tie (
        .value(revision[index])
      );
    end else begin : g_low
      rms_tie_low u_tie (
        .value(revision[index])
      );
    end
  end

  // Select the read value from one-hot selects
  logic [31:0] read_value;

  assign read_value = ({32{select_id}} & {rms_pkg::CHIP_NAME, revision})
                    | ({32{select_ctrl}} & {29'd0, parity_inject, bank, enable})
                    | ({32{select_width}} & {19'd0, width})
                    | ({32{select_height}} & {19'd0, height})
                    | ({32{select_status}} & {22'd0, st_frame_busy, st_bank_in_use, 1'b0, frame_done, sticky})
                    | ({32{select_parity_count}} & {16'd0, parity_count})
                    | ({32{select_waddr}} & {24'd0, weight_address})
                    | ({32{select_wdata[0]}} & weight_data[31:0])
                    | ({32{select_wdata[1]}} & weight_data[63:32])
                    | ({32{select_wdata[2]}} & weight_data[95:64])
                    | ({32{select_wdata[3]}} & weight_data[127:96]);

  // Answer at once, or when the weight store access is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (access_start && !weight_start) || weight_finish;
    end
  end

  // Keep the response through a core reset
  // The ring side sees the reset up to three ring edges late and can take the response meanwhile.
  always_ff @(posedge clk) begin
    if (rst_n && access_start) begin
      status <= !address_known ? STATUS_UNKNOWN : write_refused ? STATUS_REFUSED : STATUS_DONE;
      read_data <= access_write ? 32'd0 : read_value;
    end
  end

  assign access_done = done;
  assign access_status = status;
  assign access_read_data = read_data;

  assign cfg_enable = enable;
  assign cfg_bank = bank;
  assign cfg_width = width;
  assign cfg_height = height;
  assign cfg_parity_inject = parity_inject;

  assign ws_request = weight_request;
  assign ws_write = weight_write;
  assign ws_address = weight_address;
  assign ws_write_data = weight_data;

endmodule
