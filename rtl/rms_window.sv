// Window assembler
module rms_window
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // input frame
  input  wire         in_toggle,
  input  wire         in_ready,
  input  wire         in_bank,
  input  wire [12:0]  in_width,
  input  wire [12:0]  in_height,
  input  wire [11:0]  in_words,

  // line store
  input  wire [12:0]  written_row,
  input  wire [10:0]  written_word,
  input  wire         head_valid,
  input  wire [35:0]  head_pixels,
  input  wire [35:0]  read_pixels,
  output logic        fetch_toggle,
  output wire         fetch_idle,
  output logic [11:0] fetch_pass,
  output logic [10:0] fetch_word,
  output logic        read_valid,
  output logic [2:0]  read_map,
  output logic [10:0] read_word,
  output wire         live_take,

  // broadcast
  input  wire         sel_load,
  input  wire         slice_count,
  output logic        batch_landed,
  output logic        frame_bank,
  output logic [8:0]  frame_last_batch,
  output logic [11:0] frame_last_pass,
  output logic [71:0] win_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    SETTLE,
    FETCH
  } fetch_state_t;

  // frame
  fetch_state_t fetch_state;
  logic [12:0]  width;
  logic [11:0]  words;
  logic         broadcast_active;

  // window rows of the pass and their page maps
  logic [12:0]  row_line [WINDOW_ROWS];
  logic [2:0]   row_map [WINDOW_ROWS];

  // fetch position
  logic [8:0]   fetch_batch;
  logic [5:0]   fetch_row;
  logic [4:0]   fetch_sequence;
  logic [10:0]  batch_last_word;
  logic [10:0]  next_last_word;
  logic         in_last_batch;
  logic         in_last_pass;
  logic [11:0]  edge_word;
  logic [1:0]   edge_lane;
  logic [11:0]  edge_word_next;
  logic [1:0]   edge_lane_next;

  // fetch decision
  logic [WINDOW_ROWS-1:0] row_before;
  logic [WINDOW_ROWS-1:0] row_current;
  logic [2:0]   current_map;
  logic         word_written;
  logic         live_step;
  logic         stored_ready;
  logic         live_ready;
  logic         entry_free;
  logic         issue;
  logic [4:0]   release_sequence;
  logic [4:0]   sequence_distance;

  // maps of the next two rows
  logic [2:0]   new_map [2];

  // read pipeline
  logic         stage_valid [2:6];
  logic [5:0]   stage_row [2:6];
  logic         stage_last [2:6];
  logic         stage_live [2:6];
  logic [2:0]   stage_entry [2:5];
  logic         stage1_valid;
  logic [5:0]   stage1_row;
  logic [2:0]   stage1_entry;
  logic         stage1_last;
  logic         stage1_live;
  logic [7:0]   stage6_entry;
  logic [35:0]  live_pixels;
  logic [35:0]  store_pixels;

  // window buffer
  wire  [35:0]  buffer [WINDOW_ROWS][WINDOW_WORDS];

  // select tracker, one slice ahead of the select
  logic [13:0]  select_column;
  logic [12:0]  select_word;
  logic [1:0]   select_lane;
  logic [4:0]   select_base;
  logic [4:0]   select_slice;
  logic [8:0]   select_batch;
  logic [2:0]   mirror_word;
  logic [1:0]   mirror_lane;
  logic [2:0]   mirror_entry;
  logic [23:0]  select_next;
  logic [23:0]  select [3];

  // count tracker, at the next slice to be counted
  logic [12:0]  count_word;
  logic [1:0]   count_lane;
  logic [4:0]   count_base;
  logic [4:0]   count_slice;
  logic [8:0]   count_batch;
  logic [11:0]  count_pass;
  logic [12:0]  count_next_word;
  logic [1:0]   count_next_lane;
  logic [12:0]  release_word;

  logic         frame_start;

  assign fetch_idle = (fetch_state == IDLE);
  assign frame_start = (fetch_state == IDLE) && (in_toggle != fetch_toggle) && in_ready && !broadcast_active;

  // Compare each window row with the written row a cycle ahead. The written row only grows, so a stale result
  // can only hold a read back, and the settle state refreshes the results after the rows change.
  always_ff @(posedge clk) begin
    for (int u = 0; u < WINDOW_ROWS; u++) begin
      row_before[u] <= (row_line[u] < written_row);
      row_current[u] <= (row_line[u] == written_row);
    end
  end

  // Select the row of this step
  always_comb begin
    current_map = '0;
    for (int u = 0; u < WINDOW_ROWS; u++) begin
      current_map = current_map | (row_map[u] & {3{fetch_row[u]}});
    end
  end

  // Read a word from the store once written. A word of the newest row that is not yet written is taken live when it
  // is the staging head, and otherwise the fetch waits for it.
  always_comb begin
    word_written = (fetch_word < written_word);
    stored_ready = |(fetch_row & (row_before | (row_current & {WINDOW_ROWS{word_written}})));
    live_ready = fetch_row[5] && head_valid && row_current[5] && (written_word == fetch_word);
    live_step = !stored_ready;
    sequence_distance = fetch_sequence - release_sequence;
    entry_free = (sequence_distance[4:3] == 2'b00);
    issue = (fetch_state == FETCH) && entry_free && (stored_ready || live_ready);
  end

  assign live_take = issue && live_step;

  // Advance the right edge of the batch by 16 columns
  always_comb begin
    if (edge_lane == 2'd2) begin
      edge_word_next = edge_word + 12'd6;
      edge_lane_next = 2'd0;
    end else begin
      edge_word_next = edge_word + 12'd5;
      edge_lane_next = edge_lane + 2'd1;
    end
  end

  // Prepare the last word of the next batch and the end flags, which change only between batches
  always_ff @(posedge clk) begin
    if (edge_word_next > words - 12'd1) begin
      next_last_word <= 11'(words - 12'd1);
    end else begin
      next_last_word <= edge_word_next[10:0];
    end
    in_last_batch <= (fetch_batch == frame_last_batch);
    in_last_pass <= (fetch_pass == frame_last_pass);
  end

  // Step two rows forward around the ring of page maps, row r using map r mod 7
  always_comb begin
    if (row_map[5] == 3'(MAP_ROWS - 1)) begin
      new_map[0] = 3'd0;
      new_map[1] = 3'd1;
    end else if (row_map[5] == 3'(MAP_ROWS - 2)) begin
      new_map[0] = row_map[5] + 3'd1;
      new_map[1] = 3'd0;
    end else begin
      new_map[0] = row_map[5] + 3'd1;
      new_map[1] = row_map[5] + 3'd2;
    end
  end

  // Fetch engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= IDLE;
      fetch_toggle <= 1'b0;
      broadcast_active <= 1'b0;
    end else begin
      if (frame_start) begin
        fetch_state <= SETTLE;
        fetch_toggle <= in_toggle;
        broadcast_active <= 1'b1;
      end else if (fetch_state == SETUP) begin
        fetch_state <= SETTLE;
      end else if (fetch_state == SETTLE) begin
        fetch_state <= FETCH;
      end else if (issue && fetch_row[5] && fetch_word == batch_last_word && in_last_batch) begin
        fetch_state <= in_last_pass ? IDLE : SETUP;
      end
      if (slice_count && count_slice == 5'(SLICES - 1) && count_batch == frame_last_batch && count_pass == frame_last_pass) begin
        broadcast_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_bank <= in_bank;
      width <= in_width;
      words <= in_words;
      frame_last_batch <= in_width[12:4] - 9'd1;
      frame_last_pass <= in_height[12:1] - 12'd1;
      fetch_pass <= 12'd0;
      fetch_batch <= 9'd0;
      fetch_word <= 11'd0;
      fetch_row <= 6'b000001;
      fetch_sequence <= 5'd0;
      batch_last_word <= 11'd5;
      edge_word <= 12'd5;
      edge_lane <= 2'd2;

      // Mirror rows 2 and 3 above the first quad row
      for (int u = 0; u < 2; u++) begin
        row_line[u] <= 13'(u + 2);
        row_map[u] <= 3'(u + 2);
        row_line[u + 2] <= 13'(u);
        row_map[u + 2] <= 3'(u);
        row_line[u + 4] <= 13'(u + 2);
        row_map[u + 4] <= 3'(u + 2);
      end
    end else if (fetch_state == SETUP) begin
      for (int u = 0; u < 4; u++) begin
        row_line[u] <= row_line[u + 2];
        row_map[u] <= row_map[u + 2];
      end

      // Mirror the first two rows below the last quad row
      if (fetch_pass == frame_last_pass) begin
        for (int u = 4; u < 6; u++) begin
          row_line[u] <= row_line[u - 2];
          row_map[u] <= row_map[u - 2];
        end
      end else begin
        for (int u = 4; u < 6; u++) begin
          row_line[u] <= row_line[5] + 13'(u - 3);
          row_map[u] <= new_map[u - 4];
        end
      end
    end else if (issue) begin
      if (!fetch_row[5]) begin
        fetch_row <= {fetch_row[4:0], 1'b0};
      end else begin
        fetch_row <= 6'b000001;
        fetch_sequence <= fetch_sequence + 5'd1;
        if (fetch_word != batch_last_word) begin
          fetch_word <= fetch_word + 11'd1;
        end else if (!in_last_batch) begin
          fetch_word <= fetch_word + 11'd1;
          fetch_batch <= fetch_batch + 9'd1;
          edge_word <= edge_word_next;
          edge_lane <= edge_lane_next;
          batch_last_word <= next_last_word;
        end else begin
          fetch_pass <= fetch_pass + 12'd1;
          fetch_batch <= 9'd0;
          fetch_word <= 11'd0;
          batch_last_word <= 11'd5;
          edge_word <= 12'd5;
          edge_lane <= 2'd2;
        end
      end
    end
  end

  // Issue the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      read_valid <= issue && !live_step;
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_map <= current_map;
    read_word <= fetch_word;
    stage1_row <= fetch_row;
    stage1_entry <= fetch_sequence[2:0];
    stage1_last <= fetch_row[5] && (fetch_word == batch_last_word);
    stage1_live <= live_step;
    if (issue && live_step) begin
      live_pixels <= head_pixels;
    end
  end

  // Carry the destination along the map lookup and the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 2; n <= 6; n++) begin
        stage_valid[n] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= stage1_valid;
      for (int n = 3; n <= 6; n++) begin
        stage_valid[n] <= stage_valid[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_row[2] <= stage1_row;
    stage_last[2] <= stage1_last;
    stage_live[2] <= stage1_live;
    stage_entry[2] <= stage1_entry;
    for (int n = 3; n <= 6; n++) begin
      stage_row[n] <= stage_row[n - 1];
      stage_last[n] <= stage_last[n - 1];
      stage_live[n] <= stage_live[n - 1];
    end
    for (int n = 3; n <= 5; n++) begin
      stage_entry[n] <= stage_entry[n - 1];
    end
    for (int e = 0; e < WINDOW_WORDS; e++) begin
      stage6_entry[e] <= (stage_entry[5] == 3'(e));
    end
  end

  assign store_pixels = stage_live[6] ? live_pixels : read_pixels;

  // Write the window buffer, one gated entry per row and word
  for (genvar u = 0; u < WINDOW_ROWS; u++) begin : g_row
    for (genvar e = 0; e < WINDOW_WORDS; e++) begin : g_word
      wire         word_clk;
      logic [35:0] pixels;

      rms_clock_gate u_gate (
        .clk(clk),
        .enable(stage_valid[6] && stage_row[6][u] && stage6_entry[e]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        pixels <= store_pixels;
      end

      assign buffer[u][e] = pixels;
    end
  end

  // Mark the batch complete once its last word has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_landed <= 1'b0;
    end else if (stage_valid[6] && stage_last[6]) begin
      batch_landed <= 1'b1;
    end else if (frame_start || (slice_count && count_slice == 5'd0)) begin
      batch_landed <= 1'b0;
    end
  end

  // Mirror columns outside the frame by four
  always_comb begin
    if (select_column[13]) begin
      if (select_lane == 2'd2) begin
        mirror_word = select_word[2:0] + 3'd2;
        mirror_lane = 2'd0;
      end else begin
        mirror_word = select_word[2:0] + 3'd1;
        mirror_lane = select_lane + 2'd1;
      end
    end else if (select_column >= {1'b0, width}) begin
      if (select_lane == 2'd0) begin
        mirror_word = select_word[2:0] - 3'd2;
        mirror_lane = 2'd2;
      end else begin
        mirror_word = select_word[2:0] - 3'd1;
        mirror_lane = select_lane - 2'd1;
      end
    end else begin
      mirror_word = select_word[2:0];
      mirror_lane = select_lane;
    end
    mirror_entry = select_base[2:0] + mirror_word;
    for (int e = 0; e < WINDOW_WORDS; e++) begin
      for (int l = 0; l < 3; l++) begin
        select_next[3*e + l] = (mirror_entry == 3'(e)) && (mirror_lane == 2'(l));
      end
    end
  end

  // Select tracker
  always_ff @(posedge clk) begin
    if (frame_start) begin
      select_column <= -14'sd2;
      select_word <= -13'sd1;
      select_lane <= 2'd1;
      select_base <= 5'd0;
      select_slice <= 5'd0;
      select_batch <= 9'd0;
    end else if (sel_load) begin
      for (int c = 0; c < 3; c++) begin
        select[c] <= select_next;
      end
      if (select_slice != 5'(SLICES - 1)) begin
        select_slice <= select_slice + 5'd1;
        select_column <= select_column + 14'd1;
        if (select_lane == 2'd2) begin
          select_word <= select_word + 13'd1;
          select_lane <= 2'd0;
        end else begin
          select_lane <= select_lane + 2'd1;
        end
      end else if (select_batch != frame_last_batch) begin
        select_slice <= 5'd0;
        select_batch <= select_batch + 9'd1;
        select_column <= select_column - 14'd3;
        select_word <= select_word - 13'd1;
      end else begin
        select_slice <= 5'd0;
        select_batch <= 9'd0;
        select_column <= -14'sd2;
        select_word <= -13'sd1;
        select_lane <= 2'd1;
        select_base <= select_base + words[4:0];
      end
    end
  end

  // Count tracker
  always_ff @(posedge clk) begin
    if (frame_start) begin
      count_word <= -13'sd1;
      count_lane <= 2'd1;
      count_base <= 5'd0;
      count_slice <= 5'd0;
      count_batch <= 9'd0;
      count_pass <= 12'd0;
      count_next_word <= 13'd4;
      count_next_lane <= 2'd2;
    end else if (slice_count) begin
      if (count_slice != 5'(SLICES - 1)) begin
        count_slice <= count_slice + 5'd1;
        if (count_lane == 2'd2) begin
          count_word <= count_word + 13'd1;
          count_lane <= 2'd0;
        end else begin
          count_lane <= count_lane + 2'd1;
        end
      end else if (count_batch != frame_last_batch) begin
        count_slice <= 5'd0;
        count_batch <= count_batch + 9'd1;
        count_word <= count_word - 13'd1;
        if (count_next_lane == 2'd2) begin
          count_next_word <= count_next_word + 13'd6;
          count_next_lane <= 2'd0;
        end else begin
          count_next_word <= count_next_word + 13'd5;
          count_next_lane <= count_next_lane + 2'd1;
        end
      end else begin
        count_slice <= 5'd0;
        count_batch <= 9'd0;
        count_pass <= count_pass + 12'd1;
        count_word <= -13'sd1;
        count_lane <= 2'd1;
        count_base <= count_base + words[4:0];
        count_next_word <= 13'd4;
        count_next_lane <= 2'd2;
      end
    end
  end

  // Release the words below the next slice to be counted and below the next batch, which overlaps by four columns
  always_comb begin
    release_word = count_word;
    if (count_word[12]) begin
      release_word = 13'd0;
    end else if (count_batch != frame_last_batch) begin
      if (count_word > count_next_word) begin
        release_word = count_next_word;
      end
    end else if (count_word > {1'b0, words - 12'd2}) begin
      // Keep the two words that the right edge mirrors
      release_word = {1'b0, words - 12'd2};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      release_sequence <= 5'd0;
    end else begin
      release_sequence <= count_base + release_word[4:0];
    end
  end

  // Assemble the slice
  always_ff @(posedge clk) begin
    for (int u = 0; u < WINDOW_ROWS; u++) begin
      logic [11:0] pixel;
      pixel = '0;
      for (int e = 0; e < WINDOW_WORDS; e++) begin
        for (int l = 0; l < 3; l++) begin
          pixel = pixel | (buffer[u][e][12*l +: 12] & {12{select[u / 2][3*e + l]}});
        end
      end
      win_data[12*u +: 12] <= pixel;
    end
  end

endmodule
