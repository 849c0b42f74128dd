// Weight store
module rms_weight_store (
  input  wire          clk,
  input  wire          rst_n,

  // engine
  input  wire          read_next,
  input  wire [7:0]    address_next,
  input  wire          stall_next,
  output wire [127:0]  read_data,

  // configuration access
  input  wire          ws_request,
  input  wire          ws_write,
  input  wire [7:0]    ws_address,
  input  wire [127:0]  ws_write_data,
  output wire          ws_done
);

  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_address;
  logic       access_cycle;
  logic       access_delay;
  logic       access_done;
  logic       grant;

  // Serve the access in a cycle whose engine read is idle or stalled, one at a time
  assign grant = ws_request && !access_cycle && !access_delay && !access_done && (!read_next || stall_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      access_cycle <= 1'b0;
      access_delay <= 1'b0;
      access_done <= 1'b0;
    end else begin
      macro_ce <= read_next || grant;
      macro_we <= grant && ws_write;
      access_cycle <= grant;
      access_delay <= access_cycle;
      access_done <= access_delay;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= grant ? ws_address : address_next;
  end

  // The read data of an access reaches the first spine copy with the done pulse
  assign ws_done = access_done;

  rms_sram_weight u_sram (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .address(macro_address),
    .write_data(ws_write_data),
    .read_data(read_data)
  );

endmodule
