diff -ruN a/rtl/rms_config.sv b/rtl/rms_config.sv
--- a/rtl/rms_config.sv	2026-12-24 18:49:19.805943833 +0000
+++ b/rtl/rms_config.sv	2026-12-24 18:49:26.559094147 +0000
@@ -19,6 +19,7 @@
   input  wire         ev_long_line,
   input  wire         ev_sof_in_frame,
   input  wire         ev_sof_missing,
+  input  wire         ev_frame_end,
   input  wire         st_bank_in_use,
   input  wire         st_frame_busy,
   output wire         ws_request,
@@ -105,6 +106,7 @@
     .ev_long_line(ev_long_line),
     .ev_sof_in_frame(ev_sof_in_frame),
     .ev_sof_missing(ev_sof_missing),
+    .ev_frame_end(ev_frame_end),
     .st_bank_in_use(st_bank_in_use),
     .st_frame_busy(st_frame_busy),
     .ws_request(ws_request),
diff -ruN a/rtl/rms_output_collector.sv b/rtl/rms_output_collector.sv
--- a/rtl/rms_output_collector.sv	2026-12-24 18:49:19.806122218 +0000
+++ b/rtl/rms_output_collector.sv	2026-12-24 18:49:26.559838558 +0000
@@ -25,7 +25,8 @@
 
   // sequencer
   output logic                              output_stall,
-  output logic                              frame_captured
+  output logic                              frame_captured,
+  output wire                               frame_end
 );
 
   localparam int PAIRS = TILES / 2;
@@ -151,4 +152,21 @@
     end
   end
 
+  // Flag the transfer of the frame's last quad
+  // Once frame_captured is high, the last quad of the frame is the only one with TLAST left in the FIFO and the output
+  // register, since a quad row of 32 quads or more is longer than both together.
+  logic last_transfer;
+  logic frame_end_pending;
+
+  assign last_transfer = m_axis_tvalid && m_axis_tready && m_axis_tlast;
+  assign frame_end = frame_end_pending && last_transfer;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_end_pending <= 1'b0;
+    end else begin
+      frame_end_pending <= frame_captured || (frame_end_pending && !last_transfer);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rms_regs.sv b/rtl/rms_regs.sv
--- a/rtl/rms_regs.sv	2026-12-24 18:49:19.806196027 +0000
+++ b/rtl/rms_regs.sv	2026-12-24 18:49:26.559616294 +0000
@@ -20,6 +20,7 @@
   input  wire         ev_long_line,
   input  wire         ev_sof_in_frame,
   input  wire         ev_sof_missing,
+  input  wire         ev_frame_end,
   input  wire         st_bank_in_use,
   input  wire         st_frame_busy,
   output wire         ws_request,
@@ -59,6 +60,7 @@
   logic [12:0]  width;
   logic [12:0]  height;
   logic [5:0]   sticky;
+  logic         frame_done;
   logic [15:0]  parity_count;
   logic [7:0]   weight_address;
   logic [127:0] weight_data;
@@ -172,6 +174,19 @@
     end
   end
 
+  // Set frame done at each frame's last output transfer, which also wins over a clear
+  logic frame_done_clear;
+
+  assign frame_done_clear = write_status && access_data[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_done <= 1'b0;
+    end else begin
+      frame_done <= ev_frame_end || (frame_done && !frame_done_clear);
+    end
+  end
+
   // Count parity errors up to saturation
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -236,7 +251,7 @@
                     | ({32{select_ctrl}} & {29'd0, parity_inject, bank, enable})
                     | ({32{select_width}} & {19'd0, width})
                     | ({32{select_height}} & {19'd0, height})
-                    | ({32{select_status}} & {22'd0, st_frame_busy, st_bank_in_use, 2'd0, sticky})
+                    | ({32{select_status}} & {22'd0, st_frame_busy, st_bank_in_use, 1'b0, frame_done, sticky})
                     | ({32{select_parity_count}} & {16'd0, parity_count})
                     | ({32{select_waddr}} & {24'd0, weight_address})
                     | ({32{select_wdata[0]}} & weight_data[31:0])
diff -ruN a/rtl/rms_top.sv b/rtl/rms_top.sv
--- a/rtl/rms_top.sv	2026-12-24 18:49:19.806854530 +0000
+++ b/rtl/rms_top.sv	2026-12-24 18:49:26.558794378 +0000
@@ -117,6 +117,7 @@
   // output collector
   wire         output_stall;
   wire         frame_captured;
+  wire         frame_end;
 
   // spine
   wire [SPINE_COPIES-1:0]                   spine_stall;
@@ -178,6 +179,7 @@
     .ev_long_line(ev_long_line),
     .ev_sof_in_frame(ev_sof_in_frame),
     .ev_sof_missing(ev_sof_missing),
+    .ev_frame_end(frame_end),
     .st_bank_in_use(bank_in_use),
     .st_frame_busy(st_frame_busy),
     .ws_request(ws_request),
@@ -546,7 +548,8 @@
     .m_axis_tlast(m_axis_tlast),
     .m_axis_tready(m_axis_tready),
     .output_stall(output_stall),
-    .frame_captured(frame_captured)
+    .frame_captured(frame_captured),
+    .frame_end(frame_end)
   );
 
 endmodule
diff -ruN a/tb/rms_tb.sv b/tb/rms_tb.sv
--- a/tb/rms_tb.sv	2026-12-24 18:56:36.976020707 +0000
+++ b/tb/rms_tb.sv	2026-12-24 19:49:44.471015223 +0000
@@ -50,7 +50,9 @@
   localparam int STATUS_LONG        = 2;
   localparam int STATUS_SOF_IN      = 3;
   localparam int STATUS_SOF_MISSING = 5;
+  localparam int STATUS_FRAME_DONE  = 6;
   localparam int STATUS_BANK        = 8;
+  localparam int STATUS_IN_FRAME    = 9;
 
   // source and sink patterns
   localparam int SOURCE_PACED  = 0;
@@ -1139,11 +1141,30 @@
   int sof_accepted         = 0;
   bit source_arm           = 1'b0;
 
+  // Replay the last frame of a case: beat and quad indices past the case's end wrap to the start of that frame
+  function automatic logic [67:0] case_beat(input int index);
+    int first;
+    first = frame_first_beat[case_frames - 1];
+    if (index < case_beats) begin
+      return input_beats[index];
+    end
+    return input_beats[first + (index - first) % (case_beats - first)];
+  endfunction
+
+  function automatic int case_position(input int index);
+    int first;
+    first = frame_quad_first[case_frames - 1];
+    if (index < case_quads) begin
+      return index;
+    end
+    return first + (index - first) % (case_quads - first);
+  endfunction
+
   function automatic bit source_may_offer();
     if (!source_on || source_index >= source_end || clk_cycle < source_start_cycle) begin
       return 1'b0;
     end
-    if (input_beats[source_index][65] && sof_accepted >= source_allow) begin
+    if (case_beat(source_index)[65] && sof_accepted >= source_allow) begin
       return 1'b0;
     end
     if (clk_cycle < source_resume_cycle) begin
@@ -1174,7 +1195,7 @@
     end else begin
       // A paced source keeps its 8-cycle gap from the transfer of a held beat, as a fixed-rate source would
       if (source_holding && s_axis_tready === 1'b1) begin
-        if (input_beats[source_index][65]) begin
+        if (case_beat(source_index)[65]) begin
           sof_accepted++;
         end
         source_index++;
@@ -1191,7 +1212,7 @@
       if (!source_holding) begin
         if (source_may_offer()) begin
           s_axis_tvalid <= 1'b1;
-          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= input_beats[source_index][65:0];
+          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= case_beat(source_index)[65:0];
           source_holding = 1'b1;
           source_offer_cycle = clk_cycle;
         end else begin
@@ -1210,6 +1231,12 @@
   int sink_step    = 0;
   int sink_count   = 0;
 
+  // Hold quad sink_hold_position of each frame (counted from its tuser quad) until sink_release_cycle
+  bit sink_hold          = 1'b0;
+  int sink_hold_position = 0;
+  int sink_release_cycle = 0;
+  int sink_position      = 0;
+
   // Ready periods of the sweep, each held for 40 pulses; a period above 8 cycles fills the output FIFO. The first 16
   // pulses at 61 come every 127 cycles instead, longer than a slot and its stall, so no quad leaves between the
   // release of the stall and the next batch, which then needs every FIFO entry that the stall threshold keeps free.
@@ -1226,6 +1253,9 @@
 
   // stream sink
   always @(posedge clk) begin
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
+      sink_position = m_axis_tuser === 1'b1 ? 1 : sink_position + 1;
+    end
     case (sink_mode)
       SINK_ALWAYS: begin
         m_axis_tready <= 1'b1;
@@ -1246,6 +1276,9 @@
         m_axis_tready <= sink_count == 0;
       end
     endcase
+    if (sink_hold && sink_position == sink_hold_position && clk_cycle < sink_release_cycle) begin
+      m_axis_tready <= 1'b0;
+    end
   end
 
   // Count the input stalls that output backpressure causes, and the cycles in which a beat waits
@@ -1272,8 +1305,9 @@
     end
   end
 
-  int scoreboard_index = 0;
-  int scoreboard_end   = 0;
+  int scoreboard_index  = 0;
+  int scoreboard_end    = 0;
+  int output_frame_ends = 0;
   int quad_cycle [0:MAX_QUADS-1];
   int quad_starved [0:MAX_QUADS-1];
   int quad_held [0:MAX_QUADS-1];
@@ -1305,13 +1339,16 @@
       report_error($sformatf("case %s: extra quad %025h after quad %0d", case_name, got, scoreboard_index));
       return;
     end
-    expected = expect_quads[scoreboard_index];
+    expected = expect_quads[case_position(scoreboard_index)];
+    frame = 0;
+    while (frame < case_frames - 1 && case_position(scoreboard_index) >= frame_quad_first[frame + 1]) begin
+      frame++;
+    end
+    if (case_position(scoreboard_index) + 1 == frame_quad_first[frame + 1]) begin
+      output_frame_ends++;
+    end
     if (got !== expected) begin
-      frame = 0;
-      while (frame < case_frames - 1 && scoreboard_index >= frame_quad_first[frame + 1]) begin
-        frame++;
-      end
-      position = scoreboard_index - frame_quad_first[frame];
+      position = case_position(scoreboard_index) - frame_quad_first[frame];
       report_error($sformatf("case %s quad %0d (frame %0d, x0 %0d, y0 %0d): expected %025h got %025h, expected/got:%s",
                              case_name, scoreboard_index, frame, 2 * (position % (frame_width[frame] / 2)),
                              2 * (position / (frame_width[frame] / 2)), expected, got, quad_fields(expected, got)));
@@ -1463,6 +1500,7 @@
   // Book-keeping once a core reset has reached the ports
   task automatic core_reset_acted();
     scoreboard_end = scoreboard_index;
+    sink_position = 0;
     source_on = 1'b0;
     source_arm = 1'b0;
     source_restart_index = 0;
@@ -1598,6 +1636,247 @@
     wait (ring_flushes > flushes);
   endtask
 
+  // frame done
+
+  // Poll STATUS as a driver that counts frames does, clearing bit 6 whenever it reads 1. The same reads also count
+  // the falls of frame in progress that a driver polling only bit 9 would have taken for frame ends.
+  bit poll_run       = 1'b0;
+  bit poll_busy      = 1'b0;
+  int poll_reads     = 0;
+  int poll_done_ends = 0;
+  int poll_busy_ends = 0;
+
+  initial begin : status_poll
+    logic [31:0] value;
+    bit          in_frame;
+    forever begin
+      wait (poll_run);
+      poll_busy = 1'b1;
+      in_frame = 1'b0;
+      while (poll_run) begin
+        ring_read(ADDR_STATUS, value);
+        poll_reads++;
+        if (in_frame && !value[STATUS_IN_FRAME]) begin
+          poll_busy_ends++;
+        end
+        in_frame = value[STATUS_IN_FRAME];
+        if (value[STATUS_FRAME_DONE]) begin
+          poll_done_ends++;
+          ring_write(ADDR_STATUS, 32'h0000_0040);
+        end
+      end
+      poll_busy = 1'b0;
+    end
+  end
+
+  task automatic start_poll();
+    poll_done_ends = 0;
+    poll_busy_ends = 0;
+    poll_run = 1'b1;
+  endtask
+
+  // Stop polling after two more reads, so that the last frame end is read as well
+  task automatic stop_poll();
+    int reads;
+    reads = poll_reads;
+    wait (poll_reads >= reads + 2);
+    poll_run = 1'b0;
+    wait (!poll_busy);
+  endtask
+
+  // Compare the frame ends that the poll saw with the frames sent and the frame ends seen on m_axis
+  task automatic judge_poll(input string label, input int frames, input int output_ends);
+    $display("%s: %0d frames sent, %0d ends seen on STATUS[6], %0d seen on STATUS[9], %0d on m_axis", label, frames,
+             poll_done_ends, poll_busy_ends, output_ends);
+    if (poll_done_ends != frames || output_ends != frames) begin
+      report_error($sformatf("%s: %0d frames sent, but %0d frame ends seen on STATUS[6] and %0d on m_axis", label,
+                             frames, poll_done_ends, output_ends));
+    end
+  endtask
+
+  task automatic clear_frame_done();
+    ring_write(ADDR_STATUS, 32'h0000_0040);
+    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);
+  endtask
+
+  // Start the prepared single-frame case with its last quad held at the sink, and wait until that quad is offered
+  task automatic start_held_frame();
+    sink_hold_position = frame_quads - 1;
+    sink_release_cycle = 32'h7FFF_FFFF;
+    sink_hold = 1'b1;
+    start_frame(SOURCE_BURST, SINK_ALWAYS);
+    wait_quads(case_quads - 1);
+    stream_waiters++;
+    wait (m_axis_tvalid === 1'b1);
+    stream_waiters--;
+  endtask
+
+  // Frame done on the replayed last frame of the prepared case
+
+  int held_first_quad = 0;
+  int held_quads      = 0;
+  int held_frame      = 0;
+
+  // Wait until the last quad of the next replayed frame is offered and held
+  task automatic wait_held();
+    wait_quads(held_first_quad + (held_frame + 1) * held_quads - 1);
+    stream_waiters++;
+    wait (m_axis_tvalid === 1'b1);
+    stream_waiters--;
+  endtask
+
+  // Release the held quad after delay cycles, wait for its transfer and hold the next frame's last quad again
+  task automatic release_held(input int delay);
+    sink_release_cycle = clk_cycle + delay;
+    wait_quads(held_first_quad + (held_frame + 1) * held_quads);
+    sink_release_cycle = 32'h7FFF_FFFF;
+    held_frame++;
+  endtask
+
+  // Send a request to STATUS and release the held last quad delay cycles after it is queued, with the ring clock
+  // on the core clock so that the request reaches the core a fixed number of cycles after its first byte. Return
+  // bit 6 as the read returned it, or as a read after the write finds it.
+  task automatic aimed_access(input logic [3:0] op, input int delay, output bit done, output int cycles);
+    logic [31:0] value;
+    int          ticket;
+    wait_held();
+    clear_frame_done();
+    @(negedge clk);
+    sink_release_cycle = clk_cycle + delay;
+    ticket = push_request(op, ADDR_STATUS, op == OP_WRITE ? 32'h0000_0040 : 32'd0, RESULT_DONE);
+    ring_wait(ticket);
+    cycles = result_cycles[ticket % RESULTS];
+    release_held(0);
+    if (op == OP_READ) begin
+      value = result_value[ticket % RESULTS];
+    end else begin
+      ring_read(ADDR_STATUS, value);
+    end
+    done = value[STATUS_FRAME_DONE];
+  endtask
+
+  // Play the last frame of the prepared case again count times back to back
+  task automatic replay_last_frame(input int count);
+    int first_beat;
+    first_beat = frame_first_beat[case_frames - 1];
+    held_first_quad = frame_quad_first[case_frames - 1];
+    held_quads = case_quads - held_first_quad;
+    held_frame = 0;
+    source_mode = SOURCE_BURST;
+    sink_mode = SINK_ALWAYS;
+    stream_setup(first_beat, first_beat + count * (case_beats - first_beat), held_first_quad,
+                 held_first_quad + count * held_quads);
+    set_ctrl(1'b1, frame_bank[case_frames - 1]);
+    source_allow = count;
+    source_on = 1'b1;
+  endtask
+
+  // Frame done on the last frame of the prepared case, replayed: the last quad held under backpressure, reads and
+  // writes aimed at the cycle of the last transfer, and frames back to back counted by a polling driver
+  task automatic test_frame_done();
+    logic [31:0] value;
+    bit          read_done [0:32];
+    bit          done;
+    int          early;
+    int          late;
+    int          middle;
+    int          read_cycles;
+    int          write_cycles;
+    int          ends;
+    int          first_beat;
+    clear_frame_done();
+    first_beat = frame_first_beat[case_frames - 1];
+
+    // Hold the last quad of each of 11 frames: one to watch, 7 for the reads of the search, 3 for the writes
+    sink_hold_position = case_quads - frame_quad_first[case_frames - 1] - 1;
+    sink_release_cycle = 32'h7FFF_FFFF;
+    sink_hold = 1'b1;
+    replay_last_frame(11);
+
+    // The bit stays 0 while the last quad waits, and reads 1 after its transfer
+    wait_held();
+    for (int i = 0; i < 3; i++) begin
+      check_quiet(60);
+      ring_read(ADDR_STATUS, value);
+      if (value[STATUS_FRAME_DONE] !== 1'b0 || m_axis_tvalid !== 1'b1) begin
+        report_error($sformatf("last quad held: STATUS reads %08h, m_axis_tvalid %b", value, m_axis_tvalid));
+      end
+    end
+    release_held(10);
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
+
+    // Write 1 to the other sticky bits and 0 to bit 6, which keep it, then 1 to bit 6
+    ring_write(ADDR_STATUS, 32'hFFFF_FFBF);
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_007F);
+    ring_write(ADDR_STATUS, 32'd0);
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_007F);
+    clear_frame_done();
+    $display("frame done: held last quad checked at %0.1f us", $realtime / 1000.0);
+
+    // Find the release delay at which a read takes its value in the cycle of the last transfer. An early release
+    // sets the bit before the read arrives, a late one after, so the smallest delay that reads 0 is that cycle.
+    early = 0;
+    late = 32;
+    aimed_access(OP_READ, early, read_done[early], read_cycles);
+    aimed_access(OP_READ, late, read_done[late], read_cycles);
+    if (read_done[early] !== 1'b1 || read_done[late] !== 1'b0) begin
+      report_error($sformatf("reads released after %0d and %0d cycles return bit 6 as %b and %b, expected 1 and 0",
+                             early, late, read_done[early], read_done[late]));
+    end else begin
+      while (late - early > 1) begin
+        middle = (early + late) / 2;
+        aimed_access(OP_READ, middle, read_done[middle], read_cycles);
+        if (read_done[middle]) begin
+          early = middle;
+        end else begin
+          late = middle;
+        end
+      end
+      $display("frame done: a read released after %0d cycles takes its value in the cycle of the last transfer and returns 0, after %0d cycles in the next and returns 1",
+               late, early);
+
+      // Aim writes of 1 with the same delays. A write that takes effect in the cycle of the last transfer leaves
+      // the bit set, one in the next cycle clears it.
+      for (int delay = late - 1; delay <= late + 1; delay++) begin
+        aimed_access(OP_WRITE, delay, done, write_cycles);
+        $display("frame done: write of 1 released after %0d cycles leaves bit 6 at %b", delay, done);
+        if (done !== (delay >= late)) begin
+          report_error($sformatf("write of 1 to bit 6 %s the last transfer leaves it at %b",
+                                 delay == late ? "in the cycle of" : delay < late ? "in the cycle after" :
+                                 "in the cycle before", done));
+        end
+      end
+      $display("frame done: a read takes %0d ring cycles from request to response, a write %0d", read_cycles,
+               write_cycles);
+      if (read_cycles != write_cycles) begin
+        report_error($sformatf("a read takes %0d ring cycles and a write %0d, so the aim of the writes is not known",
+                               read_cycles, write_cycles));
+      end
+    end
+
+    // Let the frames left over run out
+    sink_hold = 1'b0;
+    wait_quads(scoreboard_end);
+    wait_beats(source_end);
+    check_quiet(100);
+    check_status(input_flags(first_beat, case_beats), "held frames");
+    clear_frame_done();
+    $display("frame done: aimed accesses checked at %0.1f us", $realtime / 1000.0);
+
+    // Frames back to back, counted by the polling driver on the ring clock at its own period
+    set_ring_period(RING_NS);
+    ends = output_frame_ends;
+    replay_last_frame(6);
+    start_poll();
+    wait_quads(scoreboard_end);
+    wait_beats(source_end);
+    check_quiet(200);
+    stop_poll();
+    judge_poll("frame_done", 6, output_frame_ends - ends);
+    check_status(input_flags(first_beat, case_beats), "frames back to back");
+    set_ring_period(RING_FAST_NS);
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -1630,11 +1909,17 @@
     int          first_beat;
     int          first_quad;
     int          last;
+    int          ends;
 
-    // Input errors, each with its STATUS bit read back after its frame
+    // Input errors, each with its STATUS bit read back after its frame, and every frame end counted on STATUS[6]
+    // while polled, including the frame cut short by a start of frame inside it
     prepare_case("errors");
     sink_percent = 70;
+    ends = output_frame_ends;
+    start_poll();
     run_case(SOURCE_BURST, SINK_RANDOM, 1'b0);
+    stop_poll();
+    judge_poll("errors", case_frames, output_frame_ends - ends);
 
     // Parity errors on the case's last frame, which is whole: injected before the frame, so that its first line
     // store write carries the bad parity, then in mid-frame, then none
@@ -1797,7 +2082,7 @@
     // Registers
     ring_read_check(ADDR_ID, CHIP_ID);
     ring_read_check(ADDR_CTRL, 32'd0, 32'h0000_0005);
-    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_023F);
+    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_027F);
     ring_read_check(ADDR_PARITY_COUNT, 32'd0);
 
     // Unlisted bits read as 0
@@ -1997,6 +2282,104 @@
     finish_frame();
   endtask
 
+  // Assert the core reset at its minimum length and send a read of STATUS gap ring cycles after it, with the ring
+  // clock on the core clock
+  task automatic reset_then_read(input int gap, output logic [7:0] result, output logic [31:0] value);
+    int ticket;
+    int releases;
+    wait (ring_tx_count == 0 && ring_done == ring_issued);
+    releases = core_releases;
+    @(negedge clk);
+    core_reset_length = core_reset_edges();
+    core_reset_request = 1'b1;
+    void'(push_idle(gap));
+    ticket = push_request(OP_READ, ADDR_STATUS, 32'd0, RESULT_ANY);
+    ring_wait(ticket);
+    wait (core_releases > releases);
+    tready_must_be_low = 1'b1;
+    result = result_status[ticket % RESULTS];
+    value = result_value[ticket % RESULTS];
+    if (result != RESULT_DONE) begin
+      wait_core_ready();
+    end
+  endtask
+
+  // Find, from idle, the first gap after a core reset at its minimum length whose read is taken. The search starts
+  // 10 ring cycles before the reset ends, where the read must still be answered with status 1.
+  int first_taken_gap = -1;
+
+  task automatic find_first_taken_gap();
+    logic [7:0]  result;
+    logic [31:0] value;
+    first_taken_gap = -1;
+    for (int gap = core_reset_edges() - 10; gap < core_reset_edges() + 24 && first_taken_gap < 0; gap++) begin
+      reset_then_read(gap, result, value);
+      if (result == RESULT_DONE && gap == core_reset_edges() - 10) begin
+        report_error($sformatf("a read sent %0d ring cycles after the core reset was taken", gap));
+      end else if (result == RESULT_DONE) begin
+        first_taken_gap = gap;
+        if (value[6:0] !== 7'd0) begin
+          report_error($sformatf("STATUS reads %08h in the first ring access after a core reset", value));
+        end
+      end else if (result != RESULT_RESET) begin
+        report_error($sformatf("read of STATUS after a core reset: status %0d", result));
+      end
+    end
+    if (first_taken_gap < 0) begin
+      report_error("no read of STATUS was taken within 24 ring cycles of the core reset's end");
+    end
+    $display("frame done: a read sent %0d ring cycles after a core reset of %0d edges is the first taken",
+             first_taken_gap, core_reset_edges());
+  endtask
+
+  // Core reset against STATUS[6]: from a set bit in mid-frame and with a frame's last quad held at the output, each
+  // followed by a read in the first ring cycle that the core takes, then by a frame that sets the bit once
+  task automatic frame_done_core_reset();
+    logic [7:0]  result;
+    logic [31:0] value;
+    int          first;
+    first = first_taken_gap;
+    if (first < 0) begin
+      return;
+    end
+
+    // Reset the core in the middle of a frame with the bit set by the frame before
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
+    start_frame(SOURCE_BURST, SINK_ALWAYS);
+    wait_quads(case_quads / 2);
+    reset_then_read(first, result, value);
+    if (result != RESULT_DONE || value[6:0] !== 7'd0) begin
+      report_error($sformatf("first read after a core reset in mid-frame: status %0d, STATUS %08h", result, value));
+    end
+
+    // The next whole frame sets the bit once
+    ring_write(ADDR_WIDTH, case_width);
+    ring_write(ADDR_HEIGHT, case_height);
+    start_frame(SOURCE_BURST, SINK_ALWAYS);
+    finish_frame();
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
+    clear_frame_done();
+    check_quiet(200);
+    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);
+
+    // Reset the core while the frame's last quad waits under backpressure; the cut frame must not set the bit
+    start_held_frame();
+    check_quiet(20);
+    reset_then_read(first, result, value);
+    sink_hold = 1'b0;
+    if (result != RESULT_DONE || value[STATUS_FRAME_DONE] !== 1'b0) begin
+      report_error($sformatf("first read after a core reset with the last quad held: status %0d, STATUS %08h",
+                             result, value));
+    end
+    ring_read_check(ADDR_STATUS, 32'd0, 32'h0000_0040);
+    ring_write(ADDR_WIDTH, case_width);
+    ring_write(ADDR_HEIGHT, case_height);
+    start_frame(SOURCE_BURST, SINK_ALWAYS);
+    finish_frame();
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
+    $display("frame done: core resets checked at %0.1f us", $realtime / 1000.0);
+  endtask
+
   task automatic test_core_reset();
     logic [127:0] word;
     bit           written;
@@ -2115,11 +2498,14 @@
     weight_known[0] = 1'b0;
     load_bank(0);
 
+    find_first_taken_gap();
+
     // The weight store kept the case's weights through every reset
     ring_write(ADDR_WIDTH, case_width);
     ring_write(ADDR_HEIGHT, case_height);
     start_frame(SOURCE_BURST, SINK_ALWAYS);
     finish_frame();
+    frame_done_core_reset();
   endtask
 
   // Stream the prepared frame again and again while background_run is set
@@ -2274,6 +2660,7 @@
     check_first_access(ticket, OP_WRITE, ADDR_WDATA0, 32'h600D_F00D);
     set_ring_period(RING_FAST_NS);
     ring_read_check(ADDR_WDATA0, 32'h600D_F00D);
+    ring_read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0040);
     ring_read_check(ADDR_WIDTH, case_width);
     ring_read_check(ADDR_HEIGHT, case_height);
     finish_frame();
@@ -2619,6 +3006,7 @@
     wait (bench_ready);
     if (test_name == "rewrite") begin
       test_rewrite();
+      test_frame_done();
       finish_run();
     end
   end
