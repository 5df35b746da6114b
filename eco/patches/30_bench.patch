--- a/tb/ppmrx_tb.sv
+++ b/tb/ppmrx_tb.sv
@@ -158,6 +158,19 @@
   endfunction
 
   // CASE FILES
+  // Cases are read from the tests folder beside the bench's own tb folder,
+  // which for a patched copy of the design is the copy's.
+  localparam string BENCH_SOURCE = `__FILE__;
+  localparam string BENCH_NAME = "tb/ppmrx_tb.sv";
+
+  function automatic string case_folder();
+    int root;
+    root = BENCH_SOURCE.len() - BENCH_NAME.len();
+    if (root > 0 && BENCH_SOURCE.substr(root, BENCH_SOURCE.len() - 1) == BENCH_NAME)
+      return {BENCH_SOURCE.substr(0, root - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   logic [31:0] cfg [0:31];
   logic [31:0] event_memory [0:EVENT_MAX-1];
   logic [8:0] expected_memory [0:BYTE_MAX-1];
@@ -179,7 +192,7 @@
 
   task automatic load_case();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {case_folder(), test_name};
     if (!file_exists({base, ".cfg"}))
       fatal({"missing ", base, ".cfg"});
     $readmemh({base, ".cfg"}, cfg);
@@ -435,13 +448,38 @@
   // write acts within 8 core cycles and the evt_clk synchronizer.
   localparam int STOP_LEAD = 22;
 
+  // From revision 1.1 that write also starts an intake reset, which drops
+  // lock and clears the estimates. Where the case gives the estimates at
+  // the end, METRIC and STATUS are read within STOP_READ_LEAD cycles before
+  // the last event, where the case generator holds them constant, and lock
+  // is taken as the write starts.
+  localparam int STOP_READ_LEAD = 800;
+  logic [15:0] stop_metric = 16'h0000;
+  logic [15:0] stop_status = 16'h0000;
+  logic stop_lock = 1'b0;
+
+  task automatic stop_read(input logic [6:0] address, output logic [15:0] value);
+    spi_acquire(1'b1);
+    spi_frame(32, {24'h000000, 1'b1, address}, 8, 1'b1, 25.0);
+    for (int k = 17; k <= 32; k++)
+      value[32 - k] = spi_samples[k];
+    check_read_idle_bits(32, address);
+    spi_release();
+  endtask
+
   initial begin : stream_stop
     wait (stream_state == STREAM_RUNNING);
-    wait (stream_total - stream_elapsed <= 300);
+    wait (stream_total - stream_elapsed <= (cfg[19][0] ? STOP_READ_LEAD : 300));
     spi_reserved = 1'b1;
+    if (cfg[19][0]) begin
+      stop_read(METRIC, stop_metric);
+      stop_read(STATUS, stop_status);
+    end
     wait (stream_total - stream_elapsed <= STOP_LEAD);
     spi_acquire(1'b1);
     stream_stopped = 1'b1;
+    stop_lock = lock;
+    allow_lock_drop(5000.0);
     spi_jitter = 1'b0;
     spi_frame(24, {8'h00, 1'b0, CONTROL, 16'(cfg[5] & 32'hFFFE)}, 24, 1'b0, 25.0);
     spi_jitter = 1'b1;
@@ -912,9 +950,18 @@
       reg_expect(address[i], 16'(cfg[first + i]), 16'hFFFF, what);
   endtask
 
+  // SIGNAL, BACKGROUND, REC_MODE and PHASE keep their values through the
+  // intake reset at the end, and METRIC is the one read before it.
   task automatic check_final_estimates();
-    if (cfg[19][0])
-      check_estimates(20, "estimates at the end of the stream");
+    if (cfg[19][0]) begin
+      reg_expect(SIGNAL, 16'(cfg[20]), 16'hFFFF, "estimates at the end of the stream");
+      reg_expect(BACKGROUND, 16'(cfg[21]), 16'hFFFF, "estimates at the end of the stream");
+      if (stop_metric !== 16'(cfg[22]))
+        fail($sformatf("estimates at the end of the stream: METRIC reads 0x%04h, expected 0x%04h",
+                       stop_metric, 16'(cfg[22])));
+      reg_expect(REC_MODE, 16'(cfg[23]), 16'hFFFF, "estimates at the end of the stream");
+      reg_expect(PHASE, 16'(cfg[24]), 16'hFFFF, "estimates at the end of the stream");
+    end
   endtask
 
   // Waits until the decoder holds no buffer, then for a quiet interval.
@@ -1080,7 +1127,8 @@
 
   task automatic run_lowlight();
     run_exact();
-    reg_expect(STATUS, 16'h0002, 16'h0002, "estimates valid");
+    if (!stop_status[1])
+      fail("estimates not valid at the end of the stream");
   endtask
 
   // Order 4 at 80 ns slots. The first estimates are read as soon as they
@@ -1116,9 +1164,10 @@
     reg_expect(ITERATIONS, 16'(cfg[1]), 16'hFFFF, "iterations of the last hand-over");
     drain();
     end_checks_exact();
-    if (lock !== 1'b0)
+    if (stop_lock !== 1'b0)
       fail("lock still high after a missed marker with MISS_LIMIT 1");
-    reg_expect(STATUS, 16'h0002, 16'h0003, "unlocked with the estimates kept");
+    if (!stop_status[1])
+      fail("estimates not kept after a missed marker with MISS_LIMIT 1");
     reg_expect(IRQ_STATUS, 16'h0003, 16'h0003, "lock gained and lost");
   endtask
 
@@ -1637,6 +1686,76 @@
     reg_write(IRQ_STATUS, IRQ_DECODED);
   endtask
 
+  // RUN cleared while the decoder is busy and set again after a pause, with
+  // or without the SOFT_RESET write that a 1.0 die needs. From revision 1.1
+  // the clear starts the intake reset by itself, so the intake relocks with
+  // a new time base and the decoder's codeword is kept.
+  task automatic pause_run(input bit soft_write, input string what);
+    realtime handover;
+    realtime since;
+    realtime pause;
+    bit bracketed;
+    int decoding;
+    int received;
+    decoding = last_frame + 1;
+    wait_decoder_busy(handover, bracketed);
+    received = codewords_received;
+    expected_next_frame = decoding;
+    allow_lock_drop(5000.0);
+    reset_serial++;
+    reg_write(CONTROL, cfg[5] & 16'hFFFE);
+    since = spi_last_edge;
+    check_lock_dropped({"RUN cleared ", what});
+    lock_low_required = 1'b1;
+    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, {"after RUN cleared ", what});
+    reg_expect(STATUS, 16'h0004, 16'h0007, {"after RUN cleared ", what});
+    reg_expect(FRAME, 16'h0000, 16'hFFFF, {"after RUN cleared ", what});
+    reg_expect(MODE, mode_clamped(cfg[0]), 16'hFFFF, {"after RUN cleared ", what});
+    reg_expect(METRIC, cfg[5][1] ? 16'(cfg[6] & 32'h0FFF) : 16'h0014, 16'hFFFF, {"after RUN cleared ", what});
+    if (soft_write)
+      reg_write(SOFT_RESET, {13'h0000, RESET_INTAKE});
+    pause = $urandom_range(5000, 50000) * 1.0;
+    if (since + pause > $realtime)
+      #(since + pause - $realtime);
+    lock_low_required = 1'b0;
+    reg_write(CONTROL, cfg[5]);
+    if (verbose)
+      note($sformatf("RUN set %0.1f us after it was cleared %s", (spi_last_edge - since) / 1000.0, what));
+    since = spi_last_edge;
+    reset_serial++;
+    wait_relock(since, {"after RUN was set again ", what});
+    if (codewords_received == received)
+      wait_codewords(1, {"from the buffer held while RUN was clear ", what});
+    wait_codewords(1, {"after RUN was set again ", what});
+  endtask
+
+  // CONTROL writes that leave RUN set start no intake reset: lock, FRAME
+  // and the estimates are kept, and FORCE_SEARCH drops lock alone.
+  task automatic control_with_run();
+    logic [15:0] frame_before;
+    logic [15:0] value;
+    realtime since;
+    wait (lock === 1'b1);
+    reg_read(FRAME, frame_before);
+    reg_write(CONTROL, cfg[5]);
+    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, "after a CONTROL write that leaves RUN set");
+    reg_expect(STATUS, 16'h0003, 16'h0003, "after a CONTROL write that leaves RUN set");
+    reg_read(FRAME, value);
+    if (value != frame_before && value != frame_before + 16'd1)
+      fail($sformatf("FRAME reads %0d after a CONTROL write that leaves RUN set, %0d before", value, frame_before));
+
+    allow_lock_drop(5000.0);
+    reset_serial++;
+    reg_write(CONTROL, cfg[5] | 16'h0004);
+    since = spi_last_edge;
+    check_lock_dropped("FORCE_SEARCH with RUN set");
+    reset_serial++;
+    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, "after FORCE_SEARCH with RUN set");
+    reg_expect(STATUS, 16'h0002, 16'h0003, "searching after FORCE_SEARCH with the estimates kept");
+    wait_lock(frame_ns(cfg[0]) + 10000.0 - ($realtime - since), "at the next marker after FORCE_SEARCH with RUN set");
+    wait_codewords(1, "after FORCE_SEARCH with RUN set");
+  endtask
+
   task automatic run_softreset();
     int lost;
     start_frm_run(IRQ_DECODED);
@@ -1650,6 +1769,10 @@
     wait_codewords(1, "after the decoder reset");
 
     intake_reset_while_decoding("while the decoder is busy");
+
+    pause_run(1'b0, "with no SOFT_RESET write");
+    pause_run(1'b1, "with a SOFT_RESET write");
+    control_with_run();
     drain();
   endtask
 
