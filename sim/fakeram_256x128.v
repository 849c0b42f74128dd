// Simulation model of fakeram_256x128
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] memory [0:255];

  // Overwrite the addressed word, where the kit's model ORs into it
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read the old word, and nothing valid without chip enable
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
