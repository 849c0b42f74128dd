// Pocono-RMS top testbench
module rms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rms_pkg::*;

  // bench sizes
  localparam int MAX_BEATS      = 65536;
  localparam int MAX_QUADS      = 65536;
  localparam int MAX_CONFIG     = 64;
  localparam int MAX_REWRITE    = 128;
  localparam int BANK_WORDS     = 128;
  localparam int USED_WORDS     = PARAM_FIRST + PARAM_WORDS;
  localparam int GRACE          = 4;
  localparam int ERROR_LIMIT    = 20;
  localparam int RESPONSE_LIMIT = 400;
  localparam int RESET_CLK      = 85;
  localparam int RESET_RING     = 4;

  // ring clock periods; 0 selects the core clock itself
  localparam real RING_NS      = 20.0;
  localparam real RING_FAST_NS = 0.0;

  // register addresses
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_WIDTH        = 16'h0008;
  localparam logic [15:0] ADDR_HEIGHT       = 16'h000C;
  localparam logic [15:0] ADDR_STATUS       = 16'h0010;
  localparam logic [15:0] ADDR_PARITY_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_WADDR        = 16'h0018;
  localparam logic [15:0] ADDR_WDATA0       = 16'h0020;
  localparam logic [15:0] ADDR_WCMD         = 16'h0030;

  // ring operations and response codes
  localparam logic [3:0] OP_WRITE          = 4'd1;
  localparam logic [3:0] OP_READ           = 4'd2;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] OP_READ_RESPONSE  = 4'd10;
  localparam logic [7:0] RESULT_DONE       = 8'd0;
  localparam logic [7:0] RESULT_RESET      = 8'd1;
  localparam logic [7:0] RESULT_REFUSED    = 8'd2;
  localparam logic [7:0] RESULT_UNKNOWN    = 8'd3;
  localparam logic [7:0] RESULT_BUSY       = 8'd4;
  localparam logic [7:0] RESULT_NONE       = 8'hFF;

  // STATUS bits
  localparam int STATUS_SHORT       = 1;
  localparam int STATUS_LONG        = 2;
  localparam int STATUS_SOF_IN      = 3;
  localparam int STATUS_SOF_MISSING = 5;
  localparam int STATUS_FRAME_DONE  = 6;
  localparam int STATUS_BANK        = 8;
  localparam int STATUS_IN_FRAME    = 9;

  // source and sink patterns
  localparam int SOURCE_PACED  = 0;
  localparam int SOURCE_BURST  = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SINK_ALWAYS   = 0;
  localparam int SINK_RANDOM   = 1;
  localparam int SINK_SWEEP    = 2;
  localparam int SINK_PAUSES   = 3;

  // sink pattern under backpressure: ready for 7 cycles in every 71, which is coprime with the 60-cycle slot
  localparam int PAUSE_PERIOD = 71;
  localparam int PAUSE_READY  = 7;

  // clocks and resets
  real  clk_ns     = 0.941;
  real  ring_ns    = RING_NS;
  logic clk        = 1'b0;
  wire  ring_clk;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  int   clk_cycle  = 0;
  int   ring_cycle = 0;

  // ports
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire  [95:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        test_mode     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [8:0]  scan_out;

  // run state
  string test_name    = "workload";
  string case_name    = "none";
  string cases_folder = "tests/cases";
  int    error_count  = 0;
  int    axis_errors;
  bit    finished     = 1'b0;
  bit    bench_live   = 1'b0;
  bit    ring_live    = 1'b0;
  int    quads_checked = 0;
  int    ring_accesses = 0;
  int    error_limit   = ERROR_LIMIT;

  // core clock at +period_ns
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_ns));
    period_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ring clock, free of the core clock's phase, or the core clock itself where a run only needs it fast
  bit ring_follows_clk = 1'b0;
  bit ring_free_clk    = 1'b0;

  initial begin : ring_clock
    #3.3;
    forever begin
      wait (!ring_follows_clk);
      ring_free_clk = 1'b1;
      #(ring_ns / 2.0);
      ring_free_clk = 1'b0;
      #(ring_ns / 2.0);
    end
  end

  assign ring_clk = ring_follows_clk ? clk : ring_free_clk;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Keep the time of the last clock rise, to place ring edges among the core cycles
  real clk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  // design under test
  rms_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // stream port rules
  rms_axis_check #(
    .GRACE(GRACE)
  ) u_axis_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (bench_live),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .errors       (axis_errors)
  );

  // verdict

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = error_count + axis_errors;
    $display("FIGURE cycles %0d", clk_cycle);
    $display("%s: %0d quads checked, %0d ring accesses, %0d cycles", test_name, quads_checked, ring_accesses,
             clk_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", total, test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, text);
    if (error_count + axis_errors >= error_limit) begin
      $display("stopping after %0d errors", error_count + axis_errors);
      finish_run();
    end
  endtask

  // Stop on the stream checker's errors too
  always @(posedge clk) begin
    if (axis_errors + error_count >= error_limit && !finished) begin
      finish_run();
    end
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_run();
  end

  // test cases

  logic [67:0]  input_beats [0:MAX_BEATS-1];
  logic [99:0]  expect_quads [0:MAX_QUADS-1];
  logic [127:0] weight_words [0:2*BANK_WORDS-1];
  logic [31:0]  case_config [0:MAX_CONFIG-1];
  logic [135:0] rewrite_words [0:MAX_REWRITE-1];
  int           case_width;
  int           case_height;
  int           case_beats;
  int           case_quads;
  int           case_frames;
  int           case_rewrites;
  int           frame_quads;
  int           case_widest;
  int           frame_bank [0:MAX_CONFIG-1];
  int           frame_width [0:MAX_CONFIG-1];
  int           frame_height [0:MAX_CONFIG-1];
  int           frame_quad_first [0:MAX_CONFIG];
  int           frame_first_beat [0:MAX_CONFIG];
  bit           frame_whole [0:MAX_CONFIG-1];

  // Walk the input as the specification's input rules read it and collect the STATUS bits it raises
  function automatic logic [5:0] input_flags(input int first, input int last);
    int          beats_per_line;
    int          height;
    int          started;
    bit          in_frame;
    bit          dropping;
    int          line;
    int          beat;
    logic        tuser;
    logic        tlast;
    logic [5:0]  flags;
    beats_per_line = case_width / 4;
    height = case_height;
    started = 0;
    in_frame = 1'b0;
    dropping = 1'b0;
    line = 0;
    beat = 0;
    flags = '0;
    for (int index = 0; index < last; index++) begin
      logic [5:0] raised;
      raised = '0;
      tuser = input_beats[index][65];
      tlast = input_beats[index][64];
      if (tuser) begin
        if (in_frame) begin
          raised[STATUS_SOF_IN] = 1'b1;
        end
        beats_per_line = frame_width[started] / 4;
        height = frame_height[started];
        started++;
        in_frame = 1'b1;
        dropping = 1'b0;
        line = 0;
        beat = 0;
      end else if (dropping) begin
        dropping = !tlast;
        if (index >= first) begin
          flags |= raised;
        end
        continue;
      end else if (!in_frame) begin
        raised[STATUS_SOF_MISSING] = 1'b1;
        if (index >= first) begin
          flags |= raised;
        end
        continue;
      end
      beat++;
      if (tlast && beat < beats_per_line) begin
        raised[STATUS_SHORT] = 1'b1;
      end
      if (beat == beats_per_line && !tlast) begin
        raised[STATUS_LONG] = 1'b1;
        dropping = 1'b1;
      end
      if (tlast || beat == beats_per_line) begin
        line++;
        beat = 0;
        if (line == height) begin
          in_frame = 1'b0;
        end
      end
      if (index >= first) begin
        flags |= raised;
      end
    end
    return flags;
  endfunction

  // Tell whether frame f receives all of its lines before the next start of frame
  function automatic bit input_frame_whole(input int frame);
    int lines;
    int beat;
    bit dropping;
    lines = 0;
    beat = 0;
    dropping = 1'b0;
    for (int index = frame_first_beat[frame]; index < frame_first_beat[frame + 1]; index++) begin
      if (lines == frame_height[frame]) begin
        break;
      end
      if (dropping) begin
        dropping = !input_beats[index][64];
        continue;
      end
      beat++;
      if (beat == frame_width[frame] / 4 && !input_beats[index][64]) begin
        dropping = 1'b1;
      end
      if (input_beats[index][64] || beat == frame_width[frame] / 4) begin
        lines++;
        beat = 0;
      end
    end
    return lines == frame_height[frame];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    field;
    int    frame;
    int    sizes;
    folder = {cases_folder, "/", name, "/"};
    case_name = name;

    // Fill with marks that no file line can hold, so short files show
    for (int i = 0; i < MAX_CONFIG; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      input_beats[i] = {68{1'b1}};
    end
    for (int i = 0; i < MAX_QUADS; i++) begin
      expect_quads[i] = {100{1'b1}};
    end
    for (int i = 0; i < 2 * BANK_WORDS; i++) begin
      weight_words[i] = 'x;
    end

    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "weights.hex"}, weight_words);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "expect.hex"}, expect_quads);

    // Read the fields
    case_width = case_config[0];
    case_height = case_config[1];
    case_beats = case_config[3];
    case_quads = case_config[4];
    case_frames = case_config[5];
    if (case_width < 64 || case_width > MAX_WIDTH || case_width % 16 != 0 || case_height < 8 ||
        case_height > 8188 || case_height % 4 != 0 || case_beats < 1 || case_beats >= MAX_BEATS ||
        case_quads < 1 || case_quads >= MAX_QUADS || case_frames < 1 || case_frames > MAX_CONFIG - 8) begin
      report_error($sformatf("case %s: config.hex is missing or unreadable", name));
      finish_run();
    end
    if (case_frames > 1) begin
      for (int f = 0; f < case_frames; f++) begin
        frame_bank[f] = case_config[6 + f] & 1;
      end
      field = 6 + case_frames;
    end else begin
      frame_bank[0] = case_config[2] & 1;
      field = 6;
    end
    case_rewrites = case_config[field] == 32'hFFFF_FFFF ? 0 : case_config[field];
    if (case_rewrites > MAX_REWRITE) begin
      report_error($sformatf("case %s: %0d rewritten words", name, case_rewrites));
      finish_run();
    end
    if (case_rewrites > 0) begin
      $readmemh({folder, "rewrite.hex"}, rewrite_words);
    end

    // Give each frame its own size where the case lists them, else the case's
    sizes = case_config[field + 1] == 32'hFFFF_FFFF ? 0 : case_config[field + 1];
    if (sizes != 0 && (sizes != case_frames || field + 2 + 2 * sizes > MAX_CONFIG)) begin
      report_error($sformatf("case %s: %0d frame sizes for %0d frames", name, sizes, case_frames));
      finish_run();
    end
    case_widest = 0;
    frame_quad_first[0] = 0;
    for (int f = 0; f < case_frames; f++) begin
      frame_width[f] = sizes == 0 ? case_width : case_config[field + 2 + 2 * f];
      frame_height[f] = sizes == 0 ? case_height : case_config[field + 3 + 2 * f];
      if (frame_width[f] < 64 || frame_width[f] > MAX_WIDTH || frame_width[f] % 16 != 0 || frame_height[f] < 8 ||
          frame_height[f] > 8188 || frame_height[f] % 4 != 0) begin
        report_error($sformatf("case %s: frame %0d is %0d x %0d", name, f, frame_width[f], frame_height[f]));
        finish_run();
      end
      if (frame_width[f] > case_widest) begin
        case_widest = frame_width[f];
      end
      frame_quad_first[f + 1] = frame_quad_first[f] + (frame_width[f] / 2) * (frame_height[f] / 2);
    end
    if (frame_width[0] != case_width || frame_height[0] != case_height) begin
      report_error($sformatf("case %s: frame 0 is %0d x %0d in a case of %0d x %0d", name, frame_width[0],
                             frame_height[0], case_width, case_height));
    end

    // Check that every file holds what config.hex announces
    if (input_beats[case_beats - 1][67:66] != 2'b00 || input_beats[case_beats][67:66] != 2'b11) begin
      report_error($sformatf("case %s: input.hex does not hold %0d beats", name, case_beats));
    end
    if (expect_quads[case_quads - 1][99:98] != 2'b00 || expect_quads[case_quads][99:98] != 2'b11) begin
      report_error($sformatf("case %s: expect.hex does not hold %0d quads", name, case_quads));
    end
    if ($isunknown(weight_words[0]) || $isunknown(weight_words[2 * BANK_WORDS - 1])) begin
      report_error($sformatf("case %s: weights.hex does not hold %0d words", name, 2 * BANK_WORDS));
    end
    frame_quads = (case_width / 2) * (case_height / 2);
    if (case_quads != frame_quad_first[case_frames]) begin
      report_error($sformatf("case %s: %0d quads for %0d frames of %0d in all", name, case_quads, case_frames,
                             frame_quad_first[case_frames]));
    end

    // Find the frames
    frame = 0;
    for (int i = 0; i < case_beats; i++) begin
      if (input_beats[i][65]) begin
        if (frame < case_frames) begin
          frame_first_beat[frame] = i;
        end
        frame++;
      end
    end
    if (frame != case_frames) begin
      report_error($sformatf("case %s: %0d starts of frame for %0d frames", name, frame, case_frames));
      finish_run();
    end
    frame_first_beat[case_frames] = case_beats;
    for (int f = 0; f < case_frames; f++) begin
      frame_whole[f] = input_frame_whole(f);
    end
    $display("case %s: W=%0d H=%0d frames=%0d beats=%0d quads=%0d status %02h", name, case_width, case_height,
             case_frames, case_beats, case_quads, input_flags(0, case_beats));
  endtask

  // configuration ring
  localparam int CMD_REQUEST      = 0;
  localparam int CMD_SEND         = 1;
  localparam int CMD_FOREIGN      = 2;
  localparam int CMD_AWAIT        = 3;
  localparam int CMD_IDLE         = 4;
  localparam int CMD_DRAIN        = 5;
  localparam int CMD_WEIGHT_WRITE = 6;
  localparam int CMD_WEIGHT_READ  = 7;
  localparam int RESULTS          = 4096;
  localparam logic [7:0] RESULT_ANY = 8'hFE;

  // resets that a packet can carry, counted in ring cycles from its first byte
  localparam int CARRY_NONE = 0;
  localparam int CARRY_RING = 1;
  localparam int CARRY_CORE = 2;
  localparam int CARRY_BOTH = 3;

  typedef struct packed {
    logic [3:0]   kind;
    logic [3:0]   op;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [127:0] word;
    logic [7:0]   expected;
    logic [7:0]   bytes;
    logic [15:0]  count;
    logic [1:0]   carry;
    logic [7:0]   carry_cycle;
    logic         in_reset;
  } ring_command;

  // ring input bytes: {ticket + 1, sent during a ring reset, valid, data}
  typedef struct packed {
    logic [31:0] ticket;
    logic        in_reset;
    logic        valid;
    logic [7:0]  data;
  } ring_byte;

  // the driver's queue of ring input bytes
  ring_byte     ring_tx [$];
  int           ring_tx_count = 0;
  logic [63:0]  ring_rx_packet = '0;
  int           ring_rx_bytes  = 0;
  logic [63:0]  response_queue [$];
  int           responses_seen = 0;
  logic [63:0]  forward_queue [$];
  int           forward_ticket [$];
  int           forward_queue_count = 0;
  logic [63:0]  ring_last_response = '0;
  real          response_seen_ns   = 0.0;
  bit           ring_loss_expected = 1'b0;
  int           forward_delay_last = 0;
  int           forward_delay_max  = 0;
  int           forwarded_count    = 0;
  ring_command  commands [$];
  int           ring_issued  = 0;
  int           ring_done    = 0;
  int           ring_flushes = 0;
  logic [31:0]  result_value [0:RESULTS-1];
  logic [7:0]   result_status [0:RESULTS-1];
  logic [127:0] result_word [0:RESULTS-1];
  int           result_cycles [0:RESULTS-1];
  int           ticket_start [0:RESULTS-1];
  int           ticket_carry [0:RESULTS-1];
  int           ticket_carry_cycle [0:RESULTS-1];

  // reset controls
  int ring_reset_left    = 0;
  int ring_settle        = 0;
  int ring_reset_length = 0;
  bit ring_reset_request = 1'b0;
  bit ring_reset_core    = 1'b0;
  int ring_carry_left    = -1;
  int ring_carry_kind    = CARRY_NONE;
  int core_reset_left    = 0;
  int core_reset_length = 0;
  bit core_reset_request = 1'b0;
  int core_releases      = 0;
  bit ring_wait_core     = 1'b0;
  int core_low_clk  = 0;
  int core_low_ring = 0;
  int ring_low_ring = 0;

  // Sort a whole packet into a forwarded one or a response
  task automatic ring_packet_seen(input logic [63:0] packet);
    int delay;
    if (forward_queue.size() != 0 && packet === forward_queue[0]) begin
      delay = ring_cycle - ticket_start[forward_ticket[0] % RESULTS] - 8;
      forward_delay_last = delay;
      if (delay > forward_delay_max) begin
        forward_delay_max = delay;
      end
      if (delay < 1 || delay > 9) begin
        report_error($sformatf("packet %016h forwarded after %0d ring cycles", packet, delay));
      end
      void'(forward_queue.pop_front());
      void'(forward_ticket.pop_front());
      forward_queue_count--;
      forwarded_count++;
    end else if (packet[63:60] == RING_NODE_ID && (packet[59:56] == OP_WRITE_RESPONSE ||
                                                   packet[59:56] == OP_READ_RESPONSE)) begin
      response_queue.push_back(packet);
      responses_seen++;
      response_seen_ns = $realtime;
    end else if (forward_queue.size() != 0) begin
      report_error($sformatf("ring packet %016h seen where %016h was to pass", packet, forward_queue[0]));
    end else begin
      report_error($sformatf("unexpected ring packet %016h", packet));
    end
  endtask

  // Time out a response that does not come
  bit ring_awaiting = 1'b0;
  int ring_timeouts = 0;
  int ring_waited   = 0;
  int ring_progress = 0;

  always @(posedge ring_clk) begin
    if (!ring_awaiting || responses_seen + forwarded_count != ring_progress) begin
      ring_progress = responses_seen + forwarded_count;
      ring_waited = 0;
    end else begin
      ring_waited++;
    end
    if (ring_waited == RESPONSE_LIMIT) begin
      ring_timeouts++;
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    core_low_ring = rst_n === 1'b1 ? 0 : core_low_ring + 1;
    ring_low_ring = ring_rst_n === 1'b1 ? 0 : ring_low_ring + 1;
    if (ring_live) begin
      if (ring_low_ring >= GRACE && ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring_out_valid is %b on the %0d-th edge of ring_rst_n low", ring_out_valid,
                               ring_low_ring));
      end
      if (ring_low_ring != 0) begin
        // Drop a packet that a ring reset cuts
        ring_rx_bytes = 0;
      end else if (ring_out_valid === 1'b1) begin
        ring_rx_packet = {ring_rx_packet[55:0], ring_out_data};
        ring_rx_bytes++;
        if (ring_rx_bytes == 8) begin
          ring_rx_bytes = 0;
          ring_packet_seen(ring_rx_packet);
        end
      end else if (ring_out_valid === 1'b0) begin
        if (ring_rx_bytes != 0) begin
          report_error($sformatf("ring packet broken off after %0d bytes", ring_rx_bytes));
        end
        ring_rx_bytes = 0;
      end else begin
        report_error("ring_out_valid is unknown");
      end
    end
    if (ring_low_ring == 1) begin
      ring_reset_acted();
    end
  end

  // ring driver: one queued byte a ring cycle, the ring reset, and resets carried by a packet
  always @(posedge ring_clk) begin
    ring_byte entry;

    // Count the synchronizer's two edges after a release
    if (ring_settle > 0) begin
      ring_settle--;
    end

    // Assert or count down the ring reset
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      ring_reset_left = ring_reset_length;
      ring_rst_n <= 1'b0;
      if (ring_reset_core) begin
        core_reset_request = 1'b1;
        ring_reset_core = 1'b0;
      end
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        ring_settle = 2;
      end
    end

    // Fire a reset that a packet carries
    if (ring_carry_left == 0) begin
      if (ring_carry_kind != CARRY_CORE) begin
        ring_reset_left = ring_reset_length;
        ring_rst_n <= 1'b0;
      end
      if (ring_carry_kind != CARRY_RING) begin
        core_reset_request = 1'b1;
      end
    end
    if (ring_carry_left >= 0) begin
      ring_carry_left--;
    end

    // Drive the next byte; hold normal bytes while the ring reset lasts
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    if (ring_tx.size() != 0 && (ring_tx[0].in_reset || ((ring_reset_left == 0 && ring_settle == 0) &&
                                                        !(ring_wait_core && core_reset_left > 0)))) begin
      entry = ring_tx.pop_front();
      ring_tx_count--;
      ring_in_valid <= entry.valid;
      ring_in_data <= entry.data;
      if (entry.ticket != 0) begin
        ticket_start[(entry.ticket - 1) % RESULTS] = ring_cycle;
        if (ticket_carry[(entry.ticket - 1) % RESULTS] != CARRY_NONE) begin
          ring_carry_kind = ticket_carry[(entry.ticket - 1) % RESULTS];
          ring_carry_left = ticket_carry_cycle[(entry.ticket - 1) % RESULTS];
          if (ring_carry_left == 0) begin
            // Fire at once, in the packet's first cycle
            if (ring_carry_kind != CARRY_CORE) begin
              ring_reset_left = ring_reset_length;
              ring_rst_n <= 1'b0;
              ring_in_valid <= 1'b0;
            end
            if (ring_carry_kind != CARRY_RING) begin
              core_reset_request = 1'b1;
            end
            ring_carry_left = -1;
          end else begin
            ring_carry_left--;
          end
        end
      end
    end
  end

  // Queue the bytes of a packet for the driver
  task automatic ring_send(input logic [63:0] packet, input int bytes, input int ticket, input bit in_reset);
    ring_byte entry;
    if (bytes == 0) begin
      entry = '0;
      entry.ticket = ticket + 1;
      entry.in_reset = in_reset;
      ring_tx.push_back(entry);
      ring_tx_count++;
    end
    for (int i = 0; i < bytes; i++) begin
      entry.ticket = i == 0 ? ticket + 1 : 0;
      entry.in_reset = in_reset;
      entry.valid = 1'b1;
      entry.data = packet[63 - 8 * i -: 8];
      ring_tx.push_back(entry);
      ring_tx_count++;
    end
  endtask

  // Wait for the next response; a ring reset that flushes it ends the wait without one
  task automatic ring_await(input logic [3:0] op, input logic [15:0] address, output logic [31:0] value,
                            output logic [7:0] result);
    logic [63:0] response;
    int          flushes;
    int          seen;
    int          timeouts;
    flushes = ring_flushes;
    if (response_queue.size() == 0) begin
      seen = responses_seen;
      timeouts = ring_timeouts;
      ring_awaiting = 1'b1;
      wait (responses_seen != seen || ring_timeouts != timeouts || ring_flushes != flushes);
      ring_awaiting = 1'b0;
    end
    value = '0;
    result = RESULT_NONE;
    if (response_queue.size() != 0) begin
      response = response_queue.pop_front();
      ring_accesses++;
      if (op != 4'd0 && (response[59:56] != (op | 4'd8) || response[55:40] != address)) begin
        report_error($sformatf("response %016h does not answer operation %0d at %04h", response, op, address));
      end
      value = response[39:8];
      result = response[7:0];
      ring_last_response = response;
    end else if (ring_flushes == flushes) begin
      report_error($sformatf("no response to operation %0d at %04h", op, address));
      if (!ring_loss_expected) begin
        finish_run();
      end
    end
  endtask

  task automatic ring_exchange(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected, input int ticket, output logic [31:0] value,
                               output logic [7:0] result);
    int flushes;
    if (response_queue.size() != 0) begin
      report_error($sformatf("response %016h came without a request", response_queue[0]));
      response_queue.delete();
    end
    flushes = ring_flushes;
    ring_send({RING_NODE_ID, op, address, data, 8'h00}, 8, ticket, 1'b0);
    ring_await(op, address, value, result);
    if (expected != RESULT_ANY && result != expected && ring_flushes == flushes) begin
      report_error($sformatf("operation %0d at %04h with data %08h: status %0d, expected %0d", op, address, data,
                             result, expected));
    end
  endtask

  logic [127:0] weight_shadow [0:2*BANK_WORDS-1];
  bit           weight_known [0:2*BANK_WORDS-1];
  logic [31:0]  wdata_shadow [0:3];
  bit           wdata_known [0:3];
  int           waddr_shadow = -1;

  // Run one command of the agent
  task automatic ring_execute(input ring_command command, input int ticket);
    logic [31:0]  value;
    logic [7:0]   result;
    logic [127:0] word;
    ring_byte     idle;
    int           timeouts;
    value = '0;
    result = RESULT_NONE;
    ticket_carry[ticket % RESULTS] = command.carry;
    ticket_carry_cycle[ticket % RESULTS] = command.carry_cycle;
    case (int'(command.kind))
      CMD_REQUEST: begin
        ring_exchange(command.op, command.address, command.data, command.expected, ticket, value, result);
      end
      CMD_SEND: begin
        ring_send(command.word[63:0], command.bytes, ticket, command.in_reset);
      end
      CMD_FOREIGN: begin
        forward_queue.push_back(command.word[63:0]);
        forward_ticket.push_back(ticket);
        forward_queue_count++;
        ring_send(command.word[63:0], 8, ticket, command.in_reset);
      end
      CMD_AWAIT: begin
        ring_await(command.op, command.address, value, result);
        result_word[ticket % RESULTS] = {64'd0, ring_last_response};
      end
      CMD_IDLE: begin
        idle = '0;
        idle.in_reset = command.in_reset;
        for (int i = 0; i < command.count; i++) begin
          ring_tx.push_back(idle);
          ring_tx_count++;
        end
      end
      CMD_DRAIN: begin
        wait (ring_tx_count == 0);
        timeouts = ring_timeouts;
        ring_awaiting = 1'b1;
        wait (forward_queue_count == 0 || ring_timeouts != timeouts);
        ring_awaiting = 1'b0;
        if (forward_queue.size() != 0) begin
          report_error($sformatf("%0d ring packets were not passed on, first %016h", forward_queue.size(),
                                 forward_queue[0]));
          forward_queue.delete();
          forward_ticket.delete();
          forward_queue_count = 0;
        end
      end
      CMD_WEIGHT_WRITE: begin
        // Set WADDR and the WDATA words that differ, then write
        if (waddr_shadow != int'(command.address)) begin
          ring_exchange(OP_WRITE, ADDR_WADDR, 32'(command.address), RESULT_DONE, ticket, value, result);
          waddr_shadow = command.address;
        end
        for (int i = 0; i < 4; i++) begin
          if (!wdata_known[i] || wdata_shadow[i] !== command.word[32 * i +: 32]) begin
            ring_exchange(OP_WRITE, ADDR_WDATA0 + 16'(4 * i), command.word[32 * i +: 32], RESULT_DONE, ticket,
                          value, result);
            wdata_shadow[i] = command.word[32 * i +: 32];
            wdata_known[i] = 1'b1;
          end
        end
        ring_exchange(OP_WRITE, ADDR_WCMD, 32'd1, command.expected, ticket, value, result);
        if (result == RESULT_DONE) begin
          weight_shadow[command.address[7:0]] = command.word;
          weight_known[command.address[7:0]] = 1'b1;
          waddr_shadow = (int'(command.address) + 1) % (2 * BANK_WORDS);
        end else begin
          waddr_shadow = -1;
        end
      end
      default: begin
        // Read a weight word through WDATA
        ring_exchange(OP_WRITE, ADDR_WADDR, 32'(command.address), RESULT_DONE, ticket, value, result);
        ring_exchange(OP_WRITE, ADDR_WCMD, 32'd2, RESULT_DONE, ticket, value, result);
        for (int i = 0; i < 4; i++) begin
          ring_exchange(OP_READ, ADDR_WDATA0 + 16'(4 * i), 32'd0, RESULT_DONE, ticket, value, result);
          word[32 * i +: 32] = value;
          wdata_shadow[i] = value;
          wdata_known[i] = 1'b1;
        end
        waddr_shadow = command.address;
        result_word[ticket % RESULTS] = word;
      end
    endcase
    result_value[ticket % RESULTS] = value;
    result_status[ticket % RESULTS] = result;
  endtask

  // Serve the commands in order
  initial begin : ring_agent
    ring_command command;
    int          start;
    forever begin
      wait (ring_issued > ring_done);
      command = commands.pop_front();
      start = ring_cycle;
      ring_execute(command, ring_done);
      result_cycles[ring_done % RESULTS] = ring_cycle - start;
      ring_done++;
    end
  end

  function automatic ring_command new_command(input int kind);
    ring_command command;
    command = '0;
    command.kind = 4'(kind);
    command.expected = RESULT_DONE;
    return command;
  endfunction

  // Queue a command and hand back its ticket
  function automatic int ring_push(input ring_command command);
    commands.push_back(command);
    ring_issued++;
    return ring_issued - 1;
  endfunction

  task automatic ring_wait(input int ticket);
    wait (ring_done > ticket);
  endtask

  function automatic int push_request(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                                      input logic [7:0] expected, input int carry = CARRY_NONE,
                                      input int carry_cycle = 0);
    ring_command command;
    command = new_command(CMD_REQUEST);
    command.op = op;
    command.address = address;
    command.data = data;
    command.expected = expected;
    command.carry = 2'(carry);
    command.carry_cycle = 8'(carry_cycle);
    return ring_push(command);
  endfunction

  function automatic int push_packet(input int kind, input logic [63:0] packet, input int bytes,
                                     input bit in_reset = 1'b0, input int carry = CARRY_NONE,
                                     input int carry_cycle = 0);
    ring_command command;
    command = new_command(kind);
    command.word = {64'd0, packet};
    command.bytes = 8'(bytes);
    command.in_reset = in_reset;
    command.carry = 2'(carry);
    command.carry_cycle = 8'(carry_cycle);
    return ring_push(command);
  endfunction

  function automatic int push_await(input logic [3:0] op, input logic [15:0] address);
    ring_command command;
    command = new_command(CMD_AWAIT);
    command.op = op;
    command.address = address;
    return ring_push(command);
  endfunction

  function automatic int push_idle(input int cycles, input bit in_reset = 1'b0);
    ring_command command;
    command = new_command(CMD_IDLE);
    command.count = 16'(cycles);
    command.in_reset = in_reset;
    return ring_push(command);
  endfunction

  function automatic int push_weight(input int kind, input int address, input logic [127:0] word,
                                     input logic [7:0] expected);
    ring_command command;
    command = new_command(kind);
    command.address = 16'(address);
    command.word = word;
    command.expected = expected;
    return ring_push(command);
  endfunction

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [7:0] expected = RESULT_DONE);
    ring_wait(push_request(OP_WRITE, address, data, expected));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    int ticket;
    ticket = push_request(OP_READ, address, 32'd0, RESULT_DONE);
    ring_wait(ticket);
    value = result_value[ticket % RESULTS];
  endtask

  task automatic ring_read_check(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    int ticket;
    ticket = push_request(OP_READ, address, 32'd0, RESULT_DONE);
    ring_wait(ticket);
    if ((result_value[ticket % RESULTS] & mask) !== (expected & mask)) begin
      report_error($sformatf("register %04h reads %08h, expected %08h under mask %08h", address,
                             result_value[ticket % RESULTS], expected, mask));
    end
  endtask

  // Change the ring clock between accesses
  // With +ring_full_period the ring clock stays at its specified period, as the power run needs.
  task automatic set_ring_period(input real period);
    int edge_count;
    if ($test$plusargs("ring_full_period")) begin
      period = RING_NS;
    end
    wait (ring_tx_count == 0 && ring_done == ring_issued);
    edge_count = ring_cycle;
    wait (ring_cycle > edge_count);
    ring_ns = period;
    ring_follows_clk = period == RING_FAST_NS;
    wait (ring_cycle > edge_count + 2);
  endtask

  // Poll ID until the ring side no longer sees the core in reset
  task automatic wait_core_ready();
    int ticket;
    for (int tries = 0; tries < 40; tries++) begin
      ticket = push_request(OP_READ, ADDR_ID, 32'd0, RESULT_ANY);
      ring_wait(ticket);
      if (result_status[ticket % RESULTS] == RESULT_DONE) begin
        if (result_value[ticket % RESULTS] !== CHIP_ID) begin
          report_error($sformatf("ID reads %08h", result_value[ticket % RESULTS]));
        end
        return;
      end
      if (result_status[ticket % RESULTS] != RESULT_RESET) begin
        report_error($sformatf("read of ID after a reset: status %0d", result_status[ticket % RESULTS]));
        return;
      end
    end
    report_error("the ring still reports the core in reset");
  endtask

  // registers and weight store
  int ctrl_shadow        = -1;
  bit tready_must_be_low = 1'b0;

  initial begin
    for (int i = 0; i < 2 * BANK_WORDS; i++) begin
      weight_known[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      wdata_known[i] = 1'b0;
    end
  end

  // Forget the core registers after a core reset
  task automatic forget_core_registers();
    for (int i = 0; i < 4; i++) begin
      wdata_known[i] = 1'b0;
    end
    waddr_shadow = -1;
    ctrl_shadow = 0;
  endtask

  task automatic set_ctrl(input bit enable, input int bank, input bit inject = 1'b0);
    logic [31:0] value;
    value = {29'd0, inject, bank[0], enable};
    if (ctrl_shadow == int'(value) && !inject) begin
      return;
    end
    if (enable) begin
      tready_must_be_low = 1'b0;
    end
    ring_write(ADDR_CTRL, value);
    ctrl_shadow = inject ? -1 : int'(value);
    if (!enable) begin
      tready_must_be_low = 1'b1;
    end
  endtask

  task automatic write_weight(input int address, input logic [127:0] word, input logic [7:0] expected = RESULT_DONE);
    ring_wait(push_weight(CMD_WEIGHT_WRITE, address, word, expected));
  endtask

  task automatic check_weight(input int address, input logic [127:0] expected);
    int ticket;
    ticket = push_weight(CMD_WEIGHT_READ, address, 128'd0, RESULT_DONE);
    ring_wait(ticket);
    if (result_word[ticket % RESULTS] !== expected) begin
      report_error($sformatf("weight word %0d reads %032h, expected %032h", address, result_word[ticket % RESULTS],
                             expected));
    end
  endtask

  // Read a weight word that may hold either of two values, and tell whether it holds the first
  task automatic check_weight_either(input int address, input logic [127:0] first, input logic [127:0] second,
                                     output bit is_first);
    int ticket;
    ticket = push_weight(CMD_WEIGHT_READ, address, 128'd0, RESULT_DONE);
    ring_wait(ticket);
    is_first = result_word[ticket % RESULTS] === first;
    if (!is_first && result_word[ticket % RESULTS] !== second) begin
      report_error($sformatf("weight word %0d reads %032h, expected %032h or %032h", address,
                             result_word[ticket % RESULTS], first, second));
    end
    weight_shadow[address] = result_word[ticket % RESULTS];
    weight_known[address] = 1'b1;
  endtask

  // Write the words of a bank that the engine reads, skipping words already in place
  task automatic load_bank(input int bank);
    int address;
    int written;
    int ticket;
    written = 0;
    ticket = -1;
    for (int word = 0; word < USED_WORDS; word++) begin
      address = bank * BANK_WORDS + word;
      if (!weight_known[address] || weight_shadow[address] !== weight_words[address]) begin
        ticket = push_weight(CMD_WEIGHT_WRITE, address, weight_words[address], RESULT_DONE);
        written++;
      end
    end
    if (ticket >= 0) begin
      ring_wait(ticket);
    end
    $display("bank %0d: %0d words written at %0.1f us", bank, written, $realtime / 1000.0);
  endtask

  // Read STATUS, compare the sticky bits and clear them
  task automatic check_status(input logic [5:0] expected, input string when);
    logic [31:0] value;
    ring_read(ADDR_STATUS, value);
    if (value[5:0] !== expected) begin
      report_error($sformatf("%s: STATUS reads %08h, expected sticky bits %02h", when, value, expected));
    end
    if (value[5:0] != 6'd0) begin
      ring_write(ADDR_STATUS, {26'd0, value[5:0]});
      ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_003F);
    end
  endtask

  // streams

  bit source_on            = 1'b0;
  int source_mode          = SOURCE_PACED;
  int source_percent       = 50;
  int source_index         = 0;
  int source_end           = 0;
  int source_allow         = 0;
  int source_start_cycle   = 0;
  int source_offer_cycle   = -1000;
  int source_pause_beat    = -1;
  int source_pause_cycles  = 0;
  int source_resume_cycle  = 0;
  bit source_holding       = 1'b0;
  bit source_restart       = 1'b0;
  int source_restart_index = 0;
  int sof_accepted         = 0;
  bit source_arm           = 1'b0;

  // Replay the last frame of a case: beat and quad indices past the case's end wrap to the start of that frame
  function automatic logic [67:0] case_beat(input int index);
    int first;
    first = frame_first_beat[case_frames - 1];
    if (index < case_beats) begin
      return input_beats[index];
    end
    return input_beats[first + (index - first) % (case_beats - first)];
  endfunction

  function automatic int case_position(input int index);
    int first;
    first = frame_quad_first[case_frames - 1];
    if (index < case_quads) begin
      return index;
    end
    return first + (index - first) % (case_quads - first);
  endfunction

  function automatic bit source_may_offer();
    if (!source_on || source_index >= source_end || clk_cycle < source_start_cycle) begin
      return 1'b0;
    end
    if (case_beat(source_index)[65] && sof_accepted >= source_allow) begin
      return 1'b0;
    end
    if (clk_cycle < source_resume_cycle) begin
      return 1'b0;
    end
    case (source_mode)
      SOURCE_PACED: return clk_cycle >= source_offer_cycle + 8;
      SOURCE_BURST: return 1'b1;
      default: return $urandom_range(99) < source_percent;
    endcase
  endfunction

  // stream source
  always @(posedge clk) begin
    // Start an armed source in the cycle that releases the core reset
    if (source_arm && core_reset_left == 1 && !core_reset_request) begin
      source_arm = 1'b0;
      source_start_cycle = 0;
    end
    if (source_restart) begin
      source_index = source_restart_index;
      source_holding = 1'b0;
      source_offer_cycle = -1000;
      source_resume_cycle = 0;
      sof_accepted = 0;
      source_restart = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else begin
      // A paced source keeps its 8-cycle gap from the transfer of a held beat, as a fixed-rate source would
      if (source_holding && s_axis_tready === 1'b1) begin
        if (case_beat(source_index)[65]) begin
          sof_accepted++;
        end
        source_index++;
        source_holding = 1'b0;
        source_offer_cycle = clk_cycle - 1;
      end

      // Pause before a chosen beat, then send the rest as a burst
      if (!source_holding && source_on && source_index == source_pause_beat) begin
        source_pause_beat = -1;
        source_resume_cycle = clk_cycle + source_pause_cycles;
        source_mode = SOURCE_BURST;
      end
      if (!source_holding) begin
        if (source_may_offer()) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= case_beat(source_index)[65:0];
          source_holding = 1'b1;
          source_offer_cycle = clk_cycle;
        end else begin
          // Fill idle cycles with noise that a beat must never take
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= {$urandom, $urandom};
          s_axis_tuser <= 1'($urandom_range(1));
          s_axis_tlast <= 1'($urandom_range(1));
        end
      end
    end
  end

  int sink_mode    = SINK_ALWAYS;
  int sink_percent = 100;
  int sink_step    = 0;
  int sink_count   = 0;

  // Hold quad sink_hold_position of each frame (counted from its tuser quad) until sink_release_cycle
  bit sink_hold          = 1'b0;
  int sink_hold_position = 0;
  int sink_release_cycle = 0;
  int sink_position      = 0;

  // Ready periods of the sweep, each held for 40 pulses; a period above 8 cycles fills the output FIFO. The first 16
  // pulses at 61 come every 127 cycles instead, longer than a slot and its stall, so no quad leaves between the
  // release of the stall and the next batch, which then needs every FIFO entry that the stall threshold keeps free.
  function automatic int sweep_period(input int step);
    case ((step / 40) % 6)
      0: return 11;
      1: return 13;
      2: return 7;
      3: return 17;
      4: return step % 40 < 16 ? 127 : 61;
      default: return 19;
    endcase
  endfunction

  // stream sink
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      sink_position = m_axis_tuser === 1'b1 ? 1 : sink_position + 1;
    end
    case (sink_mode)
      SINK_ALWAYS: begin
        m_axis_tready <= 1'b1;
      end
      SINK_RANDOM: begin
        m_axis_tready <= $urandom_range(99) < sink_percent;
      end
      SINK_PAUSES: begin
        m_axis_tready <= clk_cycle % PAUSE_PERIOD < PAUSE_READY;
      end
      default: begin
        // Pulse ready once a period
        if (sink_count <= 0) begin
          sink_step++;
          sink_count = sweep_period(sink_step);
        end
        sink_count--;
        m_axis_tready <= sink_count == 0;
      end
    endcase
    if (sink_hold && sink_position == sink_hold_position && clk_cycle < sink_release_cycle) begin
      m_axis_tready <= 1'b0;
    end
  end

  // Count the input stalls that output backpressure causes, and the cycles in which a beat waits
  int   input_stalls = 0;
  int   input_held   = 0;
  logic input_ready_last = 1'b0;

  always @(posedge clk) begin
    if (bench_live && s_axis_tvalid && !s_axis_tready && input_ready_last) begin
      input_stalls++;
    end
    if (bench_live && s_axis_tvalid && s_axis_tready !== 1'b1) begin
      input_held++;
    end
    input_ready_last = s_axis_tready;
  end

  // Count the cycles in which the sink was ready and no quad was offered
  int sink_starved = 0;

  always @(posedge clk) begin
    if (bench_live && m_axis_tready === 1'b1 && m_axis_tvalid !== 1'b1) begin
      sink_starved++;
    end
  end

  int scoreboard_index  = 0;
  int scoreboard_end    = 0;
  int output_frame_ends = 0;
  int quad_cycle [0:MAX_QUADS-1];
  int quad_starved [0:MAX_QUADS-1];
  int quad_held [0:MAX_QUADS-1];

  function automatic string quad_fields(input logic [99:0] expected, input logic [99:0] got);
    string names [0:7];
    string text;
    names = '{"R", "Gr", "Gb", "B", "Y0", "Y1", "Y2", "Y3"};
    text = "";
    for (int i = 0; i < 8; i++) begin
      if (expected[12 * i +: 12] !== got[12 * i +: 12]) begin
        text = {text, $sformatf(" %s %0d/%0d", names[i], expected[12 * i +: 12], got[12 * i +: 12])};
      end
    end
    if (expected[96] !== got[96]) begin
      text = {text, $sformatf(" tlast %b/%b", expected[96], got[96])};
    end
    if (expected[97] !== got[97]) begin
      text = {text, $sformatf(" tuser %b/%b", expected[97], got[97])};
    end
    return text;
  endfunction

  task automatic check_quad(input logic [99:0] got);
    logic [99:0] expected;
    int          frame;
    int          position;
    if (scoreboard_index >= scoreboard_end) begin
      report_error($sformatf("case %s: extra quad %025h after quad %0d", case_name, got, scoreboard_index));
      return;
    end
    expected = expect_quads[case_position(scoreboard_index)];
    frame = 0;
    while (frame < case_frames - 1 && case_position(scoreboard_index) >= frame_quad_first[frame + 1]) begin
      frame++;
    end
    if (case_position(scoreboard_index) + 1 == frame_quad_first[frame + 1]) begin
      output_frame_ends++;
    end
    if (got !== expected) begin
      position = case_position(scoreboard_index) - frame_quad_first[frame];
      report_error($sformatf("case %s quad %0d (frame %0d, x0 %0d, y0 %0d): expected %025h got %025h, expected/got:%s",
                             case_name, scoreboard_index, frame, 2 * (position % (frame_width[frame] / 2)),
                             2 * (position / (frame_width[frame] / 2)), expected, got, quad_fields(expected, got)));
    end
    quad_cycle[scoreboard_index] = clk_cycle;
    quad_starved[scoreboard_index] = sink_starved;
    quad_held[scoreboard_index] = input_held;
    scoreboard_index++;
    quads_checked++;
  endtask

  // scoreboard
  always @(posedge clk) begin
    if (bench_live && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      check_quad({2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
  end

  // Keep the input closed while the engine is disabled
  always @(posedge clk) begin
    if (bench_live && tready_must_be_low && rst_n === 1'b1 && s_axis_tready !== 1'b0) begin
      report_error("s_axis_tready is high while CTRL.enable is low");
    end
  end

  // Point the source and the scoreboard at a range of the case
  task automatic stream_setup(input int first_beat, input int end_beat, input int first_quad, input int end_quad);
    source_on = 1'b0;
    source_restart_index = first_beat;
    source_restart = 1'b1;
    wait (!source_restart);
    source_end = end_beat;
    source_allow = 0;
    source_start_cycle = 0;
    scoreboard_index = first_quad;
    scoreboard_end = end_quad;
  endtask

  // End the run when a stream that is waited on makes no progress
  int stream_waiters  = 0;
  int stream_progress = 0;
  int stream_seen     = 0;

  always @(posedge clk) begin
    if (scoreboard_index + source_index + sof_accepted != stream_seen) begin
      stream_seen = scoreboard_index + source_index + sof_accepted;
      stream_progress = clk_cycle;
    end
    if (stream_waiters == 0) begin
      stream_progress = clk_cycle;
    end else if (clk_cycle - stream_progress > 40000 + 16 * case_widest) begin
      report_error($sformatf("case %s: streams stuck, %0d beats and %0d of %0d quads", case_name, source_index,
                             scoreboard_index, scoreboard_end));
      finish_run();
    end
  end

  task automatic wait_quads(input int count);
    stream_waiters++;
    wait (scoreboard_index >= count);
    stream_waiters--;
  endtask

  task automatic wait_sof(input int count);
    stream_waiters++;
    wait (sof_accepted >= count);
    stream_waiters--;
  endtask

  task automatic wait_beats(input int index);
    stream_waiters++;
    wait (source_index >= index);
    stream_waiters--;
  endtask

  // Idle and check that nothing more leaves
  task automatic check_quiet(input int cycles);
    int last;
    last = clk_cycle + cycles;
    wait (clk_cycle >= last);
  endtask

  // Load the case's banks and frame size with the engine disabled
  task automatic prepare_case(input string name);
    bit needed [0:1];
    load_case(name);
    needed[0] = case_rewrites > 0;
    needed[1] = case_rewrites > 0;
    for (int f = 0; f < case_frames; f++) begin
      needed[frame_bank[f]] = 1'b1;
    end
    set_ctrl(1'b0, 0);
    for (int bank = 0; bank < 2; bank++) begin
      if (needed[bank]) begin
        load_bank(bank);
      end
    end
    ring_write(ADDR_WIDTH, case_width);
    ring_write(ADDR_HEIGHT, case_height);
  endtask

  // Stream frames of the case on their banks; back to back, or one at a time with STATUS checked after each
  task automatic run_frames(input int first, input int count, input bit back_to_back);
    logic [5:0] flags;
    int         checked_beat;
    checked_beat = first == 0 ? 0 : frame_first_beat[first];
    for (int f = first; f < first + count; f++) begin
      set_ctrl(1'b1, frame_bank[f]);
      source_allow = f - first + 1;
      source_on = 1'b1;
      wait_sof(f - first + 1);
      if (!back_to_back && frame_whole[f]) begin
        wait_quads(frame_quad_first[f + 1]);
        wait_beats(frame_first_beat[f + 1]);
        check_quiet(100);
        flags = input_flags(checked_beat, frame_first_beat[f + 1]);
        check_status(flags, $sformatf("case %s frame %0d", case_name, f));
        checked_beat = frame_first_beat[f + 1];
      end
    end
    wait_quads(scoreboard_end);
    wait_beats(source_end);
    check_quiet(200);
    check_status(input_flags(checked_beat, source_end), $sformatf("case %s", case_name));
  endtask

  // Run a whole prepared case
  task automatic run_case(input int source_pattern, input int sink_pattern, input bit back_to_back);
    source_mode = source_pattern;
    sink_mode = sink_pattern;
    stream_setup(0, case_beats, 0, case_quads);
    run_frames(0, case_frames, back_to_back);
    $display("case %s: %0d quads checked at %0.1f us", case_name, case_quads, $realtime / 1000.0);
  endtask

  // Cycles per quad between the first quads of two quad rows of a frame; the last quad row needs no new input rows,
  // so a window that ends there would show the engine's rate rather than the source's
  function automatic real quad_rate(input int frame, input int first_row, input int last_row);
    int per_row;
    int base;
    per_row = frame_width[frame] / 2;
    base = frame_quad_first[frame];
    return real'(quad_cycle[base + last_row * per_row] - quad_cycle[base + first_row * per_row]) /
           real'((last_row - first_row) * per_row);
  endfunction

  // resets

  // Book-keeping once a core reset has reached the ports
  task automatic core_reset_acted();
    scoreboard_end = scoreboard_index;
    sink_position = 0;
    source_on = 1'b0;
    source_arm = 1'b0;
    source_restart_index = 0;
    source_restart = 1'b1;
    forget_core_registers();
  endtask

  // Book-keeping once a ring reset has reached the node
  logic [63:0] flushed_responses [$];

  task automatic ring_reset_acted();
    flushed_responses = response_queue;
    response_queue.delete();
    forward_queue.delete();
    forward_ticket.delete();
    forward_queue_count = 0;
    ring_flushes++;
  endtask

  // core reset controller
  bit core_release_request = 1'b0;

  always @(posedge clk) begin
    core_low_clk = rst_n === 1'b1 ? 0 : core_low_clk + 1;
    if (core_low_clk == GRACE && bench_live) begin
      core_reset_acted();
    end
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      core_reset_left <= core_reset_length;
      rst_n <= 1'b0;
    end else if (core_reset_left > 1 && core_release_request) begin
      core_release_request = 1'b0;
      core_reset_left <= 1;
    end else if (core_reset_left > 0) begin
      core_reset_left <= core_reset_left - 1;
      if (core_reset_left == 1) begin
        rst_n <= 1'b1;
        core_releases++;
      end
    end
  end

  // Minimum reset lengths in edges of each clock
  function automatic real ring_period();
    return ring_follows_clk ? clk_ns : ring_ns;
  endfunction

  function automatic int core_reset_edges();
    return RESET_CLK > $rtoi($ceil(RESET_RING * ring_period() / clk_ns)) ?
           RESET_CLK : $rtoi($ceil(RESET_RING * ring_period() / clk_ns));
  endfunction

  function automatic int ring_reset_edges();
    return RESET_RING > $rtoi($ceil(RESET_CLK * clk_ns / ring_period())) ?
           RESET_RING : $rtoi($ceil(RESET_CLK * clk_ns / ring_period()));
  endfunction

  // Point the source at the frame's first beat, to be offered in the cycle that ends the core reset
  task automatic arm_source();
    scoreboard_index = 0;
    scoreboard_end = case_quads;
    source_end = case_beats;
    source_allow = 1;
    source_start_cycle = 32'h7FFF_FFFF;
    source_on = 1'b1;
    source_arm = 1'b1;
  endtask

  // Start a core reset, alone or with the ring reset, and wait until it has reached the ports
  task automatic start_core_reset(input int edges, input bit ring_too);
    int flushes;
    flushes = ring_flushes;
    if (ring_too) begin
      ring_reset_length = ring_reset_edges();
      core_reset_length = edges;
      ring_reset_core = 1'b1;
      ring_reset_request = 1'b1;
    end else begin
      core_reset_length = edges;
      core_reset_request = 1'b1;
    end
    wait (core_low_clk >= GRACE && (!ring_too || ring_flushes > flushes));
    tready_must_be_low = 1'b1;
  endtask

  // Queue a register write for the first ring cycles after the core reset and check how it was answered
  task automatic write_after_core_reset(input logic [15:0] address, input logic [31:0] data);
    int ticket;
    ring_wait_core = 1'b1;
    ring_loss_expected = 1'b1;
    ticket = push_request(OP_WRITE, address, data, RESULT_ANY);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    check_first_access(ticket, OP_WRITE, address, data);
    ring_wait_core = 1'b0;
    if (result_status[ticket % RESULTS] == RESULT_RESET) begin
      $display("write of %04h just after a core reset: status 1", address);
      wait_core_ready();
      ring_write(address, data);
    end else if (result_status[ticket % RESULTS] != RESULT_DONE) begin
      report_error($sformatf("write of %04h just after a core reset: status %0d", address,
                             result_status[ticket % RESULTS]));
    end
  endtask

  // Check an access sent in the first ring cycle after a ring reset; if the node lost it, reset the ring again,
  // let it settle and repeat the access, so that the rest of the run still tests something
  task automatic check_first_access(input int ticket, input logic [3:0] op, input logic [15:0] address,
                                    input logic [31:0] data);
    int retry;
    ring_wait(ticket);
    ring_loss_expected = 1'b0;
    if (result_status[ticket % RESULTS] == RESULT_NONE) begin
      report_error($sformatf("the node lost a packet sent in the first ring cycle after a ring reset (%0d at %04h)",
                             op, address));
      start_ring_reset(ring_reset_edges());
      wait (ring_rst_n === 1'b1);
      ring_wait(push_idle(RESET_RING + 2));
      response_queue.delete();
      retry = push_request(op, address, data, RESULT_DONE);
      ring_wait(retry);
      result_value[ticket % RESULTS] = result_value[retry % RESULTS];
      result_status[ticket % RESULTS] = result_status[retry % RESULTS];
    end
  endtask

  // Start a ring reset of the given length and wait until it has flushed the ring
  task automatic start_ring_reset(input int edges);
    int flushes;
    flushes = ring_flushes;
    ring_reset_length = edges;
    ring_reset_request = 1'b1;
    wait (ring_flushes > flushes);
  endtask

  // frame done

  // Poll STATUS as a driver that counts frames does, clearing bit 6 whenever it reads 1. The same reads also count
  // the falls of frame in progress that a driver polling only bit 9 would have taken for frame ends.
  bit poll_run       = 1'b0;
  bit poll_busy      = 1'b0;
  int poll_reads     = 0;
  int poll_done_ends = 0;
  int poll_busy_ends = 0;

  initial begin : status_poll
    logic [31:0] value;
    bit          in_frame;
    forever begin
      wait (poll_run);
      poll_busy = 1'b1;
      in_frame = 1'b0;
      while (poll_run) begin
        ring_read(ADDR_STATUS, value);
        poll_reads++;
        if (in_frame && !value[STATUS_IN_FRAME]) begin
          poll_busy_ends++;
        end
        in_frame = value[STATUS_IN_FRAME];
        if (value[STATUS_FRAME_DONE]) begin
          poll_done_ends++;
          ring_write(ADDR_STATUS, 32'h0000_0040);
        end
      end
      poll_busy = 1'b0;
    end
  end

  task automatic start_poll();
    poll_done_ends = 0;
    poll_busy_ends = 0;
    poll_run = 1'b1;
  endtask

  // Stop polling after two more reads, so that the last frame end is read as well
  task automatic stop_poll();
    int reads;
    reads = poll_reads;
    wait (poll_reads >= reads + 2);
    poll_run = 1'b0;
    wait (!poll_busy);
  endtask

  // Compare the frame ends that the poll saw with the frames sent and the frame ends seen on m_axis
  task automatic judge_poll(input string label, input int frames, input int output_ends);
    $display("%s: %0d frames sent, %0d ends seen on STATUS[6], %0d seen on STATUS[9], %0d on m_axis", label, frames,
             poll_done_ends, poll_busy_ends, output_ends);
    if (poll_done_ends != frames || output_ends != frames) begin
      report_error($sformatf("%s: %0d frames sent, but %0d frame ends seen on STATUS[6] and %0d on m_axis", label,
                             frames, poll_done_ends, output_ends));
    end
  endtask

  task automatic clear_frame_done();
    ring_write(ADDR_STATUS, 32'h0000_0040);
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);
  endtask

  // Start the prepared single-frame case with its last quad held at the sink, and wait until that quad is offered
  task automatic start_held_frame();
    sink_hold_position = frame_quads - 1;
    sink_release_cycle = 32'h7FFF_FFFF;
    sink_hold = 1'b1;
    start_frame(SOURCE_BURST, SINK_ALWAYS);
    wait_quads(case_quads - 1);
    stream_waiters++;
    wait (m_axis_tvalid === 1'b1);
    stream_waiters--;
  endtask

  // Frame done on the replayed last frame of the prepared case

  int held_first_quad = 0;
  int held_quads      = 0;
  int held_frame      = 0;

  // Wait until the last quad of the next replayed frame is offered and held
  task automatic wait_held();
    wait_quads(held_first_quad + (held_frame + 1) * held_quads - 1);
    stream_waiters++;
    wait (m_axis_tvalid === 1'b1);
    stream_waiters--;
  endtask

  // Release the held quad after delay cycles, wait for its transfer and hold the next frame's last quad again
  task automatic release_held(input int delay);
    sink_release_cycle = clk_cycle + delay;
    wait_quads(held_first_quad + (held_frame + 1) * held_quads);
    sink_release_cycle = 32'h7FFF_FFFF;
    held_frame++;
  endtask

  // Send a request to STATUS and release the held last quad delay cycles after it is queued, with the ring clock
  // on the core clock so that the request reaches the core a fixed number of cycles after its first byte. Return
  // bit 6 as the read returned it, or as a read after the write finds it.
  task automatic aimed_access(input logic [3:0] op, input int delay, output bit done, output int cycles);
    logic [31:0] value;
    int          ticket;
    wait_held();
    clear_frame_done();
    @(negedge clk);
    sink_release_cycle = clk_cycle + delay;
    ticket = push_request(op, ADDR_STATUS, op == OP_WRITE ? 32'h0000_0040 : 32'd0, RESULT_DONE);
    ring_wait(ticket);
    cycles = result_cycles[ticket % RESULTS];
    release_held(0);
    if (op == OP_READ) begin
      value = result_value[ticket % RESULTS];
    end else begin
      ring_read(ADDR_STATUS, value);
    end
    done = value[STATUS_FRAME_DONE];
  endtask

  // Play the last frame of the prepared case again count times back to back
  task automatic replay_last_frame(input int count);
    int first_beat;
    first_beat = frame_first_beat[case_frames - 1];
    held_first_quad = frame_quad_first[case_frames - 1];
    held_quads = case_quads - held_first_quad;
    held_frame = 0;
    source_mode = SOURCE_BURST;
    sink_mode = SINK_ALWAYS;
    stream_setup(first_beat, first_beat + count * (case_beats - first_beat), held_first_quad,
                 held_first_quad + count * held_quads);
    set_ctrl(1'b1, frame_bank[case_frames - 1]);
    source_allow = count;
    source_on = 1'b1;
  endtask

  // Frame done on the last frame of the prepared case, replayed: the last quad held under backpressure, reads and
  // writes aimed at the cycle of the last transfer, and frames back to back counted by a polling driver
  task automatic test_frame_done();
    logic [31:0] value;
    bit          read_done [0:32];
    bit          done;
    int          early;
    int          late;
    int          middle;
    int          read_cycles;
    int          write_cycles;
    int          ends;
    int          first_beat;
    clear_frame_done();
    first_beat = frame_first_beat[case_frames - 1];

    // Hold the last quad of each of 11 frames: one to watch, 7 for the reads of the search, 3 for the writes
    sink_hold_position = case_quads - frame_quad_first[case_frames - 1] - 1;
    sink_release_cycle = 32'h7FFF_FFFF;
    sink_hold = 1'b1;
    replay_last_frame(11);

    // The bit stays 0 while the last quad waits, and reads 1 after its transfer
    wait_held();
    for (int i = 0; i < 3; i++) begin
      check_quiet(60);
      ring_read(ADDR_STATUS, value);
      if (value[STATUS_FRAME_DONE] !== 1'b0 || m_axis_tvalid !== 1'b1) begin
        report_error($sformatf("last quad held: STATUS reads %08h, m_axis_tvalid %b", value, m_axis_tvalid));
      end
    end
    release_held(10);
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);

    // Write 1 to the other sticky bits and 0 to bit 6, which keep it, then 1 to bit 6
    ring_write(ADDR_STATUS, 32'hFFFF_FFBF);
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_007F);
    ring_write(ADDR_STATUS, 32'd0);
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_007F);
    clear_frame_done();
    $display("frame done: held last quad checked at %0.1f us", $realtime / 1000.0);

    // Find the release delay at which a read takes its value in the cycle of the last transfer. An early release
    // sets the bit before the read arrives, a late one after, so the smallest delay that reads 0 is that cycle.
    early = 0;
    late = 32;
    aimed_access(OP_READ, early, read_done[early], read_cycles);
    aimed_access(OP_READ, late, read_done[late], read_cycles);
    if (read_done[early] !== 1'b1 || read_done[late] !== 1'b0) begin
      report_error($sformatf("reads released after %0d and %0d cycles return bit 6 as %b and %b, expected 1 and 0",
                             early, late, read_done[early], read_done[late]));
    end else begin
      while (late - early > 1) begin
        middle = (early + late) / 2;
        aimed_access(OP_READ, middle, read_done[middle], read_cycles);
        if (read_done[middle]) begin
          early = middle;
        end else begin
          late = middle;
        end
      end
      $display("frame done: a read released after %0d cycles takes its value in the cycle of the last transfer and returns 0, after %0d cycles in the next and returns 1",
               late, early);

      // Aim writes of 1 with the same delays. A write that takes effect in the cycle of the last transfer leaves
      // the bit set, one in the next cycle clears it.
      for (int delay = late - 1; delay <= late + 1; delay++) begin
        aimed_access(OP_WRITE, delay, done, write_cycles);
        $display("frame done: write of 1 released after %0d cycles leaves bit 6 at %b", delay, done);
        if (done !== (delay >= late)) begin
          report_error($sformatf("write of 1 to bit 6 %s the last transfer leaves it at %b",
                                 delay == late ? "in the cycle of" : delay < late ? "in the cycle after" :
                                 "in the cycle before", done));
        end
      end
      $display("frame done: a read takes %0d ring cycles from request to response, a write %0d", read_cycles,
               write_cycles);
      if (read_cycles != write_cycles) begin
        report_error($sformatf("a read takes %0d ring cycles and a write %0d, so the aim of the writes is not known",
                               read_cycles, write_cycles));
      end
    end

    // Let the frames left over run out
    sink_hold = 1'b0;
    wait_quads(scoreboard_end);
    wait_beats(source_end);
    check_quiet(100);
    check_status(input_flags(first_beat, case_beats), "held frames");
    clear_frame_done();
    $display("frame done: aimed accesses checked at %0.1f us", $realtime / 1000.0);

    // Frames back to back, counted by the polling driver on the ring clock at its own period
    set_ring_period(RING_NS);
    ends = output_frame_ends;
    replay_last_frame(6);
    start_poll();
    wait_quads(scoreboard_end);
    wait_beats(source_end);
    check_quiet(200);
    stop_poll();
    judge_poll("frame_done", 6, output_frame_ends - ends);
    check_status(input_flags(first_beat, case_beats), "frames back to back");
    set_ring_period(RING_FAST_NS);
  endtask

  // runs

  task automatic test_workload();
    real rate;
    prepare_case("workload");
    source_mode = SOURCE_PACED;
    sink_mode = SINK_ALWAYS;
    stream_setup(0, frame_first_beat[1], 0, frame_quads);
    run_frames(0, 1, 1'b1);
    rate = quad_rate(0, 1, case_height / 2 - 2);
    $display("FIGURE quad_cycles_W%0d %0.3f", case_width, rate);
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    $display("FIGURE workload_from_ns %0.1f", real'(quad_cycle[case_width / 2]) * clk_ns);
    $display("FIGURE workload_to_ns %0.1f", real'(quad_cycle[frame_quads - 1]) * clk_ns);
    if (rate > 8.0) begin
      $display("note: %0.3f cycles a quad is above the required 8", rate);
    end
  endtask

  // The edges case is 64 pixels wide, so it is also the narrowest frame
  task automatic test_narrow();
    prepare_case("edges");
    source_percent = 40;
    sink_percent = 60;
    run_case(SOURCE_RANDOM, SINK_RANDOM, 1'b0);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int          first_beat;
    int          first_quad;
    int          last;
    int          ends;

    // Input errors, each with its STATUS bit read back after its frame, and every frame end counted on STATUS[6]
    // while polled, including the frame cut short by a start of frame inside it
    prepare_case("errors");
    sink_percent = 70;
    ends = output_frame_ends;
    start_poll();
    run_case(SOURCE_BURST, SINK_RANDOM, 1'b0);
    stop_poll();
    judge_poll("errors", case_frames, output_frame_ends - ends);

    // Parity errors on the case's last frame, which is whole: injected before the frame, so that its first line
    // store write carries the bad parity, then in mid-frame, then none
    last = case_frames - 1;
    first_beat = frame_first_beat[last];
    first_quad = frame_quad_first[last];
    sink_mode = SINK_ALWAYS;
    for (int pass = 0; pass < 3; pass++) begin
      stream_setup(first_beat, case_beats, first_quad, case_quads);
      if (pass == 0) begin
        set_ctrl(1'b1, frame_bank[last], 1'b1);
      end
      source_allow = 1;
      source_on = 1'b1;
      if (pass == 1) begin
        wait_beats(first_beat + (case_beats - first_beat) / 3);
        set_ctrl(1'b1, frame_bank[last], 1'b1);
      end
      wait_quads(case_quads);
      check_quiet(100);
      ring_read_check(ADDR_CTRL, {30'd0, frame_bank[last][0], 1'b1});
      ring_read(ADDR_PARITY_COUNT, value);
      if (pass < 2 && (value[15:0] == 16'd0 || value[31:16] != 16'd0)) begin
        report_error($sformatf("PARITY_COUNT reads %08h after an injected error", value));
      end
      if (pass == 2 && value != 32'd0) begin
        report_error($sformatf("PARITY_COUNT reads %08h after a frame without an injected error", value));
      end
      $display("parity pass %0d: %0d errors counted", pass, value[15:0]);
      check_status(pass < 2 ? 6'b000001 : 6'b000000, $sformatf("parity pass %0d", pass));
      ring_read_check(ADDR_PARITY_COUNT, 32'd0);
      ctrl_shadow = {30'd0, frame_bank[last][0], 1'b1};
    end
  endtask

  task automatic test_ring();
    logic [31:0]  value;
    logic [31:0]  other;
    logic [63:0]  response;
    logic [15:0]  unknown [0:4];
    logic [31:0]  written [0:3];
    int           ticket [0:31];
    int           bank_in_use;
    int           length;
    int           request;
    int           answer;
    bit           width_seen;
    bit           height_seen;

    // A packet for another node passes after one ring cycle
    void'(push_packet(CMD_FOREIGN, {4'h3, OP_WRITE, ADDR_WIDTH, 32'h1234_5678, 8'h00}, 8));
    ring_wait(push_packet(CMD_DRAIN, 64'd0, 0));
    if (forward_delay_last != 1) begin
      report_error($sformatf("an idle node passed a packet after %0d ring cycles", forward_delay_last));
    end

    // Write and read at full packet rate, each request right after the previous response
    for (int i = 0; i < 2; i++) begin
      written[i] = $urandom;
      ticket[8 * i + 0] = push_request(OP_WRITE, ADDR_WIDTH, written[i], RESULT_DONE);
      ticket[8 * i + 1] = push_request(OP_READ, ADDR_WIDTH, 32'd0, RESULT_DONE);
      ticket[8 * i + 2] = push_request(OP_WRITE, ADDR_HEIGHT, ~written[i], RESULT_DONE);
      ticket[8 * i + 3] = push_request(OP_READ, ADDR_HEIGHT, 32'd0, RESULT_DONE);
      ticket[8 * i + 4] = push_request(OP_WRITE, ADDR_WADDR, written[i] >> 8, RESULT_DONE);
      ticket[8 * i + 5] = push_request(OP_READ, ADDR_WADDR, 32'd0, RESULT_DONE);
      ticket[8 * i + 6] = push_request(OP_WRITE, ADDR_WDATA0 + 16'(4 * i), written[i] ^ 32'h5A5A_A5A5, RESULT_DONE);
      ticket[8 * i + 7] = push_request(OP_READ, ADDR_WDATA0 + 16'(4 * i), 32'd0, RESULT_DONE);
    end
    ring_wait(ticket[15]);
    length = 0;
    for (int i = 0; i < 16; i++) begin
      length += result_cycles[ticket[i] % RESULTS];
    end
    length = length / 16;
    for (int i = 0; i < 2; i++) begin
      if (result_value[ticket[8 * i + 1] % RESULTS] != (written[i] & 32'h1FFF) ||
          result_value[ticket[8 * i + 3] % RESULTS] != (~written[i] & 32'h1FFF) ||
          result_value[ticket[8 * i + 5] % RESULTS] != ((written[i] >> 8) & 32'hFF) ||
          result_value[ticket[8 * i + 7] % RESULTS] != (written[i] ^ 32'h5A5A_A5A5)) begin
        report_error($sformatf("full-rate pass %0d wrote %08h and read WIDTH %08h HEIGHT %08h WADDR %08h WDATA %08h",
                               i, written[i], result_value[ticket[8 * i + 1] % RESULTS],
                               result_value[ticket[8 * i + 3] % RESULTS], result_value[ticket[8 * i + 5] % RESULTS],
                               result_value[ticket[8 * i + 7] % RESULTS]));
      end
    end
    $display("ring access at full packet rate: %0d ring cycles from request to response", length);
    waddr_shadow = -1;
    for (int i = 0; i < 4; i++) begin
      wdata_known[i] = 1'b0;
    end
    ring_write(ADDR_WIDTH, 32'd640);
    ring_write(ADDR_HEIGHT, 32'd480);

    // Two requests with no gap: the second is done or answered busy, in either order, and a busy one has no effect
    for (int i = 0; i < 2; i++) begin
      value = 32'd100 + i;
      other = 32'd200 + i;
      void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WIDTH, value, 8'h00}, 8));
      void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_HEIGHT, other, 8'h00}, 8));
      request = push_await(4'd0, 16'd0);
      answer = push_await(4'd0, 16'd0);
      ring_wait(answer);
      width_seen = 1'b0;
      height_seen = 1'b0;
      for (int j = 0; j < 2; j++) begin
        response = result_word[(j == 0 ? request : answer) % RESULTS][63:0];
        if (response[59:56] != OP_WRITE_RESPONSE) begin
          report_error($sformatf("back-to-back writes answered with %016h", response));
        end else if (response[55:40] == ADDR_WIDTH && !width_seen && response[7:0] == RESULT_DONE) begin
          width_seen = 1'b1;
        end else if (response[55:40] == ADDR_HEIGHT && !height_seen &&
                     (response[7:0] == RESULT_DONE || response[7:0] == RESULT_BUSY)) begin
          height_seen = 1'b1;
          $display("back-to-back requests: the second answered with status %0d, %s", response[7:0],
                   j == 0 ? "first" : "second");
          if (response[7:0] == RESULT_BUSY) begin
            other = 32'd480;
          end
        end else begin
          report_error($sformatf("back-to-back writes answered with %016h", response));
        end
      end
      ring_read_check(ADDR_WIDTH, value);
      ring_read_check(ADDR_HEIGHT, other);
      ring_write(ADDR_HEIGHT, 32'd480);
    end

    // Packets for other nodes arriving in every cycle around a due response, on the fast ring clock
    set_ring_period(RING_FAST_NS);
    request = push_request(OP_READ, ADDR_ID, 32'd0, RESULT_DONE);
    ring_wait(request);
    length = result_cycles[request % RESULTS];
    for (int gap = 0; gap <= length + 2; gap++) begin
      void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_READ, ADDR_ID, 32'd0, 8'h00}, 8));
      void'(push_idle(gap));
      void'(push_packet(CMD_FOREIGN, {4'h1, OP_WRITE, 16'h0010 + 16'(gap), 32'hC0DE_0000 + gap, 8'h00}, 8));
      void'(push_packet(CMD_FOREIGN, {RING_NODE_ID, OP_READ_RESPONSE, 16'h00F0, 32'hFACE_0000 + gap, 8'h00}, 8));
      request = push_await(OP_READ, ADDR_ID);
      ring_wait(push_packet(CMD_DRAIN, 64'd0, 0));
      if (result_status[request % RESULTS] != RESULT_DONE || result_value[request % RESULTS] != CHIP_ID) begin
        report_error($sformatf("read of ID among passing packets (gap %0d): status %0d, value %08h", gap,
                               result_status[request % RESULTS], result_value[request % RESULTS]));
      end
    end
    $display("passing packets delayed by up to %0d ring cycles", forward_delay_max);

    // A long train of passing packets holds the response back until the ring is idle
    void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WIDTH, 32'd1024, 8'h00}, 8));
    for (int i = 0; i < 10; i++) begin
      void'(push_packet(CMD_FOREIGN, {4'(i % 5), OP_WRITE, 16'(i), 32'h7000_0000 + i, 8'h00}, 8));
    end
    request = push_await(OP_WRITE, ADDR_WIDTH);
    ring_wait(push_packet(CMD_DRAIN, 64'd0, 0));
    if (result_status[request % RESULTS] != RESULT_DONE) begin
      report_error($sformatf("write behind a packet train: status %0d", result_status[request % RESULTS]));
    end
    ring_read_check(ADDR_WIDTH, 32'd1024);
    $display("forwarded %0d packets", forwarded_count);

    // Registers
    ring_read_check(ADDR_ID, CHIP_ID);
    ring_read_check(ADDR_CTRL, 32'd0, 32'h0000_0005);
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_027F);
    ring_read_check(ADDR_PARITY_COUNT, 32'd0);

    // Unlisted bits read as 0
    ring_write(ADDR_WIDTH, 32'hFFFF_FFFF);
    ring_read_check(ADDR_WIDTH, 32'h0000_1FFF);
    ring_write(ADDR_HEIGHT, 32'hFFFF_E000);
    ring_read_check(ADDR_HEIGHT, 32'd0);
    ring_write(ADDR_WADDR, 32'hFFFF_FF5A);
    ring_read_check(ADDR_WADDR, 32'h0000_005A);
    ring_write(ADDR_CTRL, 32'hFFFF_FFF8);
    ring_read_check(ADDR_CTRL, 32'd0);
    ring_write(ADDR_WIDTH, 32'd640);
    ring_write(ADDR_HEIGHT, 32'd480);

    // Unknown addresses answer status 3, read 0 and change nothing
    unknown = '{16'h0002, 16'h001C, 16'h0034, 16'h0104, 16'hFFFC};
    for (int i = 0; i < 5; i++) begin
      ticket[2 * i] = push_request(OP_READ, unknown[i], 32'd0, RESULT_UNKNOWN);
      ticket[2 * i + 1] = push_request(OP_WRITE, unknown[i], 32'hFFFF_FFFF, RESULT_UNKNOWN);
    end
    ring_wait(ticket[9]);
    for (int i = 0; i < 5; i++) begin
      if (result_value[ticket[2 * i] % RESULTS] != 32'd0) begin
        report_error($sformatf("read of unknown address %04h gave %08h", unknown[i],
                               result_value[ticket[2 * i] % RESULTS]));
      end
    end
    ring_read_check(ADDR_WIDTH, 32'd640);
    ring_read_check(ADDR_HEIGHT, 32'd480);
    ring_read_check(ADDR_WADDR, 32'h0000_005A);
    ring_read_check(ADDR_CTRL, 32'd0, 32'h0000_0007);

    // Weight words in both banks, the second through the address increment, then rewritten from 1 to 0
    waddr_shadow = -1;
    write_weight(127, {4{32'hFFFF_FFFF}});
    write_weight(128, {$urandom, $urandom, $urandom, $urandom});
    ring_read_check(ADDR_WADDR, 32'd129);
    write_weight(255, {4{32'hFFFF_FFFF}});
    ring_read_check(ADDR_WADDR, 32'd0);
    check_weight(127, {4{32'hFFFF_FFFF}});
    check_weight(128, weight_shadow[128]);
    write_weight(127, {32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'h0000_0000});
    write_weight(255, 128'd0);
    check_weight(127, {32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'h0000_0000});
    check_weight(255, 128'd0);

    // A write to the bank in use is refused while the engine is enabled, the other bank takes it
    write_weight(100, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    write_weight(228, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF);
    set_ctrl(1'b1, 0);
    ring_read(ADDR_STATUS, value);
    bank_in_use = value[STATUS_BANK];
    $display("bank in use with the engine idle: %0d", bank_in_use);
    write_weight(bank_in_use * BANK_WORDS + 100, 128'd0, RESULT_REFUSED);
    ring_read_check(ADDR_STATUS, 32'h0000_0010, 32'h0000_003F);
    check_weight(bank_in_use * BANK_WORDS + 100, weight_shadow[bank_in_use * BANK_WORDS + 100]);
    write_weight((1 - bank_in_use) * BANK_WORDS + 100, 128'd0);
    check_weight((1 - bank_in_use) * BANK_WORDS + 100, 128'd0);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_003F);
    set_ctrl(1'b0, 0);
    write_weight(bank_in_use * BANK_WORDS + 100, 128'd0);
    check_weight(bank_in_use * BANK_WORDS + 100, 128'd0);
  endtask

  // Two frames back to back on different banks, the second followed by no input, under output backpressure that
  // pulses ready at periods coprime with the 60-cycle slot, so that the stall starts in every slot cycle
  task automatic test_bankswap();
    prepare_case("bankswap");
    source_mode = SOURCE_RANDOM;
    source_percent = 70;
    sink_mode = SINK_SWEEP;
    stream_setup(0, case_beats, 0, case_quads);

    // Frame 0 on its bank, which refuses a write
    set_ctrl(1'b1, frame_bank[0]);
    source_allow = 1;
    source_on = 1'b1;
    wait_sof(1);
    set_ctrl(1'b1, frame_bank[1]);
    source_allow = 2;
    ring_read_check(ADDR_STATUS, {22'd0, 1'b1, frame_bank[0][0], 8'd0}, 32'h0000_0300);
    write_weight(frame_bank[0] * BANK_WORDS + 3, weight_words[frame_bank[0] * BANK_WORDS + 3], RESULT_REFUSED);
    check_status(6'b010000, "write to the bank of frame 0");

    // Frame 1 on the other bank, back to back
    wait_sof(2);
    wait_quads(frame_quad_first[1] + 8);
    ring_read_check(ADDR_STATUS, {22'd0, 1'b1, frame_bank[1][0], 8'd0}, 32'h0000_0300);
    write_weight(frame_bank[1] * BANK_WORDS + 7, weight_words[frame_bank[1] * BANK_WORDS + 7], RESULT_REFUSED);
    check_status(6'b010000, "write to the bank of frame 1");
    write_weight(frame_bank[0] * BANK_WORDS + 3, weight_words[frame_bank[0] * BANK_WORDS + 3]);

    // Write and read the idle bank again and again while frame 1 runs. Each access must wait for a cycle in
    // which the engine does not read the macro, or frame 1 gets a wrong weight word.
    for (int i = 0; i < 16 && scoreboard_index < case_quads - 64; i++) begin
      write_weight(frame_bank[0] * BANK_WORDS + i, weight_words[frame_bank[0] * BANK_WORDS + i]);
      check_weight(frame_bank[0] * BANK_WORDS + 40 + i, weight_words[frame_bank[0] * BANK_WORDS + 40 + i]);
    end
    $display("case bankswap: idle bank accessed while frame 1 ran, up to quad %0d", scoreboard_index);
    wait_quads(case_quads);
    wait_beats(case_beats);
    check_quiet(200);
    check_status(6'b000000, "case bankswap");
    $display("case bankswap: %0d quads checked at %0.1f us, %0d input stalls, the last frame followed by no input",
             case_quads, $realtime / 1000.0, input_stalls);
  endtask

  // Frames of different widths, heights and banks back to back from a source that never waits for the engine, so
  // that each new frame's first lines queue behind the old frame's last two quad rows. The case shares the banks of
  // bankswap, which are already in place.
  task automatic test_widthchange(input string name = "widthchange");
    int written_cycle;
    prepare_case(name);
    source_mode = SOURCE_BURST;
    sink_mode = SINK_ALWAYS;
    stream_setup(0, case_beats, 0, case_quads);
    set_ctrl(1'b1, frame_bank[0]);
    source_allow = 1;
    source_on = 1'b1;

    // Set each next frame's size and bank while the frame before it streams
    for (int f = 1; f < case_frames; f++) begin
      wait_sof(f);
      ring_write(ADDR_WIDTH, frame_width[f]);
      ring_write(ADDR_HEIGHT, frame_height[f]);
      set_ctrl(1'b1, frame_bank[f]);
      written_cycle = clk_cycle;
      if (source_index >= frame_first_beat[f]) begin
        report_error($sformatf("case %s: the size of frame %0d was written after the source had sent frame %0d",
                               case_name, f, f - 1));
      end
      source_allow = f + 1;
      $display("frame %0d: %0d x %0d on bank %0d written at beat %0d of %0d, cycle %0d", f, frame_width[f],
               frame_height[f], frame_bank[f], source_index, frame_first_beat[f], written_cycle);
    end
    wait_quads(case_quads);
    wait_beats(case_beats);
    check_quiet(200);
    check_status(input_flags(0, case_beats), $sformatf("case %s", case_name));
    $display("case %s: %0d quads checked at %0.1f us", case_name, case_quads, $realtime / 1000.0);
  endtask

  task automatic test_rewrite();
    logic [31:0] value;
    prepare_case("rewrite");
    source_mode = SOURCE_BURST;
    sink_mode = SINK_ALWAYS;

    // Frame 0 runs on bank 0 while bank 1 holds words with extra bits set
    stream_setup(0, frame_first_beat[1], 0, frame_quads);
    run_frames(0, 1, 1'b0);

    // Rewrite bank 1 between the frames, with bits going from 1 to 0
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_BANK] == frame_bank[1][0]) begin
      report_error($sformatf("bank %0d is in use after frame 0 ran on bank %0d", value[STATUS_BANK], frame_bank[0]));
    end
    for (int i = 0; i < case_rewrites; i++) begin
      write_weight(int'(rewrite_words[i][135:128]), rewrite_words[i][127:0]);
    end
    check_weight(int'(rewrite_words[0][135:128]), rewrite_words[0][127:0]);
    check_weight(int'(rewrite_words[case_rewrites - 1][135:128]), rewrite_words[case_rewrites - 1][127:0]);
    $display("rewrote %0d words of bank 1", case_rewrites);

    // Frame 1 on the rewritten bank reuses the row slots of frame 0
    stream_setup(frame_first_beat[1], case_beats, frame_quads, case_quads);
    run_frames(1, 1, 1'b0);
    $display("case rewrite: %0d quads checked at %0.1f us", case_quads, $realtime / 1000.0);
  endtask

  // Start the prepared single-frame case
  task automatic start_frame(input int source_pattern, input int sink_pattern);
    source_mode = source_pattern;
    sink_mode = sink_pattern;
    stream_setup(0, case_beats, 0, case_quads);
    set_ctrl(1'b1, frame_bank[0]);
    source_allow = 1;
    source_on = 1'b1;
  endtask

  task automatic finish_frame();
    wait_quads(case_quads);
    wait_beats(case_beats);
    check_quiet(100);
    check_status(input_flags(0, case_beats), $sformatf("case %s", case_name));
  endtask

  // Set the frame size again after a core reset and let the armed frame run
  task automatic restart_after_core_reset();
    ring_write(ADDR_HEIGHT, case_height);
    ring_read_check(ADDR_WIDTH, case_width);
    if (source_index != 0 || s_axis_tvalid !== 1'b1) begin
      report_error("the first beat after the core reset was not held");
    end
    set_ctrl(1'b1, frame_bank[0]);
    finish_frame();
  endtask

  // Assert the core reset at its minimum length and send a read of STATUS gap ring cycles after it, with the ring
  // clock on the core clock
  task automatic reset_then_read(input int gap, output logic [7:0] result, output logic [31:0] value);
    int ticket;
    int releases;
    wait (ring_tx_count == 0 && ring_done == ring_issued);
    releases = core_releases;
    @(negedge clk);
    core_reset_length = core_reset_edges();
    core_reset_request = 1'b1;
    void'(push_idle(gap));
    ticket = push_request(OP_READ, ADDR_STATUS, 32'd0, RESULT_ANY);
    ring_wait(ticket);
    wait (core_releases > releases);
    tready_must_be_low = 1'b1;
    result = result_status[ticket % RESULTS];
    value = result_value[ticket % RESULTS];
    if (result != RESULT_DONE) begin
      wait_core_ready();
    end
  endtask

  // Find, from idle, the first gap after a core reset at its minimum length whose read is taken. The search starts
  // 10 ring cycles before the reset ends, where the read must still be answered with status 1.
  int first_taken_gap = -1;

  task automatic find_first_taken_gap();
    logic [7:0]  result;
    logic [31:0] value;
    first_taken_gap = -1;
    for (int gap = core_reset_edges() - 10; gap < core_reset_edges() + 24 && first_taken_gap < 0; gap++) begin
      reset_then_read(gap, result, value);
      if (result == RESULT_DONE && gap == core_reset_edges() - 10) begin
        report_error($sformatf("a read sent %0d ring cycles after the core reset was taken", gap));
      end else if (result == RESULT_DONE) begin
        first_taken_gap = gap;
        if (value[6:0] !== 7'd0) begin
          report_error($sformatf("STATUS reads %08h in the first ring access after a core reset", value));
        end
      end else if (result != RESULT_RESET) begin
        report_error($sformatf("read of STATUS after a core reset: status %0d", result));
      end
    end
    if (first_taken_gap < 0) begin
      report_error("no read of STATUS was taken within 24 ring cycles of the core reset's end");
    end
    $display("frame done: a read sent %0d ring cycles after a core reset of %0d edges is the first taken",
             first_taken_gap, core_reset_edges());
  endtask

  // Core reset against STATUS[6]: from a set bit in mid-frame and with a frame's last quad held at the output, each
  // followed by a read in the first ring cycle that the core takes, then by a frame that sets the bit once
  task automatic frame_done_core_reset();
    logic [7:0]  result;
    logic [31:0] value;
    int          first;
    first = first_taken_gap;
    if (first < 0) begin
      return;
    end

    // Reset the core in the middle of a frame with the bit set by the frame before
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
    start_frame(SOURCE_BURST, SINK_ALWAYS);
    wait_quads(case_quads / 2);
    reset_then_read(first, result, value);
    if (result != RESULT_DONE || value[6:0] !== 7'd0) begin
      report_error($sformatf("first read after a core reset in mid-frame: status %0d, STATUS %08h", result, value));
    end

    // The next whole frame sets the bit once
    ring_write(ADDR_WIDTH, case_width);
    ring_write(ADDR_HEIGHT, case_height);
    start_frame(SOURCE_BURST, SINK_ALWAYS);
    finish_frame();
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
    clear_frame_done();
    check_quiet(200);
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);

    // Reset the core while the frame's last quad waits under backpressure; the cut frame must not set the bit
    start_held_frame();
    check_quiet(20);
    reset_then_read(first, result, value);
    sink_hold = 1'b0;
    if (result != RESULT_DONE || value[STATUS_FRAME_DONE] !== 1'b0) begin
      report_error($sformatf("first read after a core reset with the last quad held: status %0d, STATUS %08h",
                             result, value));
    end
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);
    ring_write(ADDR_WIDTH, case_width);
    ring_write(ADDR_HEIGHT, case_height);
    start_frame(SOURCE_BURST, SINK_ALWAYS);
    finish_frame();
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
    $display("frame done: core resets checked at %0.1f us", $realtime / 1000.0);
  endtask

  task automatic test_core_reset();
    logic [127:0] word;
    bit           written;
    bit           cleared;
    string        note;
    logic [7:0]   result;
    int           ticket;
    int           answer;
    int           length;
    int           address;
    int           releases;
    int           outcome [0:1];
    set_ring_period(RING_FAST_NS);
    prepare_case("narrow");
    set_ring_period(RING_NS);

    // Core reset in mid-traffic, held while ring accesses meet it
    sink_percent = 80;
    start_frame(SOURCE_PACED, SINK_RANDOM);
    wait_quads(case_quads / 3);
    start_core_reset(32'h7FFF_FFFF, 1'b0);
    wait (core_low_ring >= RESET_RING + 3);
    void'(push_request(OP_READ, ADDR_ID, 32'd0, RESULT_RESET));
    void'(push_request(OP_WRITE, ADDR_WIDTH, 32'd320, RESULT_RESET));
    void'(push_packet(CMD_FOREIGN, {4'h2, OP_READ, ADDR_ID, 32'd0, 8'h00}, 8));
    void'(push_packet(CMD_FOREIGN, {RING_NODE_ID, OP_WRITE_RESPONSE, ADDR_CTRL, 32'd1, 8'h00}, 8));
    void'(push_request(OP_WRITE, ADDR_WCMD, 32'd1, RESULT_RESET));
    ring_wait(push_packet(CMD_DRAIN, 64'd0, 0));

    // A beat and a ring access in the first cycle after the release
    arm_source();
    core_release_request = 1'b1;
    write_after_core_reset(ADDR_WIDTH, case_width);
    set_ring_period(RING_FAST_NS);
    ring_read_check(ADDR_CTRL, 32'd0, 32'h0000_0005);
    restart_after_core_reset();
    $display("core reset in mid-traffic: %0d quads checked at %0.1f us", case_quads, $realtime / 1000.0);

    // Measure a weight write from its first byte to its response, with the engine off
    set_ctrl(1'b0, 0);
    write_weight(BANK_WORDS + 70, 128'd0);
    ring_write(ADDR_WADDR, BANK_WORDS + 70);
    ticket = push_request(OP_WRITE, ADDR_WCMD, 32'd1, RESULT_DONE);
    ring_wait(ticket);
    length = result_cycles[ticket % RESULTS];
    $display("weight write: %0d ring cycles", length);

    // Assert a core reset in each ring cycle of a weight write; one that comes first clears WADDR and WDATA
    outcome = '{0, 0};
    core_reset_length = core_reset_edges();
    write_weight(0, {4{32'h5A5A_5A5A}});
    for (int k = 0; k <= length + 1; k++) begin
      word = {32'hC0DE_0000 + k, $urandom, $urandom, 32'hA500_0000 + k};
      address = BANK_WORDS + 71 + k % 57;
      ring_write(ADDR_WADDR, address);
      for (int i = 0; i < 4; i++) begin
        ring_write(ADDR_WDATA0 + 16'(4 * i), word[32 * i +: 32]);
      end
      releases = core_releases;
      ticket = push_request(OP_WRITE, ADDR_WCMD, 32'd1, RESULT_ANY, CARRY_CORE, k);
      ring_wait(ticket);
      wait (core_releases > releases);
      result = result_status[ticket % RESULTS];
      wait_core_ready();

      // See where the write went: to its word, to word 0 with the reset values, or nowhere
      written = 1'b0;
      cleared = 1'b0;
      answer = push_weight(CMD_WEIGHT_READ, address, 128'd0, RESULT_DONE);
      ring_wait(answer);
      written = result_word[answer % RESULTS] === word;
      if (!written) begin
        check_weight_either(0, 128'd0, {4{32'h5A5A_5A5A}}, cleared);
      end
      if (result == RESULT_DONE && !written && !cleared) begin
        report_error($sformatf("weight write with a core reset in ring cycle %0d: done, but written nowhere", k));
      end
      if (result == RESULT_RESET && cleared) begin
        report_error($sformatf("weight write with a core reset in ring cycle %0d: not done, but performed", k));
      end
      if (result != RESULT_DONE && result != RESULT_RESET) begin
        report_error($sformatf("weight write with a core reset in ring cycle %0d: status %0d", k, result));
      end else begin
        outcome[result]++;
      end
      if (cleared) begin
        write_weight(0, {4{32'h5A5A_5A5A}});
      end
      note = written ? ", word written" : "";
      if (cleared) begin
        note = {note, ", reset registers written to word 0"};
      end
      $display("core reset in ring cycle %0d of a weight write: status %0d%s", k, result, note);
    end
    $display("core reset in each of %0d ring cycles of a weight write: %0d done, %0d not done", length + 2,
             outcome[0], outcome[1]);

    // Assert the core reset at its minimum length in the ring cycle after a read of ID has arrived, while the read
    // stands at the crossing. The read must be answered, with status 1 or with the ID.
    set_ring_period(RING_NS);
    releases = core_releases;
    core_reset_length = core_reset_edges();
    void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_READ, ADDR_ID, 32'd0, 8'h00}, 8, 1'b0, CARRY_CORE, 9));
    ticket = push_await(OP_READ, ADDR_ID);
    ring_wait(ticket);
    wait (core_releases > releases);
    if (result_status[ticket % RESULTS] != RESULT_RESET &&
        (result_status[ticket % RESULTS] != RESULT_DONE || result_value[ticket % RESULTS] != CHIP_ID)) begin
      report_error($sformatf("read of ID across a core reset of %0d clock edges: status %0d, value %08h",
                             core_reset_length, result_status[ticket % RESULTS], result_value[ticket % RESULTS]));
    end
    $display("read of ID across a core reset of %0d clock edges: status %0d", core_reset_length,
             result_status[ticket % RESULTS]);
    wait_core_ready();
    set_ring_period(RING_FAST_NS);
    weight_known[0] = 1'b0;
    load_bank(0);

    find_first_taken_gap();

    // The weight store kept the case's weights through every reset
    ring_write(ADDR_WIDTH, case_width);
    ring_write(ADDR_HEIGHT, case_height);
    start_frame(SOURCE_BURST, SINK_ALWAYS);
    finish_frame();
    frame_done_core_reset();
  endtask

  // Stream the prepared frame again and again while background_run is set
  bit background_run    = 1'b0;
  bit background_busy   = 1'b0;
  int background_frames = 0;

  initial begin : background
    forever begin
      wait (background_run);
      background_busy = 1'b1;
      stream_setup(0, case_beats, 0, case_quads);
      source_allow = 1;
      source_on = 1'b1;
      wait_quads(case_quads);
      wait_beats(case_beats);
      background_frames++;
      background_busy = 1'b0;
      wait (!background_run || clk_cycle > 0);
    end
  end

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] previous;
    int          ticket;
    int          flushes;
    int          length;
    int          outcome [0:1];
    set_ring_period(RING_FAST_NS);
    prepare_case("narrow");
    set_ring_period(RING_NS);
    source_mode = SOURCE_PACED;
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    set_ctrl(1'b1, frame_bank[0]);
    background_run = 1'b1;
    wait_quads(20);

    // Cut a request with a long ring reset, and send packets that the reset must ignore
    ring_reset_length = 24;
    void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WDATA0 + 16'd8, 32'h0BAD_0BAD, 8'h00}, 4, 1'b0,
                      CARRY_RING, 4));
    void'(push_idle(GRACE, 1'b1));
    void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WIDTH, 32'd1024, 8'h00}, 8, 1'b1));
    flushes = ring_flushes;
    ticket = push_packet(CMD_SEND, {4'h2, OP_READ, ADDR_ID, 32'd0, 8'h00}, 8, 1'b1);
    wait (ring_flushes > flushes);
    ring_loss_expected = 1'b1;
    ticket = push_request(OP_WRITE, ADDR_WDATA0 + 16'd12, 32'h1357_9BDF, RESULT_ANY);
    check_first_access(ticket, OP_WRITE, ADDR_WDATA0 + 16'd12, 32'h1357_9BDF);
    ring_read_check(ADDR_WIDTH, case_width);
    ring_read_check(ADDR_CTRL, {30'd0, frame_bank[0][0], 1'b1}, 32'h0000_0003);
    ring_read_check(ADDR_WDATA0 + 16'd12, 32'h1357_9BDF);
    if (forwarded_count != 0 || flushed_responses.size() != 0) begin
      report_error("ring input was not ignored during the ring reset");
    end

    // Ring reset at its minimum length with a request in flight
    wait_quads(60);
    ring_reset_length = ring_reset_edges();
    flushes = ring_flushes;
    void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WDATA0 + 16'd4, 32'h2468_ACE0, 8'h00}, 8, 1'b0,
                      CARRY_RING, 10));
    wait (ring_flushes > flushes);
    ring_loss_expected = 1'b1;
    ticket = push_request(OP_WRITE, ADDR_WDATA0 + 16'd12, 32'd0, RESULT_ANY);
    check_first_access(ticket, OP_WRITE, ADDR_WDATA0 + 16'd12, 32'd0);
    set_ring_period(RING_FAST_NS);
    ring_read(ADDR_WDATA0 + 16'd4, value);
    $display("request in flight at a ring reset: WDATA1 reads %08h", value);
    ring_read_check(ADDR_HEIGHT, case_height);

    // Measure a write from its first byte to its response
    ticket = push_request(OP_WRITE, ADDR_WDATA0 + 16'd12, 32'd0, RESULT_DONE);
    ring_wait(ticket);
    length = result_cycles[ticket % RESULTS];

    // Assert a ring reset in each ring cycle of a write; the master stops sending when the ring resets
    previous = 32'd0;
    outcome = '{0, 0};
    for (int k = 0; k <= length + 1; k++) begin
      pattern = 32'h5000_0000 + k;
      flushes = ring_flushes;
      void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WDATA0 + 16'd12, pattern, 8'h00}, k < 8 ? k : 8,
                        1'b0, CARRY_RING, k));
      wait (ring_flushes > flushes);
      void'(push_idle(RESET_RING + 2));
      ticket = push_request(OP_READ, ADDR_WDATA0 + 16'd12, 32'd0, RESULT_DONE);
      ring_wait(ticket);
      value = result_value[ticket % RESULTS];
      if (flushed_responses.size() != 0) begin
        outcome[1]++;
        if (flushed_responses[0][7:0] != RESULT_DONE || value != pattern) begin
          report_error($sformatf("write answered %016h before a ring reset in cycle %0d, WDATA3 reads %08h",
                                 flushed_responses[0], k, value));
        end
        flushed_responses.delete();
      end else begin
        outcome[0]++;
        if (value != pattern && value != previous) begin
          report_error($sformatf("ring reset in cycle %0d of a write: WDATA3 reads %08h", k, value));
        end
      end
      previous = value;
    end
    $display("ring reset in each of %0d ring cycles of a write: %0d answered, %0d unanswered", length + 2,
             outcome[1], outcome[0]);
    ring_read_check(ADDR_WIDTH, case_width);
    ring_read_check(ADDR_HEIGHT, case_height);
    ring_read_check(ADDR_CTRL, {30'd0, frame_bank[0][0], 1'b1}, 32'h0000_0003);

    // Let the stream finish its frame
    background_run = 1'b0;
    wait (!background_busy);
    check_quiet(100);
    check_status(6'b000000, "ring resets");
    $display("%0d frames streamed through the ring resets", background_frames);
  endtask

  task automatic test_resets();
    int ticket;
    int functional_edges;
    int test_edges;
    set_ring_period(RING_FAST_NS);
    prepare_case("narrow");
    sink_percent = 85;

    // Core reset alone at its minimum length in mid-traffic, with the ring clock at its own period
    start_frame(SOURCE_BURST, SINK_RANDOM);
    set_ring_period(RING_NS);
    wait_quads(case_quads / 2);
    start_core_reset(core_reset_edges(), 1'b0);
    arm_source();
    write_after_core_reset(ADDR_WIDTH, case_width);
    set_ring_period(RING_FAST_NS);
    ring_read_check(ADDR_CTRL, 32'd0, 32'h0000_0005);
    ring_read_check(ADDR_HEIGHT, 32'd1080);
    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_023F);
    ring_read_check(ADDR_PARITY_COUNT, 32'd0);
    restart_after_core_reset();
    $display("core reset alone: frame checked at %0.1f us", $realtime / 1000.0);

    // Ring reset alone at its minimum length in mid-traffic
    start_frame(SOURCE_BURST, SINK_RANDOM);
    set_ring_period(RING_NS);
    wait_quads(case_quads / 2);
    start_ring_reset(ring_reset_edges());
    ring_loss_expected = 1'b1;
    ticket = push_request(OP_WRITE, ADDR_WDATA0, 32'h600D_F00D, RESULT_ANY);
    check_first_access(ticket, OP_WRITE, ADDR_WDATA0, 32'h600D_F00D);
    set_ring_period(RING_FAST_NS);
    ring_read_check(ADDR_WDATA0, 32'h600D_F00D);
    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
    ring_read_check(ADDR_WIDTH, case_width);
    ring_read_check(ADDR_HEIGHT, case_height);
    finish_frame();
    $display("ring reset alone: frame checked at %0.1f us", $realtime / 1000.0);

    // Both resets together at their minimum length in mid-traffic
    start_frame(SOURCE_BURST, SINK_RANDOM);
    set_ring_period(RING_NS);
    wait_quads(case_quads / 2);
    start_core_reset(core_reset_edges(), 1'b1);
    arm_source();
    write_after_core_reset(ADDR_WIDTH, case_width);
    set_ring_period(RING_FAST_NS);
    ring_read_check(ADDR_HEIGHT, 32'd1080);
    restart_after_core_reset();
    $display("both resets: frame checked at %0.1f us", $realtime / 1000.0);

    // Both resets together from idle
    set_ring_period(RING_NS);
    start_core_reset(core_reset_edges(), 1'b1);
    arm_source();
    write_after_core_reset(ADDR_WIDTH, case_width);
    set_ring_period(RING_FAST_NS);
    restart_after_core_reset();
    $display("both resets from idle: frame checked at %0.1f us", $realtime / 1000.0);

    // Both resets in each cycle of a weight write
    both_resets_in_weight_write();

    // Core reset in test mode, which bypasses the synchronizer, so it reaches the ports two clock edges sooner
    timed_core_reset(functional_edges);
    @(posedge clk);
    test_mode <= 1'b1;
    timed_core_reset(test_edges);
    @(posedge clk);
    test_mode <= 1'b0;
    $display("core reset reaches s_axis_tready after %0d clock edges, %0d in test mode", functional_edges, test_edges);
    if (test_edges != functional_edges - 2) begin
      report_error($sformatf("core reset in test mode reaches s_axis_tready after %0d clock edges, expected %0d",
                             test_edges, functional_edges - 2));
    end
  endtask

  // Assert both resets at their minimum length in each ring cycle of a weight write, with the ring clock on the core
  // clock so that each cycle of both domains is met. The master stops sending when the ring resets. The write may
  // take effect or not, an answer that leaves before the ring reset must be right, and the write must never be
  // performed after the resets with the cleared WADDR and WDATA.
  task automatic both_resets_in_weight_write();
    logic [127:0] word;
    bit           written;
    bit           cleared;
    int           ticket;
    int           answer;
    int           length;
    int           address;
    int           releases;
    int           flushes;
    int           outcome [0:2];
    set_ring_period(RING_FAST_NS);
    set_ctrl(1'b0, 0);
    write_weight(0, {4{32'h5A5A_5A5A}});
    ring_write(ADDR_WADDR, BANK_WORDS + 70);
    ticket = push_request(OP_WRITE, ADDR_WCMD, 32'd1, RESULT_DONE);
    ring_wait(ticket);
    length = result_cycles[ticket % RESULTS];
    outcome = '{0, 0, 0};
    for (int k = 0; k <= length + 1; k++) begin
      word = {32'hB0B0_0000 + k, $urandom, $urandom, 32'h0B0B_0000 + k};
      address = BANK_WORDS + 71 + k % 57;
      ring_write(ADDR_WADDR, address);
      for (int i = 0; i < 4; i++) begin
        ring_write(ADDR_WDATA0 + 16'(4 * i), word[32 * i +: 32]);
      end

      // Send the bytes that come before the resets
      releases = core_releases;
      flushes = ring_flushes;
      ring_reset_length = ring_reset_edges();
      core_reset_length = core_reset_edges();
      void'(push_packet(CMD_SEND, {RING_NODE_ID, OP_WRITE, ADDR_WCMD, 32'd1, 8'h00}, k < 8 ? k : 8, 1'b0,
                        CARRY_BOTH, k));
      wait (ring_flushes > flushes && core_releases > releases);
      void'(push_idle(RESET_RING + 2));
      wait_core_ready();

      // See where the write went: to its word, to word 0 with the reset values, or nowhere
      answer = push_weight(CMD_WEIGHT_READ, address, 128'd0, RESULT_DONE);
      ring_wait(answer);
      written = result_word[answer % RESULTS] === word;
      cleared = 1'b0;
      if (!written) begin
        check_weight_either(0, 128'd0, {4{32'h5A5A_5A5A}}, cleared);
      end
      if (cleared) begin
        report_error($sformatf("both resets in ring cycle %0d of a weight write: performed after the resets", k));
        write_weight(0, {4{32'h5A5A_5A5A}});
      end
      if (flushed_responses.size() != 0) begin
        if (flushed_responses[0][59:56] != OP_WRITE_RESPONSE || flushed_responses[0][55:40] != ADDR_WCMD ||
            (flushed_responses[0][7:0] == RESULT_DONE && !written) ||
            (flushed_responses[0][7:0] != RESULT_DONE && flushed_responses[0][7:0] != RESULT_RESET)) begin
          report_error($sformatf("both resets in ring cycle %0d of a weight write: answered %016h, word %s", k,
                                 flushed_responses[0], written ? "written" : "not written"));
        end
        outcome[2]++;
        flushed_responses.delete();
      end else begin
        outcome[written]++;
      end
    end
    $display("both resets in each of %0d ring cycles of a weight write: %0d answered, %0d unanswered and written, %0d unanswered and not written",
             length + 2, outcome[2], outcome[1], outcome[0]);

    // Put the case's weights back
    weight_known[0] = 1'b0;
    load_bank(0);
  endtask

  // Reset the core from the pin with the engine enabled and idle, count the clock edges until s_axis_tready falls,
  // and check that the registers return to their reset values
  task automatic timed_core_reset(output int edges);
    set_ctrl(1'b1, 0);
    ring_write(ADDR_WIDTH, 32'd640);
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < 100) begin
      @(negedge clk);
      edges++;
    end
    if (s_axis_tready !== 1'b1) begin
      report_error("s_axis_tready stays low with the engine enabled and idle");
    end
    core_reset_length = core_reset_edges();
    core_reset_request = 1'b1;
    wait (rst_n === 1'b0);
    edges = 0;
    forever begin
      @(negedge clk);
      if (s_axis_tready === 1'b0 || edges > 8) begin
        break;
      end
      edges++;
    end
    tready_must_be_low = 1'b1;
    wait (rst_n === 1'b1);
    wait_core_ready();
    ring_read_check(ADDR_WIDTH, 32'd1920);
    ring_read_check(ADDR_CTRL, 32'd0);
  endtask

  // Report the rate over the quad rows after the first and judge it. A run whose source sets the pace misses when a
  // quad takes more than 8 cycles. Under backpressure the sink sets the pace, so such a run misses when the sink
  // was ready and found no quad, which means that the engine fell behind it.
  task automatic judge_rate(input string figure, input string pattern, input bit sink_paced);
    int per_row;
    int first;
    int last;
    int cycles;
    int quads;
    int starved;
    int held;
    int slowest;
    per_row = frame_width[0] / 2;
    first = per_row;
    last = (case_height / 2 - 2) * per_row;
    cycles = quad_cycle[last] - quad_cycle[first];
    quads = last - first;
    starved = quad_starved[last] - quad_starved[first];
    held = quad_held[last] - quad_held[first];
    slowest = 0;
    for (int row = first; row < last; row += per_row) begin
      if (quad_cycle[row + per_row] - quad_cycle[row] > slowest) begin
        slowest = quad_cycle[row + per_row] - quad_cycle[row];
      end
    end
    $display("FIGURE %s %0.3f", figure, real'(cycles) / real'(quads));
    $display("rate at W=%0d, %s: %0d cycles for the %0d quads from quad row 1 to quad row %0d, %0.3f a quad",
             case_width, pattern, cycles, quads, case_height / 2 - 2, real'(cycles) / real'(quads));
    $display("rate at W=%0d, %s: slowest quad row %0.3f a quad, input held for %0d cycles, sink ready without a quad for %0d cycles",
             case_width, pattern, real'(slowest) / real'(per_row), held, starved);
    if (!sink_paced && cycles > 8 * quads) begin
      report_error($sformatf("rate at W=%0d, %s: %0.3f cycles a quad misses 8.0", case_width, pattern,
                             real'(cycles) / real'(quads)));
    end
    if (sink_paced && starved > 0) begin
      report_error($sformatf("rate at W=%0d, %s: the sink waited %0d cycles for a quad", case_width, pattern,
                             starved));
    end
  endtask

  // Long lines outside the short runs, each bit-exact and judged on its rate. Without +pattern a run takes the paced
  // source and then the bursting one.
  task automatic test_long();
    string name;
    string pattern;
    int    held;
    name = "slot6144";
    pattern = "both";
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("pattern=%s", pattern));
    prepare_case(name);

    // Source at exactly one beat every 8 cycles, sink always ready
    if (pattern == "paced" || pattern == "both") begin
      run_case(SOURCE_PACED, SINK_ALWAYS, 1'b0);
      judge_rate($sformatf("quad_cycles_W%0d", case_width), "source one beat every 8 cycles", 1'b0);
    end

    // Source with a beat in every cycle, sink always ready
    if (pattern == "burst" || pattern == "both") begin
      run_case(SOURCE_BURST, SINK_ALWAYS, 1'b0);
      judge_rate($sformatf("quad_cycles_burst_W%0d", case_width), "bursting source", 1'b0);
    end

    // Source at one beat every 8 cycles against a sink that takes 7 quads in every 71 cycles, so that the output
    // FIFO fills, the stall holds the input back, and the sink sets the rate at 10.14 cycles a quad
    if (pattern == "backpressure") begin
      held = input_held;
      run_case(SOURCE_PACED, SINK_PAUSES, 1'b0);
      judge_rate($sformatf("quad_cycles_backpressure_W%0d", case_width),
                 $sformatf("source one beat every 8 cycles, sink ready %0d cycles in %0d", PAUSE_READY, PAUSE_PERIOD),
                 1'b1);
      $display("the input held a beat for %0d cycles", input_held - held);
    end

    // Paced source that pauses for 300 cycles before word 64 of row 5, the first word of the row's second 64-word
    // page, and then sends the rest as a burst
    if (pattern == "stallburst") begin
      source_pause_beat = 5 * case_width / 4 + 48;
      source_pause_cycles = 300;
      run_case(SOURCE_PACED, SINK_ALWAYS, 1'b0);
      $display("rate at W=%0d, paused 300 cycles before beat %0d and then bursting: %0.3f cycles a quad, not judged",
               case_width, 5 * case_width / 4 + 48, quad_rate(0, 1, case_height / 2 - 2));
    end

    // Frames of different widths back to back, from a bursting source
    if (pattern == "frames") begin
      test_widthchange(name);
    end

    if (pattern != "paced" && pattern != "burst" && pattern != "both" && pattern != "backpressure" &&
        pattern != "stallburst" && pattern != "frames") begin
      report_error($sformatf("unknown pattern %s", pattern));
    end
  endtask

  // Line store edges on the workload case: a paced source pauses for 300 cycles before word 64 of row 5 (beat 368),
  // where the newest row crosses from its first 64-word page to its second, and then sends both frames as a burst,
  // so that every row is written right behind the window's reads and the second frame starts behind the first
  task automatic test_pages();
    prepare_case("workload");
    source_pause_beat = 5 * case_width / 4 + 48;
    source_pause_cycles = 300;
    run_case(SOURCE_PACED, SINK_ALWAYS, 1'b1);
    $display("FIGURE quad_cycles_burst_W%0d %0.3f", case_width, quad_rate(1, 1, case_height / 2 - 2));
  endtask

  // Rows of 32 pages that start partway into their first page, from a bursting source. Every wrapped read must
  // select exactly one map entry. The run ends with quad row 0 to keep the sign-off bench short. Row 21 is the
  // first whose map entries 0 and 28 hold pages of two different macros, so a wrong select of entry 0 shows only
  // from quad row 9 on, which the long run of this case checks (32 s, over the bench's budget).
  task automatic test_recycle();
    int per_row;
    prepare_case("recycle5968");
    per_row = case_width / 2;
    source_mode = SOURCE_BURST;
    sink_mode = SINK_ALWAYS;
    stream_setup(0, case_beats, 0, case_quads);
    set_ctrl(1'b1, frame_bank[0]);
    source_allow = 1;
    source_on = 1'b1;
    wait_quads(per_row);
    $display("case %s: %0d of %0d quads checked at %0.1f us, quad row 0", case_name, scoreboard_index,
             case_quads, $realtime / 1000.0);
  endtask

  // The sustained rate at the widest line, from a source at one beat every 8 cycles. The throughput goal judges the
  // figure, so a miss is noted here rather than failed. The run ends at the first quad of the last quad row that
  // the figure needs, to keep the sign-off bench short, and the long runs check the rest of the frame.
  task automatic test_rate();
    real rate;
    prepare_case("slot6144");
    source_mode = SOURCE_PACED;
    sink_mode = SINK_ALWAYS;
    stream_setup(0, case_beats, 0, case_quads);
    set_ctrl(1'b1, frame_bank[0]);
    source_allow = 1;
    source_on = 1'b1;
    wait_quads((case_height / 2 - 2) * case_width / 2 + 1);
    rate = quad_rate(0, 1, case_height / 2 - 2);
    $display("case %s: %0d of %0d quads checked at %0.1f us", case_name, scoreboard_index, case_quads,
             $realtime / 1000.0);
    $display("FIGURE quad_cycles %0.3f", rate);
    if (rate > 8.0) begin
      $display("note: %0.3f cycles a quad at W=%0d is above the required 8", rate, case_width);
    end
  endtask

  // parity inject against a racing CTRL write

  // Tell which value clk_cycle takes at the first clock rise after a time
  function automatic int cycle_after(input real at_ns);
    int period_ps;
    int since_ps;
    period_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    since_ps = $rtoi((at_ns - clk_rise_ns) * 1000.0 + 0.5);
    return clk_cycle + since_ps / period_ps + 1;
  endfunction

  // Send a CTRL access on the ring at its own period and let the source offer the frame's first beat lead core
  // cycles before the request is seen at the crossing. The request rises at the crossing one ring edge after its
  // last byte, and that edge is placed among the clock rises by time, so the aim holds at any phase of the clocks.
  task automatic aimed_ctrl_access(input logic [3:0] op, input int lead, output logic [31:0] value,
                                   output int cycles);
    int  ticket;
    real header_ns;
    stream_setup(0, case_beats, 0, case_quads);
    source_allow = 1;
    source_start_cycle = 32'h7FFF_FFFF;
    source_on = 1'b1;
    wait (ring_tx_count == 0 && ring_done == ring_issued);
    @(negedge ring_clk);
    ticket = push_request(op, ADDR_CTRL, op == OP_WRITE ? 32'd5 : 32'd0, RESULT_DONE);

    // Place the frame from the header's edge
    wait (ring_in_valid === 1'b1);
    header_ns = $realtime;
    source_start_cycle = cycle_after(header_ns + 9.0 * ring_ns) - lead;
    ring_wait(ticket);
    value = result_value[ticket % RESULTS];
    cycles = result_cycles[ticket % RESULTS];
  endtask

  // Request one inject on the idle block, play one frame with an aimed CTRL access, then read CTRL and
  // PARITY_COUNT and clear the parity error
  task automatic inject_frame(input logic [3:0] op, input int lead, output logic [31:0] aimed_value,
                              output int aimed_cycles, output logic [31:0] ctrl, output logic [31:0] count);
    logic [5:0] flags;
    set_ring_period(RING_FAST_NS);
    set_ctrl(1'b1, 0, 1'b1);
    set_ring_period(RING_NS);
    aimed_ctrl_access(op, lead, aimed_value, aimed_cycles);
    set_ring_period(RING_FAST_NS);
    wait_quads(case_quads);
    wait_beats(case_beats);
    check_quiet(100);
    ring_read(ADDR_CTRL, ctrl);
    ring_read(ADDR_PARITY_COUNT, count);
    flags = input_flags(0, case_beats);
    flags[0] = count != 32'd0;
    check_status(flags, $sformatf("inject frame with lead %0d", lead));
  endtask

  // A fresh inject flips the frame's first word, which rows 0 and 1 read twice
  task automatic judge_fresh_inject(input string label, input logic [31:0] ctrl, input logic [31:0] count);
    if (ctrl !== 32'd1 || count !== 32'd2) begin
      report_error($sformatf("%s: CTRL reads %08h and PARITY_COUNT %0d after a fresh inject, expected 00000001 and 2",
                             label, ctrl, count));
    end
  endtask

  // Name a core cycle by its distance from the done cycle
  function automatic string race_cycle(input int offset);
    if (offset == 0) begin
      return "in the done cycle";
    end else if (offset == -1) begin
      return "1 cycle before the done cycle";
    end else if (offset == 1) begin
      return "1 cycle after the done cycle";
    end else if (offset < 0) begin
      return $sformatf("%0d cycles before the done cycle", -offset);
    end
    return $sformatf("%0d cycles after the done cycle", offset);
  endfunction

  // Write CTRL=5 in each core cycle around the done cycle of a frame's first inject. The done cycle is found
  // first from reads of CTRL sent the same way, because a read takes its value in the cycle in which a write
  // takes effect.
  localparam int LEAD_FIRST = 4;
  localparam int LEAD_LAST  = 36;
  localparam int RACE_SPAN  = 3;

  task automatic test_inject_race();
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] count;
    int          read_cycles;
    int          write_cycles;
    int          lead_set;
    int          lead_cleared;
    int          middle;
    int          done_lead;
    int          offset;
    int          words;
    string       rule;
    set_ring_period(RING_FAST_NS);
    prepare_case("narrow");
    sink_mode = SINK_ALWAYS;
    source_mode = SOURCE_BURST;
    set_ctrl(1'b1, 0);

    // Search the largest lead at which the read still sees CTRL[2] set. With more lead the frame starts sooner
    // and the read comes after the bit has cleared.
    lead_set = LEAD_FIRST;
    lead_cleared = LEAD_LAST;
    while (lead_cleared - lead_set > 1) begin
      middle = (lead_set + lead_cleared) / 2;
      inject_frame(OP_READ, middle, value, read_cycles, ctrl, count);
      judge_fresh_inject($sformatf("read of CTRL with lead %0d", middle), ctrl, count);
      $display("inject race: read of CTRL with lead %0d returns %08h", middle, value);
      if (value[2]) begin
        lead_set = middle;
      end else begin
        lead_cleared = middle;
      end
    end
    if (lead_set == LEAD_FIRST || lead_cleared == LEAD_LAST) begin
      report_error($sformatf("no done cycle between leads %0d and %0d", LEAD_FIRST, LEAD_LAST));
      return;
    end
    done_lead = lead_set;
    $display("inject race: a read with lead %0d takes its value in the done cycle, one with lead %0d in the next",
             done_lead, done_lead + 1);

    // Write CTRL=5 from RACE_SPAN cycles before the done cycle to RACE_SPAN cycles after it. Before it the bit
    // is still set and the request stays the same one. In or after it the write is a new request, which flips
    // the next word as well, still in row 0.
    for (offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
      inject_frame(OP_WRITE, done_lead + offset, value, write_cycles, ctrl, count);
      words = offset < 0 ? 1 : 2;
      if (offset < 0) begin
        rule = "the pending request kept, one word flipped";
      end else begin
        rule = "a new request, a second word flipped";
      end
      $display("inject race: CTRL=5 written %s, expected %s: CTRL reads %08h, PARITY_COUNT %0d", race_cycle(offset),
               rule, ctrl, count);
      if (ctrl !== 32'd1 || count !== 32'(2 * words)) begin
        report_error($sformatf("CTRL=5 written %s: CTRL reads %08h and PARITY_COUNT %0d, expected 00000001 and %0d",
                               race_cycle(offset), ctrl, count, 2 * words));
      end
    end
    if (read_cycles != write_cycles) begin
      report_error($sformatf("a read of CTRL takes %0d ring cycles and a write %0d, so the aim of the writes is not known",
                             read_cycles, write_cycles));
    end

    // A fresh inject on the idle block flips exactly one word again, and the read in the done cycle still sees it
    inject_frame(OP_READ, done_lead, value, read_cycles, ctrl, count);
    judge_fresh_inject("inject after the race", ctrl, count);
    if (value[2] !== 1'b1) begin
      report_error($sformatf("read of CTRL in the done cycle returns %08h after the race", value));
    end
    $display("inject race: fresh inject after the race: CTRL reads %08h, PARITY_COUNT %0d", ctrl, count);
  endtask

  // core reset within the ring side's lag

  localparam int LAG_KINDS       = 3;
  localparam int LAG_STEPS       = 32;
  localparam int LAG_DONE        = 0;
  localparam int LAG_INTERRUPTED = 1;
  localparam int LAG_WRONG       = 2;
  localparam int LAG_REPORTED    = 4;

  // Send a request and assert the core reset at its minimum length offset ns after the ring edge that samples the
  // request's last byte. The fall lands on the next clock rise. Return the response, and the times of the fall and
  // of the response's header, both counted from the last byte's edge.
  task automatic request_then_reset(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                                    input real offset, output logic [7:0] result, output logic [31:0] value,
                                    output real fall_ns, output real header_ns);
    int  ticket;
    int  releases;
    real last_byte_ns;
    wait (ring_tx_count == 0 && ring_done == ring_issued);
    @(negedge ring_clk);
    releases = core_releases;
    ticket = push_request(op, address, data, RESULT_ANY);
    wait (ring_in_valid === 1'b1);
    last_byte_ns = $realtime + 8.0 * ring_ns;
    #(last_byte_ns + offset - $realtime);
    core_reset_length = core_reset_edges();
    core_reset_request = 1'b1;
    wait (rst_n === 1'b0);
    fall_ns = $realtime - last_byte_ns;
    tready_must_be_low = 1'b1;
    ring_wait(ticket);
    header_ns = response_seen_ns - 7.0 * ring_ns - last_byte_ns;
    wait (core_releases > releases);
    result = result_status[ticket % RESULTS];
    value = result_value[ticket % RESULTS];
  endtask

  // Sweep a core reset of minimum length over the eight ring cycles after a request's last byte, in steps of a
  // quarter ring cycle, for a read of ID, a read of a written WADDR and a weight write to the bank in use. Every
  // point restores the registers that the reset before it cleared.
  task automatic test_reset_lag();
    string       names [0:LAG_KINDS-1];
    logic [3:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [7:0]  expected_result;
    logic [7:0]  result;
    logic [31:0] value;
    real         offset;
    real         fall_ns;
    real         header_ns;
    real         run_from;
    real         run_to;
    int          outcome;
    int          run_outcome;
    int          run_points;
    int          counts [0:2];
    int          late_done;
    string       text;
    string       run_text;
    names = '{"read of ID", "read of WADDR after 0x23 was written", "WCMD=1 to the bank in use"};
    set_ring_period(RING_NS);

    for (int kind = 0; kind < LAG_KINDS; kind++) begin
      counts = '{0, 0, 0};
      late_done = 0;
      run_points = 0;
      run_outcome = -1;
      run_text = "";
      for (int step = 0; step < LAG_STEPS; step++) begin
        offset = real'(step) * ring_ns / 4.0;

        // Restore what the point needs on the fast ring. Bank 0 is in use after a core reset, and WADDR[7] is 0.
        if (kind != 0) begin
          set_ring_period(RING_FAST_NS);
        end
        case (kind)
          0: begin
            op = OP_READ;
            address = ADDR_ID;
            data = 32'd0;
            expected_value = CHIP_ID;
            expected_result = RESULT_DONE;
          end
          1: begin
            ring_write(ADDR_WADDR, 32'h0000_0023);
            op = OP_READ;
            address = ADDR_WADDR;
            data = 32'd0;
            expected_value = 32'h0000_0023;
            expected_result = RESULT_DONE;
          end
          default: begin
            set_ctrl(1'b1, 0);
            op = OP_WRITE;
            address = ADDR_WCMD;
            data = 32'd1;
            expected_value = 32'd1;
            expected_result = RESULT_REFUSED;
          end
        endcase
        if (kind != 0) begin
          set_ring_period(RING_NS);
        end
        request_then_reset(op, address, data, offset, result, value, fall_ns, header_ns);

        // Accept the core's own outcome, or status 1 with a read's data 0
        if (result == expected_result && value === expected_value) begin
          outcome = LAG_DONE;
          text = $sformatf("status %0d with %08h", result, value);
          if (fall_ns < header_ns) begin
            late_done++;
          end
        end else if (result == RESULT_RESET && value === (op == OP_WRITE ? data : 32'd0)) begin
          outcome = LAG_INTERRUPTED;
          text = $sformatf("status 1 with %08h", value);
        end else begin
          outcome = LAG_WRONG;
          text = $sformatf("status %0d with %08h", result, value);
          if (counts[LAG_WRONG] < LAG_REPORTED) begin
            report_error($sformatf("%s, rst_n falling %0.1f ns after the last byte: status %0d with %08h, expected status %0d with %08h or status 1",
                                   names[kind], fall_ns, result, value, expected_result, expected_value));
          end
        end
        counts[outcome]++;

        // Print each run of equal responses as it ends
        if (outcome != run_outcome || text != run_text) begin
          if (run_points > 0) begin
            $display("reset lag: %s, rst_n falling %0.1f to %0.1f ns after the last byte: %s, %0d points",
                     names[kind], run_from, run_to, run_text, run_points);
          end
          run_outcome = outcome;
          run_text = text;
          run_from = fall_ns;
          run_points = 0;
        end
        run_to = fall_ns;
        run_points++;
      end
      $display("reset lag: %s, rst_n falling %0.1f to %0.1f ns after the last byte: %s, %0d points", names[kind],
               run_from, run_to, run_text, run_points);
      $display("reset lag: %s over %0d points: %0d answered as performed (%0d with the response's header after the fall), %0d with status 1, %0d wrong",
               names[kind], LAG_STEPS, counts[LAG_DONE], late_done, counts[LAG_INTERRUPTED], counts[LAG_WRONG]);
      if (counts[LAG_WRONG] > LAG_REPORTED) begin
        report_error($sformatf("%s: %0d wrong responses in all", names[kind], counts[LAG_WRONG]));
      end
      if (counts[LAG_DONE] == 0 || counts[LAG_INTERRUPTED] == 0) begin
        report_error($sformatf("%s: the sweep did not span the access (%0d performed, %0d with status 1)",
                               names[kind], counts[LAG_DONE], counts[LAG_INTERRUPTED]));
      end
    end

    // The resets cleared what the points wrote
    wait_core_ready();
    ring_read_check(ADDR_WADDR, 32'd0);
    ring_read_check(ADDR_CTRL, 32'd0);
  endtask

  // Start each run in a process of its own, after the common reset
  bit bench_ready = 1'b0;

  initial begin : run_workload
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_narrow
    wait (bench_ready);
    if (test_name == "narrow") begin
      test_narrow();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (bench_ready);
    if (test_name == "errors") begin
      test_errors();
      test_inject_race();
      finish_run();
    end
  end

  initial begin : run_ring
    wait (bench_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : run_bankswap
    wait (bench_ready);
    if (test_name == "bankswap") begin
      test_bankswap();
      test_widthchange();
      finish_run();
    end
  end

  initial begin : run_rewrite
    wait (bench_ready);
    if (test_name == "rewrite") begin
      test_rewrite();
      test_frame_done();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_reset_lag();
      finish_run();
    end
  end

  initial begin : run_ring_reset
    wait (bench_ready);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_pages
    wait (bench_ready);
    if (test_name == "pages") begin
      test_pages();
      finish_run();
    end
  end

  initial begin : run_recycle
    wait (bench_ready);
    if (test_name == "recycle") begin
      test_recycle();
      finish_run();
    end
  end

  initial begin : run_rate
    wait (bench_ready);
    if (test_name == "rate") begin
      test_rate();
      finish_run();
    end
  end

  initial begin : run_long
    wait (bench_ready);
    if (test_name == "long") begin
      test_long();
      finish_run();
    end
  end

  // main
  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload", "narrow", "errors", "bankswap", "rewrite", "long", "rate", "pages", "recycle": begin
        ring_ns = RING_FAST_NS;
      end
      "ring", "core_reset", "ring_reset", "resets", "inject_race", "reset_lag": begin
        ring_ns = RING_NS;
      end
      default: begin
        report_error($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("ring_ns=%f", ring_ns));
    ring_follows_clk = ring_ns == RING_FAST_NS;
    $display("run %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_ns, ring_period());

    // Reset both domains together at their minimum length from an unknown start, then judge the ports
    core_reset_left = core_reset_edges();
    ring_reset_left = ring_reset_edges();
    wait (core_low_clk >= GRACE && ring_low_ring >= GRACE);
    bench_live = 1'b1;
    ring_live = 1'b1;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    tready_must_be_low = 1'b1;
    forget_core_registers();

    // Leave the synchronizers time, since the runs that test the first cycle after a release do so themselves
    ring_wait(push_idle(RESET_RING));
    wait_core_ready();
    bench_ready = 1'b1;
  end

endmodule
