// Input unpacker
module rms_input_unpacker
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // input stream
  input  wire [47:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  // configuration
  input  wire         cfg_enable,
  input  wire         cfg_bank,
  input  wire [12:0]  cfg_width,
  input  wire [12:0]  cfg_height,
  input  wire         cfg_parity_inject,
  output logic        parity_inject_done,
  output logic        ev_short_line,
  output logic        ev_long_line,
  output logic        ev_sof_in_frame,
  output logic        ev_sof_missing,

  // frame
  input  wire         frame_may_start,
  output logic        frame_toggle,
  output logic        frame_ready,
  output wire         frame_busy,
  output logic        frame_bank,
  output logic [12:0] frame_width,
  output logic [12:0] frame_height,
  output logic [11:0] frame_words,

  // line store words
  input  wire         word_ready,
  output logic        word_valid,
  output logic [38:0] word_data
);

  typedef enum logic [2:0] {
    WAIT_SOF,
    TAIL_DROP,
    GEOMETRY,
    TAKE,
    FILL,
    FLUSH,
    DROP
  } state_t;

  localparam int BEAT_BITS = 75;

  // port registers
  logic [47:0] port_data;
  logic [20:0] port_size;
  logic [3:0]  port_parity;
  logic        port_user;
  logic        port_last;
  logic        port_valid;
  logic        ready_reg;

  // skid buffer
  logic [BEAT_BITS-1:0] beat;
  logic                 skid_empty;
  logic [2:0]           skid_fill;
  logic                 beat_valid;
  logic                 beat_user;
  logic                 beat_last;
  logic                 beat_bank;
  logic [8:0]           beat_width;
  logic [10:0]          beat_height;
  logic                 pop;

  // frame and line state
  state_t      state;
  logic [3:0]  divide_count;
  logic [1:0]  divide_remainder;
  logic [12:0] divide_dividend;
  logic [11:0] divide_quotient;
  logic [10:0] beat_count;
  logic [10:0] last_beat;
  logic [12:0] line_count;
  logic [12:0] last_line;
  logic        first_beat;
  logic        zero_frame;
  logic        drop_after;

  // pixel accumulator, each pixel with its parity bit in [12]
  logic [1:0]  accumulator_count;
  logic [12:0] accumulator_pixel [3];

  // decisions
  logic        accumulator_full;
  logic        sof_error;
  logic        take_beat;
  logic        take_zero;
  logic        emit;
  logic        line_end;
  logic        accept_sof;
  logic [12:0] incoming [4];
  logic [12:0] emit_pixel [3];
  logic        inject;

  // width and height limits
  logic [12:0] width_masked;
  logic [12:0] width_limited;
  logic [12:0] height_masked;
  logic [12:0] height_limited;
  logic [2:0]  divide_trial;
  logic [11:0] words_rounded;

  // skid fill after this cycle
  logic [2:0]  skid_fill_next;
  logic        ready_next;

  // Sample the stream pins, and the frame size and bank that a start of frame takes at its transfer
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_size <= {cfg_bank, cfg_height[12:2], cfg_width[12:4]};
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && ready_reg;
      ready_reg <= ready_next;
    end
  end

  assign s_axis_tready = ready_reg;

  // Compute the parity of each pixel on the way into the buffer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_parity[p] = ^port_data[12*p +: 12];
    end
  end

  // Buffer the beats in flight behind the registered ready
  rms_flop_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(SKID_DEPTH),
    .FILL_BITS(3)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(port_valid),
    .push_data({port_size, port_user, port_last, port_parity, port_data}),
    .pop(pop),
    .head_data(beat),
    .empty(skid_empty),
    .fill(skid_fill)
  );

  assign beat_valid = !skid_empty;
  assign beat_user = beat[53];
  assign beat_last = beat[52];
  assign beat_width = beat[62:54];
  assign beat_height = beat[73:63];
  assign beat_bank = beat[74];

  // Lower ready early enough for the two beats that the register stages can still deliver
  always_comb begin
    skid_fill_next = skid_fill;
    if (port_valid && !pop) begin
      skid_fill_next = skid_fill + 3'd1;
    end else if (pop && !port_valid) begin
      skid_fill_next = skid_fill - 3'd1;
    end
    ready_next = cfg_enable
              && !(state == WAIT_SOF && !frame_may_start)
              && ({1'b0, skid_fill_next} + {3'b000, ready_reg} <= 4'(SKID_DEPTH - 1));
  end

  // Limit the configured frame size
  always_comb begin
    width_masked = {beat_width, 4'b0000};
    width_limited = width_masked;
    if (width_masked < 13'd64) begin
      width_limited = 13'd64;
    end else if (width_masked > 13'(MAX_WIDTH)) begin
      width_limited = 13'(MAX_WIDTH);
    end
    height_masked = {beat_height, 2'b00};
    height_limited = height_masked;
    if (height_masked < 13'd8) begin
      height_limited = 13'd8;
    end
  end

  // Divide the width by three, one quotient bit a cycle
  assign divide_trial = {divide_remainder, divide_dividend[12]};
  assign words_rounded = divide_quotient + {11'd0, (divide_remainder != 2'd0)};

  // Choose the next action
  always_comb begin
    accumulator_full = (accumulator_count == 2'd3);
    sof_error = beat_valid && beat_user && !first_beat;
    take_beat = (state == TAKE) && word_ready && !accumulator_full && beat_valid && !sof_error;
    take_zero = (state == FILL) && word_ready && !accumulator_full;
    line_end = (state == FLUSH) && word_ready && !accumulator_full;
    emit = ((state == TAKE || state == FILL || state == FLUSH) && word_ready && accumulator_full)
        || take_beat
        || take_zero
        || (line_end && accumulator_count != 2'd0);
    accept_sof = (state == WAIT_SOF) && beat_valid && beat_user && frame_may_start;
    pop = take_beat
       || ((state == WAIT_SOF || state == DROP || state == TAIL_DROP) && beat_valid && !beat_user);
  end

  // Merge the accumulator with the incoming pixels
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      incoming[p] = (state == TAKE) ? {beat[48 + p], beat[12*p +: 12]} : 13'd0;
    end
    case (accumulator_count)
      2'd0: begin
        emit_pixel[0] = incoming[0];
        emit_pixel[1] = incoming[1];
        emit_pixel[2] = incoming[2];
      end
      2'd1: begin
        emit_pixel[0] = accumulator_pixel[0];
        emit_pixel[1] = incoming[0];
        emit_pixel[2] = incoming[1];
      end
      2'd2: begin
        emit_pixel[0] = accumulator_pixel[0];
        emit_pixel[1] = accumulator_pixel[1];
        emit_pixel[2] = incoming[0];
      end
      default: begin
        emit_pixel[0] = accumulator_pixel[0];
        emit_pixel[1] = accumulator_pixel[1];
        emit_pixel[2] = accumulator_pixel[2];
      end
    endcase
    // Skip only the cycle of the done pulse, in which the register bit has not cleared yet
    // A CTRL write in that cycle is a new request and must flip the next word.
    inject = emit && cfg_parity_inject && !parity_inject_done;
  end

  // Emit words with their parity
  always_ff @(posedge clk) begin
    word_data[35:0] <= {emit_pixel[2][11:0], emit_pixel[1][11:0], emit_pixel[0][11:0]};
    word_data[36] <= emit_pixel[0][12] ^ inject;
    word_data[37] <= emit_pixel[1][12];
    word_data[38] <= emit_pixel[2][12];
  end

  // Keep the accumulator
  always_ff @(posedge clk) begin
    if (take_beat || take_zero) begin
      case (accumulator_count)
        2'd0: begin
          accumulator_pixel[0] <= incoming[3];
        end
        2'd1: begin
          accumulator_pixel[0] <= incoming[2];
          accumulator_pixel[1] <= incoming[3];
        end
        default: begin
          accumulator_pixel[0] <= incoming[1];
          accumulator_pixel[1] <= incoming[2];
          accumulator_pixel[2] <= incoming[3];
        end
      endcase
    end
  end

  // Step the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_SOF;
      frame_toggle <= 1'b0;
      frame_ready <= 1'b0;
      accumulator_count <= 2'd0;
      first_beat <= 1'b0;
      zero_frame <= 1'b0;
      drop_after <= 1'b0;
      word_valid <= 1'b0;
      parity_inject_done <= 1'b0;
      ev_short_line <= 1'b0;
      ev_long_line <= 1'b0;
      ev_sof_in_frame <= 1'b0;
      ev_sof_missing <= 1'b0;
    end else begin
      word_valid <= emit;
      parity_inject_done <= inject;
      ev_short_line <= 1'b0;
      ev_long_line <= 1'b0;
      ev_sof_in_frame <= 1'b0;
      ev_sof_missing <= (state == WAIT_SOF) && beat_valid && !beat_user;

      // Track the accumulator fill
      if (emit && !take_beat && !take_zero) begin
        accumulator_count <= 2'd0;
      end else if (take_beat || take_zero) begin
        accumulator_count <= accumulator_count + 2'd1;
      end

      case (state)
        WAIT_SOF: begin
          if (accept_sof) begin
            state <= GEOMETRY;
            frame_toggle <= !frame_toggle;
            frame_ready <= 1'b0;
          end
        end

        TAIL_DROP: begin
          if (beat_valid && (beat_user || beat_last)) begin
            state <= WAIT_SOF;
          end
        end

        GEOMETRY: begin
          if (divide_count == 4'd13) begin
            state <= TAKE;
            frame_ready <= 1'b1;
            first_beat <= 1'b1;
            zero_frame <= 1'b0;
            drop_after <= 1'b0;
          end
        end

        TAKE: begin
          if (sof_error) begin
            state <= FILL;
            zero_frame <= 1'b1;
            ev_sof_in_frame <= 1'b1;
          end else if (take_beat) begin
            first_beat <= 1'b0;
            if (beat_count == last_beat) begin
              state <= FLUSH;
              if (!beat_last) begin
                drop_after <= 1'b1;
                ev_long_line <= 1'b1;
              end
            end else if (beat_last) begin
              state <= FILL;
              ev_short_line <= 1'b1;
            end
          end
        end

        FILL: begin
          if (take_zero && beat_count == last_beat) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (line_end) begin
            drop_after <= 1'b0;
            if (line_count == last_line) begin
              state <= drop_after ? TAIL_DROP : WAIT_SOF;
            end else if (zero_frame) begin
              state <= FILL;
            end else if (drop_after) begin
              state <= DROP;
            end else begin
              state <= TAKE;
            end
          end
        end

        default: begin
          if (beat_valid && beat_user) begin
            state <= FILL;
            zero_frame <= 1'b1;
            ev_sof_in_frame <= 1'b1;
          end else if (beat_valid && beat_last) begin
            state <= TAKE;
          end
        end
      endcase
    end
  end

  // Sample the frame size and divide
  always_ff @(posedge clk) begin
    if (accept_sof) begin
      frame_width <= width_limited;
      frame_height <= height_limited;
      frame_bank <= beat_bank;
      last_beat <= width_limited[12:2] - 11'd1;
      last_line <= height_limited - 13'd1;
      divide_count <= 4'd0;
      divide_remainder <= 2'd0;
      divide_dividend <= width_limited;
      divide_quotient <= 12'd0;
    end else if (state == GEOMETRY && divide_count != 4'd13) begin
      divide_count <= divide_count + 4'd1;
      divide_dividend <= {divide_dividend[11:0], 1'b0};
      if (divide_trial >= 3'd3) begin
        divide_remainder <= 2'(divide_trial - 3'd3);
        divide_quotient <= {divide_quotient[10:0], 1'b1};
      end else begin
        divide_remainder <= divide_trial[1:0];
        divide_quotient <= {divide_quotient[10:0], 1'b0};
      end
    end
  end

  // Derive the words of a row after the last quotient bit
  always_ff @(posedge clk) begin
    if (state == GEOMETRY && divide_count == 4'd13) begin
      frame_words <= words_rounded;
    end
  end

  // Count beats and lines
  always_ff @(posedge clk) begin
    if (state == GEOMETRY) begin
      beat_count <= 11'd0;
      line_count <= 13'd0;
    end else begin
      if (take_beat || take_zero) begin
        beat_count <= beat_count + 11'd1;
      end
      if (line_end && line_count != last_line) begin
        beat_count <= 11'd0;
        line_count <= line_count + 13'd1;
      end
    end
  end

  assign frame_busy = (state != WAIT_SOF) && (state != TAIL_DROP);

endmodule
