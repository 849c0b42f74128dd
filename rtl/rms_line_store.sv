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

  // words from the unpacker
  input  wire         word_valid,
  input  wire [38:0]  word_data,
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
  input  wire [2:0]   read_map,
  input  wire [10:0]  read_word,
  input  wire         live_take,
  output logic [35:0] read_pixels,
  output logic        ev_parity_error
);

  typedef enum logic [2:0] {
    PAGE_NONE,
    PAGE_LOOK,
    PAGE_WAIT,
    PAGE_TAKE,
    PAGE_SETTLE,
    PAGE_READY
  } page_state_t;

  // staging buffer
  logic [38:0] head_data;
  logic        stage_empty;
  logic [5:0]  stage_fill;

  // frame
  logic        seen_toggle;
  logic [5:0]  frame_pages;
  logic [10:0] last_word;
  logic        use_spares;
  logic [5:0]  row_pad;
  logic [5:0]  split_offset;

  // head page
  page_state_t page_state;
  logic [2:0]  map_slot;
  logic [7:0]  fresh_page;
  logic [7:0]  head_page;
  logic [4:0]  head_entry;
  logic        head_wrap;
  logic        next_wrap;
  logic [MAP_ROWS-1:0]  source_map;
  logic [MAP_PAGES-1:0] source_entry;
  logic [4:0]  source_old;
  logic [4:0]  source_back;
  logic        source_spare;
  logic        source_fresh;
  logic [5:0]  pair_index;
  logic        pair_spare;
  logic [4:0]  pair_entry;
  logic [3:0]  pair_slot;
  logic [2:0]  pair_map;
  logic        page_ready;
  logic        map_write;

  // write side
  logic        fresh_row;
  logic [11:0] reuse_pass;
  logic        reuse_odd;
  logic [10:0] old_word;
  logic [10:0] old_next;
  logic        free_head;
  logic        free_next;
  logic        pass_done;
  logic        wrote;
  logic        row_end;
  logic        page_end;
  logic        head_free;
  logic        write_go;
  logic        conflict;

  // page maps and their read port
  wire  [7:0]  map_entry [MAP_ROWS][MAP_PAGES];
  logic        select_valid;
  logic [MAP_ROWS-1:0]  select_map;
  logic [MAP_PAGES-1:0] select_entry;
  logic        read_wrap;
  logic [5:0]  select_offset;
  logic [7:0]  lookup_page;

  // read stage after the lookup
  logic        read_page_valid;
  logic [7:0]  read_page;
  logic [5:0]  read_page_offset;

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
  logic                   live_taken;
  logic [38:0]            live_word;
  logic [6:2]             live_error;

  // Stage the words in arrival order until their place is free
  rms_flop_fifo #(
    .WIDTH(39),
    .DEPTH(STAGE_DEPTH),
    .FILL_BITS(6)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(word_valid),
    .push_data(word_data),
    .pop(write_go),
    .head_data(head_data),
    .empty(stage_empty),
    .fill(stage_fill)
  );

  // Leave room for the word in the unpacker's output register
  assign word_ready = ({1'b0, stage_fill} + {6'd0, word_valid}) <= 7'(STAGE_DEPTH - 1);

  assign head_valid = !stage_empty;
  assign head_pixels = head_data[35:0];

  // Count the pages of a row and find its last word. Rows of up to 31 pages leave two pages for spares.
  always_ff @(posedge clk) begin
    frame_pages <= frame_words[11:6] + {5'd0, (frame_words[5:0] != 6'd0)};
    last_word <= 11'(frame_words - 12'd1);
    use_spares <= (frame_words <= 12'(31 * PAGE_WORDS));
  end

  // Start a row of 32 pages as far into its first page as its last page falls short of a whole one, so that it ends
  // on a page boundary. The window then reaches the old rows' last pages as early as at 6,144 pixels, and the tail of
  // the second new row need not wait in the staging buffer for the quad row's last fetches. A word whose offset lies
  // above the split offset falls into the page after its word page.
  always_ff @(posedge clk) begin
    if (frame_words <= 12'(31 * PAGE_WORDS) || frame_words[5:0] == 6'd0) begin
      row_pad <= 6'd0;
      split_offset <= 6'd63;
    end else begin
      row_pad <= 6'd0 - frame_words[5:0];
      split_offset <= frame_words[5:0] - 6'd1;
    end
  end

  assign head_wrap = (written_word[5:0] > split_offset);
  assign next_wrap = (written_word[5:0] >= split_offset) && (written_word[5:0] != 6'd63);
  assign read_wrap = (read_word[5:0] > split_offset);

  // Find the old page that the head's page takes. Page j of an odd row has index s = j in the order in which the
  // window frees the two oldest rows, page j of an even row index s = N + j, and even indices lie in the older row.
  // With spares, indices 0 and 1 take the last pages of the pair before, and index s the old page of s - 2.
  always_comb begin
    if (written_row[0]) begin
      pair_index = {1'b0, head_entry};
    end else begin
      pair_index = frame_pages + {1'b0, head_entry};
    end
    pair_spare = use_spares && (pair_index[5:1] == 5'd0);
    if (pair_spare) begin
      pair_entry = 5'(frame_pages - 6'd1);
      pair_slot = {1'b0, map_slot} + {3'd0, written_row[0] && pair_index[0]};
    end else begin
      pair_entry = pair_index[5:1] - {4'd0, use_spares};
      pair_slot = {1'b0, map_slot} + (written_row[0] ? 4'd2 : 4'd1) + {3'd0, pair_index[0]};
    end
    if (pair_slot >= 4'(MAP_ROWS)) begin
      pair_map = 3'(pair_slot - 4'(MAP_ROWS));
    end else begin
      pair_map = pair_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAP_ROWS; s++) begin
      source_map[s] <= (pair_map == 3'(s));
    end
    for (int e = 0; e < MAP_PAGES; e++) begin
      source_entry[e] <= (pair_entry == 5'(e));
    end
    source_old <= pair_entry;
    source_back <= pair_entry - 5'd1;
    source_spare <= pair_spare;
    source_fresh <= fresh_row || (pair_spare && reuse_pass == 12'd1);
  end

  // Share the map read port, the window's reads first. The selects are registered one-hot, so that the port
  // is an AND-OR alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAP_ROWS; s++) begin
      select_map[s] <= read_valid ? (read_map == 3'(s)) : source_map[s];
    end
    for (int e = 0; e < MAP_PAGES; e++) begin
      select_entry[e] <= read_valid ? (read_wrap ? (read_word[10:6] == 5'(e - 1)) : (read_word[10:6] == 5'(e)))
                                    : source_entry[e];
    end
    select_offset <= read_word[5:0] + row_pad;
  end

  always_comb begin
    lookup_page = '0;
    for (int s = 0; s < MAP_ROWS; s++) begin
      for (int e = 0; e < MAP_PAGES; e++) begin
        lookup_page = lookup_page | (map_entry[s][e] & {8{select_map[s] && select_entry[e]}});
      end
    end
  end

  // Look up the head's page, take it from the read stage's register, write it into the row's map, and then let
  // the free check settle
  assign page_end = (written_word[5:0] == split_offset) || row_end;
  assign page_ready = (page_state == PAGE_READY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_state <= PAGE_NONE;
      map_write <= 1'b0;
    end else if (frame_toggle != seen_toggle) begin
      page_state <= PAGE_NONE;
      map_write <= 1'b0;
    end else begin
      map_write <= 1'b0;
      case (page_state)
        PAGE_NONE: begin
          page_state <= PAGE_LOOK;
        end
        PAGE_LOOK: begin
          if (!read_valid) begin
            page_state <= PAGE_WAIT;
          end
        end
        PAGE_WAIT: begin
          page_state <= PAGE_TAKE;
        end
        PAGE_TAKE: begin
          page_state <= PAGE_SETTLE;
          map_write <= 1'b1;
        end
        PAGE_SETTLE: begin
          page_state <= PAGE_READY;
        end
        default: begin
          if (write_go && page_end) begin
            page_state <= PAGE_NONE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_toggle != seen_toggle) begin
      fresh_page <= 8'd0;
    end else if (page_state == PAGE_TAKE) begin
      if (source_fresh) begin
        head_page <= fresh_page;
        fresh_page <= fresh_page + 8'd1;
      end else begin
        head_page <= read_page;
      end
    end
  end

  // Page maps, one entry of a row written at each page lookup
  for (genvar s = 0; s < MAP_ROWS; s++) begin : g_map
    for (genvar e = 0; e < MAP_PAGES; e++) begin : g_entry
      wire        entry_clk;
      logic [7:0] page;

      rms_clock_gate u_gate (
        .clk(clk),
        .enable(map_write && (map_slot == 3'(s)) && (head_entry == 5'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        page <= head_page;
      end

      assign map_entry[s][e] = page;
    end
  end

  // Write a word once the window has fetched the old word in its place, or into a spare once the window has left
  // the quad row that freed it. The check is registered for the head word and for the word after it, which is the
  // head after a write, and a new page waits for it to settle.
  assign old_word = {head_wrap ? source_back : source_old, written_word[5:0]};
  assign old_next = {next_wrap ? source_back : source_old, 6'(written_word[5:0] + 6'd1)};
  assign conflict = read_page_valid && (read_page[7:5] == head_page[7:5]);
  assign head_free = source_fresh || (wrote ? free_next : free_head);
  assign pass_done = (fetch_toggle == frame_toggle) && (fetch_idle || fetch_pass >= reuse_pass);
  assign write_go = head_valid && page_ready && head_free && !conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote <= 1'b0;
      free_head <= 1'b0;
      free_next <= 1'b0;
    end else begin
      wrote <= write_go;
      free_head <= source_spare ? pass_done
                 : (({1'b0, old_word} >= frame_words)
                    || ((fetch_toggle == frame_toggle)
                        && (fetch_idle
                            || (fetch_pass > reuse_pass)
                            || (fetch_pass == reuse_pass && fetch_word > old_word))));
      free_next <= source_spare ? pass_done
                 : (({1'b0, old_next} >= frame_words)
                    || ((fetch_toggle == frame_toggle)
                        && (fetch_idle
                            || (fetch_pass > reuse_pass)
                            || (fetch_pass == reuse_pass && fetch_word > old_next))));
    end
  end

  // Count the written words and rows, and note the last word of a row ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      written_row <= 13'd0;
      written_word <= 11'd0;
      head_entry <= 5'd0;
      row_end <= 1'b0;
      fresh_row <= 1'b1;
      map_slot <= 3'd0;
      reuse_pass <= 12'd1;
      reuse_odd <= 1'b0;
    end else if (frame_toggle != seen_toggle) begin
      seen_toggle <= frame_toggle;
      written_row <= 13'd0;
      written_word <= 11'd0;
      head_entry <= 5'd0;
      row_end <= 1'b0;
      fresh_row <= 1'b1;
      map_slot <= 3'd0;
      reuse_pass <= 12'd1;
      reuse_odd <= 1'b0;
    end else if (write_go) begin
      row_end <= !row_end && (written_word + 11'd1 == last_word);
      if (row_end) begin
        written_word <= 11'd0;
        head_entry <= 5'd0;
        written_row <= written_row + 13'd1;
        if (written_row == 13'(FRESH_ROWS - 1)) begin
          fresh_row <= 1'b0;
        end
        map_slot <= (map_slot == 3'(MAP_ROWS - 1)) ? 3'd0 : map_slot + 3'd1;
        if (!fresh_row) begin
          reuse_pass <= reuse_pass + {11'd0, reuse_odd};
          reuse_odd <= !reuse_odd;
        end
      end else begin
        written_word <= written_word + 11'd1;
        if (page_end) begin
          head_entry <= head_entry + 5'd1;
        end
      end
    end
  end

  // Register the read's page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_page_valid <= 1'b0;
    end else begin
      read_page_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_page <= lookup_page;
    read_page_offset <= select_offset;
  end

  // Give reads priority at each macro
  always_comb begin
    for (int m = 0; m < LINE_MACROS; m++) begin
      read_hit[m] = read_page_valid && (read_page[7:5] == 3'(m));
      write_hit[m] = write_go && (head_page[7:5] == 3'(m));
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
      macro_address[m] <= read_hit[m] ? {read_page[4:0], read_page_offset} : {head_page[4:0], 6'(written_word[5:0] + row_pad)};
    end
  end

  // Line store macros
  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_macro
    rms_sram_line u_sram (
      .clk(clk),
      .test_enable(scan_en),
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

  // Check parity on every read, and on each word taken live at the stage where its read would have returned
  always_ff @(posedge clk) begin
    if (live_take) begin
      live_word <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_taken <= 1'b0;
      live_error <= '0;
      ev_parity_error <= 1'b0;
    end else begin
      live_taken <= live_take;
      live_error[2] <= live_taken
                    && (((^live_word[11:0]) != live_word[36])
                        || ((^live_word[23:12]) != live_word[37])
                        || ((^live_word[35:24]) != live_word[38]));
      live_error[6:3] <= live_error[5:2];
      ev_parity_error <= live_error[6]
                      || (return_valid
                          && (((^return_word[11:0]) != return_word[36])
                              || ((^return_word[23:12]) != return_word[37])
                              || ((^return_word[35:24]) != return_word[38])));
    end
  end

endmodule
