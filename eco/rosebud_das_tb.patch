Top bench: short_disable places its disable from the time that engine 1's first
result is sent on m_axis, and fails when it misses the window (applied to a copy of tb/)

--- a/tb/rosebud_das_tb.sv
+++ b/tb/rosebud_das_tb.sv
@@ -1815,14 +1815,27 @@
   // Test short_disable
   // ===========================================================================
 
-  // Engine 1 takes block 1 of a pass at cycle 726 after sample 0, and the
-  // block's inverse pass enters the FFT's fourth stage at cycle 1,759. The
-  // writes, posted from cycle 1,753, hold ENABLE low at the engines in cycles
-  // 1,761 to 1,766 only, before the pass would move on to the fifth stage, so
-  // the fourth stage itself must drop the pass. The new sample 0 then
-  // follows the answer to the first write by 4 cycles.
-  localparam int SHORT_DISABLE_AT  = 1753;
-  localparam int SHORT_DISABLE_GAP = 4;
+  // The writes hold ENABLE low at the engines for a few cycles while engine
+  // 1's inverse pass of block 1 is in the FFT's fourth stage, before it
+  // moves on to the fifth, so the fourth stage itself must drop the pass.
+  // The window is found from the output port. Block 1 holds y[384] to
+  // y[767]. Its inverse pass enters stage 4 at cycle 1,033 after in_first,
+  // the engine's first result leaves at 1,663 + L (L = 11), and the bin that
+  // starts at y[384] is sent 30 cycles later at the earliest, so stage 4 is
+  // entered 671 cycles before that bin.
+  //
+  // The unwrap takes a bin only on every second cycle, at a phase that the
+  // core reset sets, so one pass times the bin to within 2 cycles. Two
+  // reference passes after core resets of 16 and 17 cycles see both phases,
+  // and the earlier of their two times is exact.
+  localparam int SHORT_DISABLE_SAMPLE = 384;
+  localparam int SHORT_DISABLE_LEAD   = 671;
+  localparam int SHORT_DISABLE_STAGE  = 8;
+
+  // The core sees the first write 7 or 8 cycles after it is posted, by the
+  // phase of clk_cfg. The engines see ENABLE low from the cycle after that,
+  // for the gap to the new sample 0 and 2 cycles more.
+  localparam int SHORT_DISABLE_POST   = 7;
 
   // ENABLE written to 0 and at once to 1, the second write posted as soon as
   // the first is answered
@@ -1871,24 +1884,96 @@
   endtask
 
   task automatic test_short_disable();
-    int stopped_at;
-    int gap;
+    int     index;
+    int     record;
+    int     bin;
+    int     stage4;
+    int     post;
+    int     stopped_at;
+    int     gap;
+    int     low_first;
+    int     low_last;
+    int     starts_before;
+    longint sent [2];
+    longint reference;
+    longint restarted;
 
     prepare_case("workload");
+
+    // Bin that starts at engine 1's first result
+    index = -1;
+    for (int i = 0; i < bin_count && index < 0; i++)
+      if (int'(sample_words[i][31:0]) == SHORT_DISABLE_SAMPLE) index = i;
+    if (index < 0) begin
+      fail($sformatf("short_disable: case %s has no bin that starts at y[%0d], so the window can't be found", case_name,
+                     SHORT_DISABLE_SAMPLE));
+      finish_bench();
+    end
+    record = 0;
+    while (record + 1 < record_count && record_start[record + 1] <= index) record++;
+    bin = index - record_start[record];
+
+    // Reference passes, one on each phase of the unwrap
+    for (int phase = 0; phase < 2; phase++) begin
+      @(posedge clk_cfg);
+      pulse_core_reset(CORE_RESET + phase);
+      repeat (16) @(negedge clk_core);
+      begin_pass($sformatf("short_disable reference %0d", phase));
+      arm_trigger(record, bin, 0);
+      end_pass();
+      if (trigger_edge < 0) begin
+        fail($sformatf("short_disable missed its window: record %0d bin %0d, which starts at y[%0d], was never sent in reference pass %0d",
+                       record, bin, SHORT_DISABLE_SAMPLE, phase));
+        finish_bench();
+      end
+      sent[phase] = trigger_edge - sample_zero_edge;
+    end
+    reference = sent[0] < sent[1] ? sent[0] : sent[1];
+    if (sent[0] - sent[1] > 1 || sent[1] - sent[0] > 1) begin
+      fail($sformatf("short_disable missed its window: record %0d bin %0d sent at cycles %0d and %0d after sample 0 in the reference passes",
+                     record, bin, sent[0], sent[1]));
+      finish_bench();
+    end
+    stage4 = int'(reference) - SHORT_DISABLE_LEAD;
+    post   = stage4 - SHORT_DISABLE_POST;
+    $display("NOTE record %0d bin %0d (y[%0d]) sent at cycles %0d and %0d after sample 0, so engine 1's pass enters FFT stage 4 at cycle %0d and leaves at %0d",
+             record, bin, SHORT_DISABLE_SAMPLE, sent[0], sent[1], stage4, stage4 + SHORT_DISABLE_STAGE);
+
+    // Disable in the window
+    starts_before = starts;
     begin_pass("short_disable before the disable");
-    while (cycle < sample_zero_edge + SHORT_DISABLE_AT) @(negedge clk_core);
+    if (cycle - sample_zero_edge >= post) begin
+      fail($sformatf("short_disable missed its window: the writes had to be posted at cycle %0d after sample 0, and the pass is at cycle %0d",
+                     post, cycle - sample_zero_edge));
+      finish_bench();
+    end
+    while (cycle < sample_zero_edge + post) @(negedge clk_core);
     write_enable_off_on(stopped_at, gap);
-    $display("NOTE ENABLE written to 0 at sample %0d, new sample 0 %0d cycles later", stopped_at, gap);
-    if (gap > SHORT_DISABLE_GAP)
-      fail($sformatf("new sample 0 came %0d cycles after the first write, the test needs %0d at most", gap, SHORT_DISABLE_GAP));
+    low_first = stopped_at + 1;
+    low_last  = stopped_at + gap + 2;
+    $display("NOTE ENABLE written to 0 at sample %0d, new sample 0 %0d cycles later, ENABLE low at the engines in cycles %0d to %0d",
+             stopped_at, gap, low_first, low_last);
+    if (low_first <= stage4 || low_last >= stage4 + SHORT_DISABLE_STAGE) begin
+      fail($sformatf("short_disable missed its window: ENABLE low at the engines in cycles %0d to %0d after sample 0, not within cycles %0d to %0d between engine 1's pass entering FFT stage 4 and leaving it",
+                     low_first, low_last, stage4 + 1, stage4 + SHORT_DISABLE_STAGE - 1));
+      finish_bench();
+    end
 
     // The markers taken before the disable count in MARKERS as well
     if (accepted_before(stopped_at - 16) != accepted_before(stopped_at + 16))
       fail($sformatf("case %s has a marker near sample %0d, where the disable falls", case_name, stopped_at));
     markers_before += accepted_before(stopped_at);
-    if (starts != 2) fail($sformatf("processing started %0d times, expected 2", starts));
+    if (starts != starts_before + 2)
+      fail($sformatf("processing started %0d times in the disabled pass, expected 2", starts - starts_before));
+
+    // Pass after the disable, timed as the reference
     pass_label = "short_disable after the disable";
+    arm_trigger(record, bin, 0);
     end_pass();
+    restarted = trigger_edge < 0 ? -1 : trigger_edge - sample_zero_edge;
+    if (restarted != sent[1])
+      fail($sformatf("short_disable missed its window: record %0d bin %0d sent at cycle %0d after the new sample 0, at %0d in the last reference pass",
+                     record, bin, restarted, sent[1]));
   endtask
 
   // ===========================================================================
