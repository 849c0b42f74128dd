// Tile testbench for stalled cycles
module rms_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rms_pkg::*;

  // schedule of counted cycles
  localparam int BATCHES      = 6;
  localparam int SLOTS        = BATCHES + 4;
  localparam int PARAM_START  = 10;
  localparam int SLOT_START   = PARAM_START + PARAM_WORDS + 6;
  localparam int COUNTED      = SLOT_START + SLOTS * SLOT_CYCLES + 20;
  localparam int TILE_ID      = 3;
  localparam int RESET_CYCLES = 8;

  // ports
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ctl_stall      = 1'b0;
  logic         ctl_slot_start = 1'b0;
  logic         ctl_batch      = 1'b0;
  logic         ctl_row_phase  = 1'b0;
  logic         win_valid      = 1'b0;
  logic [4:0]   win_index      = '0;
  logic [71:0]  win_data       = '0;
  logic         wgt_param      = 1'b0;
  logic [3:0]   wgt_index      = '0;
  logic [127:0] wgt_data       = '0;
  wire  [7:0]   scan_out;
  wire          quad_valid;
  wire  [95:0]  quad_data;

  rms_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .ctl_tile_id   (3'(TILE_ID)),
    .ctl_stall     (ctl_stall),
    .ctl_slot_start(ctl_slot_start),
    .ctl_batch     (ctl_batch),
    .ctl_row_phase (ctl_row_phase),
    .win_valid     (win_valid),
    .win_index     (win_index),
    .win_data      (win_data),
    .wgt_param     (wgt_param),
    .wgt_index     (wgt_index),
    .wgt_data      (wgt_data),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data)
  );

  // clock at +period_ns
  real clk_ns = 0.941;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever begin
      #(clk_ns / 2.0);
      clk = ~clk;
    end
  end

  // verdict
  int  error_count = 0;
  bit  finished    = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (error_count >= 10) begin
      finish_run();
    end
  endtask

  initial begin : watchdog
    #200000.0;
    report_error("watchdog: the run did not end within 200 us");
    finish_run();
  end

  // Spread an integer over 32 bits, so that every input field gets its own value
  function automatic logic [31:0] mix(input int value);
    logic [31:0] x;
    x = 32'(value) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    return x ^ (x >> 15);
  endfunction

  // Inputs of one counted cycle: parameter words, then slots with their weights and, for a batch, its slices
  typedef struct packed {
    logic         slot_start;
    logic         batch;
    logic         row_phase;
    logic         win_valid;
    logic [4:0]   win_index;
    logic [71:0]  win_data;
    logic         param;
    logic [3:0]   index;
    logic [127:0] weight;
  } tile_inputs;

  function automatic tile_inputs counted_inputs(input int k);
    tile_inputs in;
    int         slot;
    int         cycle;
    in = '0;
    if (k >= PARAM_START && k < PARAM_START + PARAM_WORDS) begin
      in.param = 1'b1;
      in.index = 4'(k - PARAM_START);
      in.weight = {mix(4 * k), mix(4 * k + 1), mix(4 * k + 2), mix(4 * k + 3)};
    end
    if (k >= SLOT_START && k < SLOT_START + SLOTS * SLOT_CYCLES) begin
      slot = (k - SLOT_START) / SLOT_CYCLES;
      cycle = (k - SLOT_START) % SLOT_CYCLES;
      in.slot_start = cycle == 0;
      in.batch = cycle == 0 && slot < BATCHES;
      in.row_phase = cycle == 0 && slot[1];
      if (cycle < MAC_CYCLES) begin
        in.weight = {mix(1000 + 4 * cycle), mix(1001 + 4 * cycle), mix(1002 + 4 * cycle), mix(1003 + 4 * cycle)};
      end
      if (slot < BATCHES && cycle >= SLICE_FIRST && cycle <= SLICE_LAST) begin
        in.win_valid = 1'b1;
        in.win_index = 5'(cycle - SLICE_FIRST);
        in.win_data = {mix(5000 + 100 * slot + 3 * cycle), mix(5001 + 100 * slot + 3 * cycle),
                       mix(5002 + 100 * slot + 3 * cycle)};
      end
    end
    return in;
  endfunction

  // Stalled cycles before counted cycle k in the stalled pass: one to three before about a quarter of them
  function automatic int stalls_before(input int k);
    logic [31:0] draw;
    draw = mix(90000 + k);
    return draw[1:0] == 2'd0 ? 1 + int'(draw[9:8]) % 3 : 0;
  endfunction

  // Collect the quads of a pass
  logic [95:0] quads [0:2][0:BATCHES-1];
  int          quad_count [0:2];
  int          pass = 0;

  always @(posedge clk) begin
    if (rst_n && quad_valid === 1'b1) begin
      if (quad_count[pass] < BATCHES) begin
        quads[pass][quad_count[pass]] = quad_data;
      end
      quad_count[pass]++;
    end
  end

  task automatic drive(input tile_inputs in, input bit stall);
    ctl_stall <= stall;
    ctl_slot_start <= in.slot_start;
    ctl_batch <= in.batch;
    ctl_row_phase <= in.row_phase;
    win_valid <= in.win_valid;
    win_index <= in.win_index;
    win_data <= in.win_data;
    wgt_param <= in.param;
    wgt_index <= in.index;
    wgt_data <= in.weight;
    @(posedge clk);
  endtask

  // Run the schedule once after a reset; in a stalled pass every stalled cycle carries random values on every other
  // input, which the tile must ignore
  task automatic run_pass(input int number, input bit stalled);
    tile_inputs   noise;
    logic [223:0] draw;
    int           stalled_cycles;
    pass = number;
    quad_count[number] = 0;
    stalled_cycles = 0;
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) drive('0, 1'b0);
    rst_n <= 1'b1;
    for (int k = 0; k < COUNTED; k++) begin
      for (int s = 0; stalled && s < stalls_before(k); s++) begin
        draw = {mix(7 * k + s), mix(7 * k + s + 1), mix(7 * k + s + 2), mix(7 * k + s + 3), mix(7 * k + s + 4),
                mix(7 * k + s + 5), mix(7 * k + s + 6)};
        noise = draw[$bits(tile_inputs)-1:0];
        drive(noise, 1'b1);
        stalled_cycles++;
      end
      drive(counted_inputs(k), 1'b0);
    end
    $display("pass %0d: %0d counted cycles, %0d stalled cycles, %0d quads", number, COUNTED, stalled_cycles,
             quad_count[number]);
    if (quad_count[number] != BATCHES) begin
      report_error($sformatf("pass %0d gave %0d quads for %0d batches", number, quad_count[number], BATCHES));
    end
  endtask

  // Two passes without a stall, so that the state the schedule does not write settles, then one with stalls, whose
  // quads must equal those of the pass before it
  initial begin : main
    quad_count = '{0, 0, 0};
    run_pass(0, 1'b0);
    run_pass(1, 1'b0);
    run_pass(2, 1'b1);
    for (int b = 0; b < BATCHES; b++) begin
      if (quads[1][b] !== quads[0][b]) begin
        report_error($sformatf("batch %0d: the passes without a stall differ, %024h and %024h", b, quads[0][b],
                               quads[1][b]));
      end
      if (quads[2][b] !== quads[1][b]) begin
        report_error($sformatf("batch %0d: with stalls %024h, without %024h", b, quads[2][b], quads[1][b]));
      end
    end
    finish_run();
  end

endmodule
