// Line store
module rms_line_store
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // input frame
  input  wire         frame_toggle,
  input  wire [11:0]  frame_words,
  input  wire [2:0]   frame_slots,

  // words from the unpacker
  input  wire         word_valid,
  input  wire [38:0]  word_data,
  input  wire [13:0]  word_address,
  output wire         word_ready,

  // written position and staging head
  output logic [12:0] written_row,
  output logic [10:0] written_word,
  output wire         head_valid,
  output wire [35:0]  head_pixels,

  // fetch position
  input  wire         fetch_toggle,
  input  wire         fetch_idle,
  input  wire [11:0]  fetch_pass,
  input  wire [10:0]  fetch_word,

  // reads
  input  wire         read_valid,
  input  wire [13:0]  read_address,
  output logic [35:0] read_pixels,
  output logic        ev_parity_error
);

  localparam int STAGE_BITS = 53;

  // staging buffer
  logic [STAGE_BITS-1:0] head;
  logic                  stage_empty;
  logic [3:0]            stage_fill;
  logic [2:0]            head_macro;
  logic [10:0]           head_address;
  logic [38:0]           head_data;

  // write side
  logic        seen_toggle;
  logic        row_free;
  logic [11:0] reuse_pass;
  logic        reuse_odd;
  logic        reuse_done;
  logic        reuse_head;
  logic        reuse_next;
  logic        wrote;
  logic        row_changed;
  logic        row_end;
  logic        write_go;
  logic        conflict;

  // macro ports
  logic [LINE_MACROS-1:0] read_hit;
  logic [LINE_MACROS-1:0] write_hit;
  logic [LINE_MACROS-1:0] macro_ce;
  logic [LINE_MACROS-1:0] macro_we;
  logic [10:0]            macro_address [LINE_MACROS];
  logic [38:0]            macro_write_data;
  logic [38:0]            macro_read_data [LINE_MACROS];

  // read return
  logic [LINE_MACROS-1:0] return_select;
  logic [LINE_MACROS-1:0] return_macro;
  logic [38:0]            return_merged;
  logic [38:0]            return_word;
  logic                   return_valid;

  // Stage the words until their slot is free
  rms_flop_fifo #(
    .WIDTH(STAGE_BITS),
    .DEPTH(STAGE_DEPTH),
    .FILL_BITS(4)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(word_valid),
    .push_data({word_address, word_data}),
    .pop(write_go),
    .head_data(head),
    .empty(stage_empty),
    .fill(stage_fill)
  );

  // Leave room for the word in the unpacker's output register
  assign word_ready = ({1'b0, stage_fill} + {4'd0, word_valid}) <= 5'(STAGE_DEPTH - 1);

  assign head_macro = head[52:50];
  assign head_address = head[49:39];
  assign head_data = head[38:0];
  assign head_valid = !stage_empty;
  assign head_pixels = head_data[35:0];

  // Write a reused slot only behind the fetch of its old row's last pass. The check is registered for the
  // head word and for the word after it, which is the head after a write, and is dropped after a row change.
  assign row_free = (written_row < {10'd0, frame_slots});
  assign row_end = ({1'b0, written_word} == frame_words - 12'd1);
  assign conflict = read_valid && (read_address[13:11] == head_macro);
  assign reuse_done = !row_changed && (wrote ? reuse_next : reuse_head);
  assign write_go = head_valid && (row_free || reuse_done) && !conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote <= 1'b0;
      row_changed <= 1'b0;
      reuse_head <= 1'b0;
      reuse_next <= 1'b0;
    end else begin
      wrote <= write_go;
      row_changed <= write_go && row_end;
      reuse_head <= (fetch_toggle == frame_toggle)
                 && (fetch_idle
                     || (fetch_pass > reuse_pass)
                     || (fetch_pass == reuse_pass && fetch_word > written_word));
      reuse_next <= (fetch_toggle == frame_toggle)
                 && (fetch_idle
                     || (fetch_pass > reuse_pass)
                     || (fetch_pass == reuse_pass && fetch_word > written_word + 11'd1));
    end
  end

  // Count the written words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      written_row <= 13'd0;
      written_word <= 11'd0;
      reuse_pass <= 12'd1;
      reuse_odd <= 1'b0;
    end else if (frame_toggle != seen_toggle) begin
      seen_toggle <= frame_toggle;
      written_row <= 13'd0;
      written_word <= 11'd0;
      reuse_pass <= 12'd1;
      reuse_odd <= 1'b0;
    end else if (write_go) begin
      if (row_end) begin
        written_word <= 11'd0;
        written_row <= written_row + 13'd1;
        if (!row_free) begin
          reuse_pass <= reuse_pass + {11'd0, reuse_odd};
          reuse_odd <= !reuse_odd;
        end
      end else begin
        written_word <= written_word + 11'd1;
      end
    end
  end

  // Give reads priority at each macro
  always_comb begin
    for (int m = 0; m < LINE_MACROS; m++) begin
      read_hit[m] = read_valid && (read_address[13:11] == 3'(m));
      write_hit[m] = write_go && (head_macro == 3'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
      return_select <= '0;
      return_macro <= '0;
      return_valid <= 1'b0;
    end else begin
      macro_ce <= read_hit | write_hit;
      macro_we <= write_hit;
      return_select <= read_hit;
      return_macro <= return_select;
      return_valid <= |return_macro;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_data <= head_data;
    for (int m = 0; m < LINE_MACROS; m++) begin
      macro_address[m] <= read_hit[m] ? read_address[10:0] : head_address;
    end
  end

  // Line store macros
  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_macro
    rms_sram_line u_sram (
      .clk(clk),
      .ce(macro_ce[m]),
      .we(macro_we[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data),
      .read_data(macro_read_data[m])
    );
  end

  // Register the word of the macro that was read
  always_comb begin
    return_merged = '0;
    for (int m = 0; m < LINE_MACROS; m++) begin
      return_merged = return_merged | (macro_read_data[m] & {39{return_macro[m]}});
    end
  end

  always_ff @(posedge clk) begin
    return_word <= return_merged;
  end

  assign read_pixels = return_word[35:0];

  // Check parity on every read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_parity_error <= 1'b0;
    end else begin
      ev_parity_error <= return_valid
                      && (((^return_word[11:0]) != return_word[36])
                          || ((^return_word[23:12]) != return_word[37])
                          || ((^return_word[35:24]) != return_word[38]));
    end
  end

endmodule
