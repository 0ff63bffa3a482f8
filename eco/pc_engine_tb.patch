Engine bench runs for the replica reset rule, and engine 0's share of the
top bench's workload run (applied by make to a copy of tb/ under build/eco)

--- a/tb/pc_engine_tb.sv
+++ b/tb/pc_engine_tb.sv
@@ -16,6 +16,7 @@
   localparam int          FIRST_RESULT = 1663;
   localparam int          MAX_BLOCKS   = 32;
   localparam int          MAX_PENDING  = 64;
+  localparam int          MAX_SAMPLES  = 32768;
   localparam logic [39:0] EMPTY        = 40'hE0_0000_0000;
 
   // ===========================================================================
@@ -157,8 +158,9 @@
   // ===========================================================================
 
   // Replica reads due, by the edge at which out_valid must carry them
-  longint      read_due_edge [$];
-  logic [31:0] read_due_word [$];
+  longint      read_due_edge    [$];
+  logic [31:0] read_due_word    [$];
+  int          read_due_address [$];
 
   // Blocks fed, by the case block whose results they must give
   int     fed_case_block [MAX_PENDING];
@@ -175,6 +177,12 @@
   bit     monitor_on      = 1'b0;
   bit     expect_silence  = 1'b0;
 
+  // Without results in the case only the timing of results is checked. A
+  // block's results may stop early at edge cut_from alone.
+  bit     results_known   = 1'b1;
+  longint cut_from        = -1;
+  int     cut_count       = 0;
+
   always @(posedge clk_core) begin
     if (monitor_on) check_outputs();
   end
@@ -187,20 +195,28 @@
 
     read_now = read_due_edge.size() > 0 && read_due_edge[0] == cycle;
     if (read_due_edge.size() > 0 && read_due_edge[0] < cycle) begin
-      fail($sformatf("replica read due at cycle %0d was missed", read_due_edge[0]));
+      fail($sformatf("replica read of word %0d due at cycle %0d was missed", read_due_address[0], read_due_edge[0]));
       void'(read_due_edge.pop_front());
       void'(read_due_word.pop_front());
+      void'(read_due_address.pop_front());
     end
 
     if (!out_valid) begin
       if (out_data !== 32'h0) fail($sformatf("out_data is %08h while out_valid is 0", out_data));
       if (read_now) begin
-        fail($sformatf("no out_valid for the replica read due now (word %08h)", read_due_word[0]));
+        fail($sformatf("no out_valid for the replica read of word %0d due now (%08h)", read_due_address[0], read_due_word[0]));
         void'(read_due_edge.pop_front());
         void'(read_due_word.pop_front());
+        void'(read_due_address.pop_front());
+      end
+      if (result_position > 0 && result_position < KEPT) begin
+        if (cycle == cut_from) begin
+          $display("NOTE results of block %0d stop after %0d of %0d as enable falls", done_count, result_position, KEPT);
+          cut_count++;
+        end else begin
+          fail($sformatf("results of block %0d stop after %0d of %0d", done_count, result_position, KEPT));
+        end
       end
-      if (result_position > 0 && result_position < KEPT)
-        fail($sformatf("results of block %0d stop after %0d of %0d", done_count, result_position, KEPT));
       if (result_position > 0) begin
         result_position = 0;
         done_count++;
@@ -210,9 +226,10 @@
 
     if (read_now) begin
       expected = read_due_word.pop_front();
+      index    = read_due_address.pop_front();
       void'(read_due_edge.pop_front());
       if (out_data !== expected)
-        fail($sformatf("replica read: out_data %08h, expected %08h", out_data, expected));
+        fail($sformatf("replica read of word %0d: out_data %08h, expected %08h", index, out_data, expected));
       return;
     end
 
@@ -239,11 +256,13 @@
       fail($sformatf("block %0d: result %0d is not in the cycle after result %0d", done_count, result_position, result_position - 1));
     end
 
-    index = fed_case_block[done_count] * KEPT + result_position;
-    expected = result_words[index][31:0];
-    if (out_data !== expected)
-      fail($sformatf("block %0d (case block %0d) result %0d (position %0d): out_data %08h, expected %08h",
-                     done_count, fed_case_block[done_count], result_position, result_position + 128, out_data, expected));
+    if (results_known) begin
+      index = fed_case_block[done_count] * KEPT + result_position;
+      expected = result_words[index][31:0];
+      if (out_data !== expected)
+        fail($sformatf("block %0d (case block %0d) result %0d (position %0d): out_data %08h, expected %08h",
+                       done_count, fed_case_block[done_count], result_position, result_position + 128, out_data, expected));
+    end
 
     previous_result = cycle;
     result_position++;
@@ -278,21 +297,73 @@
     rep_addr = in_data[24:16];
   endtask
 
-  task automatic replica_write(int address, logic [31:0] word);
-    @(negedge clk_core);
-    idle_inputs();
+  // Replica RAM contents as the interface rules leave them
+  logic [31:0] ram_image [512];
+
+  // Rising edges from reset_low_edge to reset_high_edge - 1 see rst_core_n
+  // low in the reset tests
+  longint reset_low_edge  = -1;
+  longint reset_high_edge = -1;
+  bit     reset_late      = 1'b0;
+
+  function automatic bit in_reset(longint number);
+    return number >= reset_low_edge && number < reset_high_edge;
+  endfunction
+
+  // A strobe is taken at an edge out of reset with enable low. A write
+  // taken at the edge before a reset still reaches the RAM, but a read's
+  // word must leave before the next reset.
+  function automatic bit write_taken(longint number);
+    return !enable && !in_reset(number);
+  endfunction
+
+  function automatic bit read_taken(longint number);
+    for (longint later = number; later <= number + REPLICA_READ_LATENCY; later++)
+      if (in_reset(later)) return 1'b0;
+    return !enable;
+  endfunction
+
+  // Strobes for the coming edge
+  int writes_taken   = 0;
+  int writes_ignored = 0;
+  int reads_taken    = 0;
+  int reads_ignored  = 0;
+
+  function automatic void set_write(int address, logic [31:0] word);
     rep_addr = address[8:0];
     rep_we   = 1'b1;
     in_data  = word;
+    if (write_taken(cycle)) begin
+      ram_image[address] = word;
+      writes_taken++;
+    end else begin
+      writes_ignored++;
+    end
+  endfunction
+
+  function automatic void set_read(int address);
+    rep_addr = address[8:0];
+    rep_re   = 1'b1;
+    if (read_taken(cycle)) begin
+      read_due_edge.push_back(cycle + REPLICA_READ_LATENCY);
+      read_due_word.push_back(ram_image[address]);
+      read_due_address.push_back(address);
+      reads_taken++;
+    end else begin
+      reads_ignored++;
+    end
+  endfunction
+
+  task automatic replica_write(int address, logic [31:0] word);
+    @(negedge clk_core);
+    idle_inputs();
+    set_write(address, word);
   endtask
 
-  task automatic replica_read(int address, logic [31:0] word);
+  task automatic replica_read(int address);
     @(negedge clk_core);
     idle_inputs();
-    rep_addr = address[8:0];
-    rep_re   = 1'b1;
-    read_due_edge.push_back(cycle + REPLICA_READ_LATENCY);
-    read_due_word.push_back(word);
+    set_read(address);
   endtask
 
   task automatic idle_cycles(int count);
@@ -304,7 +375,7 @@
 
   task automatic check_replica(string when);
     for (int k = 0; k < 512; k++) begin
-      replica_read(k, replica_words[k][31:0]);
+      replica_read(k);
       if (k >= 256) idle_cycles(k % 3);
     end
     idle_cycles(8);
@@ -314,7 +385,9 @@
 
   // Feeds case block case_block starting at the coming edge. With stop_at
   // below 512, enable falls in that transfer cycle and the block is dropped.
-  task automatic feed_block(int case_block, int stop_at = BLOCK_SIZE);
+  // With strobe_period, a replica write or read goes with every transfer
+  // cycle that it divides.
+  task automatic feed_block(int case_block, int stop_at = BLOCK_SIZE, int strobe_period = 0);
     if (stop_at >= BLOCK_SIZE) begin
       fed_case_block[fed_count] = case_block;
       fed_first_edge[fed_count] = cycle;
@@ -337,6 +410,11 @@
         rep_we   = 1'b1;
       end
       if (j % 89 == 13) rep_re = 1'b1;
+      if (strobe_period > 0 && j % strobe_period == 0) begin
+        rep_addr = j[8:0];
+        rep_we   = (j / strobe_period) % 2 == 0;
+        rep_re   = (j / strobe_period) % 2 == 1;
+      end
       @(negedge clk_core);
     end
     idle_inputs();
@@ -372,30 +450,29 @@
                      done_count, blocks_due, done_count, result_position));
   endtask
 
-  // ===========================================================================
-  // Test
-  // ===========================================================================
-
-  initial begin
-    longint start;
-    int     blocks_fed;
-
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("case_root=%s", case_root));
-    load_case({"engine_", test_name});
-
-    // Reset
+  // Power-up reset, replica load and read back
+  task automatic start_engine();
     idle_inputs();
     repeat (4) @(negedge clk_core);
     monitor_on = 1'b1;
     repeat (16) @(negedge clk_core);
     rst_core_n = 1'b1;
     idle_cycles(8);
-
-    // Replica load and read back
     for (int k = 0; k < 512; k++) replica_write(k, replica_words[k][31:0]);
     idle_cycles(2);
     check_replica("after loading");
+  endtask
+
+  // ===========================================================================
+  // Test of a case
+  // ===========================================================================
+
+  task automatic test_case();
+    longint start;
+    int     blocks_fed;
+
+    load_case({"engine_", test_name});
+    start_engine();
 
     // With +midreset, a reset arrives while a block is inside the engine,
     // before any of its results: the engine must come back as from power-up,
@@ -465,6 +542,381 @@
     $display("NOTE %0d blocks checked, %0d results each", done_count, KEPT);
     if (done_count != fed_count) fail("not every block gave its results");
     $display("FIGURE block_latency_cycles %0d", worst_latency);
+  endtask
+
+  // ===========================================================================
+  // Reset tests
+  // ===========================================================================
+
+  // Shortest core reset (interface document, section 4.4)
+  localparam int MIN_RESET = 16;
+
+  // Reset shapes: length in clock periods, and whether the reset falls and
+  // rises a quarter period after a rising edge rather than at a falling one.
+  // The one-period resets are shorter than the interface allows and serve
+  // the strobe rule alone.
+  localparam int RESET_SHAPES = 4;
+  int shape_periods [RESET_SHAPES] = '{MIN_RESET, MIN_RESET, 1, 1};
+  bit shape_late    [RESET_SHAPES] = '{1'b1, 1'b0, 1'b1, 1'b0};
+
+  // A reset drops every block and replica read in flight
+  function automatic void assert_reset();
+    rst_core_n     = 1'b0;
+    expect_silence = 1'b1;
+    read_due_edge.delete();
+    read_due_word.delete();
+    read_due_address.delete();
+    fed_count       = 0;
+    done_count      = 0;
+    result_position = 0;
+  endfunction
+
+  int resets = 0;
+
+  function automatic void schedule_reset(longint low_edge, int periods, bit late);
+    reset_low_edge  = low_edge;
+    reset_high_edge = low_edge + periods;
+    reset_late      = late;
+    resets++;
+  endfunction
+
+  // Accesses of the test so far, from the replica load on, without the
+  // strobes that go with blocks
+  function automatic void report_accesses();
+    $display("NOTE %0d resets; replica accesses: writes %0d taken, %0d ignored, reads %0d taken, %0d ignored",
+             resets, writes_taken, writes_ignored, reads_taken, reads_ignored);
+  endfunction
+
+  always @(negedge clk_core) begin
+    if (!reset_late && cycle == reset_low_edge) assert_reset();
+    if (!reset_late && cycle == reset_high_edge) rst_core_n = 1'b1;
+  end
+
+  always @(posedge clk_core) begin
+    if (reset_late && (cycle + 1 == reset_low_edge || cycle + 1 == reset_high_edge)) begin
+      #(period_ns / 4.0);
+      if (cycle == reset_low_edge) assert_reset();
+      else rst_core_n = 1'b1;
+    end
+  end
+
+  // Case blocks every 1,536 cycles from the coming edge, results checked
+  task automatic run_blocks(int count);
+    longint start;
+    @(negedge clk_core);
+    enable = 1'b1;
+    expect_silence = 1'b0;
+    idle_cycles(8);
+    start = cycle;
+    for (int b = 0; b < count; b++) begin
+      wait_until_edge(start);
+      deadline = cycle + 3 * SPACING;
+      feed_block(b);
+      start += SPACING;
+    end
+    wait_results(fed_count);
+    if (done_count != fed_count) fail("not every block gave its results");
+    expect_silence = 1'b1;
+    idle_cycles(8);
+  endtask
+
+  // Writes sampled at the edge before each reset and at every edge inside
+  // it, with enable at the given level. With enable 0 the write before the
+  // reset must reach the RAM and none inside it, with enable 1 none may.
+  task automatic test_reset_write(bit enabled);
+    int address;
+    address = 5;
+    load_case("engine_random");
+    start_engine();
+    expect_silence = 1'b1;
+    for (int shape = 0; shape < RESET_SHAPES; shape++) begin
+      @(negedge clk_core);
+      idle_inputs();
+      enable = 1'b0;
+      schedule_reset(cycle + 8, shape_periods[shape], shape_late[shape]);
+      while (cycle < reset_high_edge + 8) begin
+        @(negedge clk_core);
+        idle_inputs();
+        enable = enabled;
+        if (cycle >= reset_low_edge - 1 && cycle < reset_high_edge) begin
+          set_write(address, ~ram_image[address]);
+          address = (address + 37) % 512;
+        end
+      end
+    end
+    @(negedge clk_core);
+    idle_inputs();
+    enable = 1'b0;
+    idle_cycles(4);
+    check_replica(enabled ? "after writes in reset with enable 1" : "after writes in reset");
+    report_accesses();
+  endtask
+
+  // Reads sampled from six edges before each reset to its last edge, with
+  // enable 0 and then 1. Only the first two give out_valid, before the reset.
+  task automatic test_reset_read();
+    int address;
+    address = 11;
+    load_case("engine_random");
+    start_engine();
+    expect_silence = 1'b1;
+    for (int round = 0; round < 2 * RESET_SHAPES; round++) begin
+      @(negedge clk_core);
+      idle_inputs();
+      enable = 1'b0;
+      schedule_reset(cycle + 12, shape_periods[round % RESET_SHAPES], shape_late[round % RESET_SHAPES]);
+      while (cycle < reset_high_edge + 8) begin
+        @(negedge clk_core);
+        idle_inputs();
+        enable = round >= RESET_SHAPES;
+        if (cycle >= reset_low_edge - 6 && cycle < reset_high_edge) begin
+          set_read(address);
+          address = (address + 41) % 512;
+        end
+      end
+      @(negedge clk_core);
+      idle_inputs();
+      enable = 1'b0;
+      replica_read(address);
+      idle_cycles(6);
+    end
+    if (read_due_edge.size() != 0) fail("replica reads left unanswered");
+    report_accesses();
+  endtask
+
+  // Each reset ends with a write sampled at its last edge, which must be
+  // ignored, and a write or a read sampled at the first edge after it,
+  // which must be taken. enable is 1 inside every second reset and 0 at the
+  // release, as for every replica access.
+  task automatic test_reset_release();
+    int ignored;
+    int taken;
+    ignored = 3;
+    taken   = 300;
+    load_case("engine_random");
+    start_engine();
+    expect_silence = 1'b1;
+    for (int round = 0; round < 2 * RESET_SHAPES; round++) begin
+      @(negedge clk_core);
+      idle_inputs();
+      enable = 1'b0;
+      schedule_reset(cycle + 4, shape_periods[round % RESET_SHAPES], shape_late[round % RESET_SHAPES]);
+      while (cycle < reset_high_edge + 8) begin
+        @(negedge clk_core);
+        idle_inputs();
+        enable = round % 2 == 1 && in_reset(cycle);
+        if (cycle == reset_high_edge - 1) set_write(ignored, ~ram_image[ignored]);
+        if (cycle == reset_high_edge && round < RESET_SHAPES) set_write(taken, ~ram_image[taken]);
+        if (cycle == reset_high_edge && round >= RESET_SHAPES) set_read(ignored);
+        if (cycle == reset_high_edge + 3) set_read(round < RESET_SHAPES ? taken : ignored);
+      end
+      ignored = (ignored + 53) % 256;
+      taken   = 256 + (taken + 29) % 256;
+    end
+    idle_cycles(8);
+    check_replica("after accesses at the ends of resets");
+    report_accesses();
+  endtask
+
+  // Resets of the minimum length in mid-traffic, first while block 1 is
+  // transferred and block 0 gives its results, with replica strobes in
+  // every third cycle, then among replica writes and reads. Each time the
+  // engine must then give every block's results and keep its replica.
+  task automatic test_reset_traffic();
+    longint start;
+    int     address;
+    load_case("engine_random");
+    start_engine();
+
+    // Blocks
+    @(negedge clk_core);
+    enable = 1'b1;
+    idle_cycles(8);
+    start = cycle;
+    deadline = cycle + 4 * SPACING;
+    feed_block(0, BLOCK_SIZE, 3);
+    wait_until_edge(start + SPACING);
+    schedule_reset(cycle + 300, MIN_RESET, 1'b1);
+    feed_block(1, BLOCK_SIZE, 3);
+    if (fed_count != 0) fail("the reset did not fall inside block 1");
+    deadline = cycle + 3 * SPACING;
+    idle_cycles(SPACING);
+    enable = 1'b0;
+    check_replica("after a reset among blocks");
+    deadline = cycle + (block_count + 2) * SPACING;
+    run_blocks(block_count);
+    $display("NOTE reset of %0d cycles %0d cycles after block 1's first sample, strobes every third cycle", MIN_RESET, 300);
+
+    // Replica accesses
+    @(negedge clk_core);
+    idle_inputs();
+    enable = 1'b0;
+    idle_cycles(8);
+    schedule_reset(cycle + 200, MIN_RESET, 1'b0);
+    address = 0;
+    for (int k = 0; k < 400; k++) begin
+      @(negedge clk_core);
+      idle_inputs();
+      if (k % 2 == 0) begin
+        set_write(address, ~replica_words[address][31:0]);
+      end else begin
+        set_read(address);
+        address++;
+      end
+    end
+    idle_cycles(8);
+    check_replica("after a reset among replica accesses");
+    for (int k = 0; k < 512; k++) replica_write(k, replica_words[k][31:0]);
+    idle_cycles(2);
+    deadline = cycle + 4 * SPACING;
+    run_blocks(2);
+    $display("NOTE reset of %0d cycles among replica writes and reads", MIN_RESET);
+    report_accesses();
+  endtask
+
+  // ===========================================================================
+  // Workload
+  // ===========================================================================
+
+  // Engine 0's ports in the top bench's workload run, edge for edge from the
+  // first rising edge of clk_core: the replica load and check over AXI4-Lite,
+  // then a block every 1,536 cycles from the framer until that bench writes
+  // ENABLE to 0. Engine 0's block b holds samples 1,536b - 128 to 1,536b +
+  // 383 of the case in bit-reversed order, with zeros outside the case.
+  localparam int WORKLOAD_RESET       = 26;
+  localparam int WORKLOAD_WRITE_FIRST = 111;
+  localparam int WORKLOAD_WRITE_STEP  = 14;
+  localparam int WORKLOAD_READ_FIRST  = 7279;
+  localparam int WORKLOAD_READ_STEP   = 18;
+  localparam int WORKLOAD_READ_WORD   = 171;
+  localparam int WORKLOAD_ENABLE      = 7535;
+  localparam int WORKLOAD_FIRST_BLOCK = 7875;
+  localparam int WORKLOAD_DISABLE     = 34457;
+  localparam int WORKLOAD_END         = 34520;
+
+  logic [39:0] sample_words [MAX_SAMPLES];
+  int          sample_count = 0;
+
+  task automatic load_workload();
+    string folder;
+    folder = {case_root, "/workload/"};
+
+    foreach (param_words[i]) param_words[i] = EMPTY;
+    foreach (replica_words[i]) replica_words[i] = EMPTY;
+    foreach (sample_words[i]) sample_words[i] = EMPTY;
+    $readmemh({folder, "params.hex"}, param_words);
+    $readmemh({folder, "replica.hex"}, replica_words);
+    $readmemh({folder, "adc.hex"}, sample_words);
+
+    sample_count = int'(param_words[4][31:0]);
+    if (param_words[15] === EMPTY || param_words[4] === EMPTY || sample_count < 1 || sample_count >= MAX_SAMPLES) begin
+      fail($sformatf("%sparams.hex is missing, short or gives %0d samples", folder, sample_count));
+      finish_bench();
+    end
+    if (replica_words[511] === EMPTY) begin
+      fail($sformatf("%sreplica.hex has fewer than 512 words", folder));
+      finish_bench();
+    end
+    if (sample_words[sample_count - 1] === EMPTY || sample_words[sample_count] !== EMPTY) begin
+      fail($sformatf("%sadc.hex does not hold exactly %0d samples", folder, sample_count));
+      finish_bench();
+    end
+    $display("NOTE case workload: %0d samples; its results are not in the case, so only their timing is checked",
+             sample_count);
+  endtask
+
+  function automatic logic [31:0] workload_sample(int block, int j);
+    int position;
+    int index;
+    position = 0;
+    for (int bit_index = 0; bit_index < 9; bit_index++) position |= ((j >> bit_index) & 1) << (8 - bit_index);
+    index = SPACING * block - 128 + position;
+    if (index < 0 || index >= sample_count) return 32'h0;
+    return sample_words[index][31:0];
+  endfunction
+
+  task automatic test_workload();
+    longint offset;
+    int     word;
+    int     block;
+    int     j;
+    int     complete;
+    int     stopped;
+
+    load_workload();
+    results_known = 1'b0;
+    cut_from      = WORKLOAD_DISABLE + 2;
+    deadline      = WORKLOAD_END + 100;
+
+    while (cycle < WORKLOAD_END) begin
+      @(negedge clk_core);
+      if (cycle == 4) monitor_on = 1'b1;
+      rst_core_n = cycle >= WORKLOAD_RESET;
+      enable     = cycle >= WORKLOAD_ENABLE && cycle < WORKLOAD_DISABLE;
+      in_valid   = 1'b0;
+      in_first   = 1'b0;
+      rep_we     = 1'b0;
+      rep_re     = 1'b0;
+
+      // Replica load and check, one word an access
+      word = int'((cycle - WORKLOAD_WRITE_FIRST) / WORKLOAD_WRITE_STEP);
+      if (cycle >= WORKLOAD_WRITE_FIRST && (cycle - WORKLOAD_WRITE_FIRST) % WORKLOAD_WRITE_STEP == 0 && word < 512)
+        set_write(word, replica_words[word][31:0]);
+      word = int'((cycle - WORKLOAD_READ_FIRST) / WORKLOAD_READ_STEP);
+      if (cycle >= WORKLOAD_READ_FIRST && (cycle - WORKLOAD_READ_FIRST) % WORKLOAD_READ_STEP == 0 && word < 3)
+        set_read(word * WORKLOAD_READ_WORD);
+
+      // Blocks, of which the one that enable cuts is dropped
+      if (enable && cycle >= WORKLOAD_FIRST_BLOCK) begin
+        offset = cycle - WORKLOAD_FIRST_BLOCK;
+        block  = int'(offset / SPACING);
+        j      = int'(offset % SPACING);
+        if (j < BLOCK_SIZE) begin
+          if (j == 0 && cycle + BLOCK_SIZE <= WORKLOAD_DISABLE) begin
+            fed_case_block[fed_count] = block;
+            fed_first_edge[fed_count] = cycle;
+            fed_count++;
+          end
+          in_valid = 1'b1;
+          in_first = j == 0;
+          in_data  = workload_sample(block, j);
+        end
+      end
+    end
+
+    // Blocks whose results end before enable falls, and the one it cuts
+    complete = 0;
+    stopped  = 0;
+    for (int b = 0; b < fed_count && result_offset >= 0; b++) begin
+      if (fed_first_edge[b] + result_offset + KEPT <= cut_from) complete++;
+      else if (fed_first_edge[b] + result_offset < cut_from) stopped++;
+    end
+    if (result_offset < 0) fail("no block gave results");
+    if (done_count != complete + stopped || cut_count != stopped)
+      fail($sformatf("%0d blocks gave all their results and %0d were cut, expected %0d and %0d",
+                     done_count - cut_count, cut_count, complete, stopped));
+    if (read_due_edge.size() != 0) fail("replica reads left unanswered");
+    $display("NOTE %0d blocks fed, %0d gave all %0d results, %0d cut by enable falling", fed_count, complete, KEPT, stopped);
+    $display("FIGURE block_latency_cycles %0d", worst_latency);
+  endtask
+
+  // ===========================================================================
+  // Test
+  // ===========================================================================
+
+  // Tests of their own. Every other name runs the engine case of that name.
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case_root=%s", case_root));
+    case (test_name)
+      "reset_write":         test_reset_write(1'b0);
+      "reset_write_enabled": test_reset_write(1'b1);
+      "reset_read":          test_reset_read();
+      "reset_release":       test_reset_release();
+      "reset_traffic":       test_reset_traffic();
+      "workload":            test_workload();
+      default:               test_case();
+    endcase
     finish_bench();
   end
 
