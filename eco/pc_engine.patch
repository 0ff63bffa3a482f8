ECO on the engine: the replica write strobe is taken only while the core is out of reset and disabled
(applied by make to a copy of rtl/ under build/eco)

--- a/rtl/pc_engine.v
+++ b/rtl/pc_engine.v
@@ -70,11 +70,13 @@
         end
     end
 
-    // The write flag has no reset. A replica write that the top issued
-    // just before a core reset still reaches the RAM, whose contents the
-    // reset keeps.
+    // The write flag takes a strobe only while the core is out of reset and
+    // disabled. It has no asynchronous clear, so a write taken at the edge
+    // before a reset still reaches the RAM, whose contents the reset keeps.
+    // The reset clears enable_reg, so the flag itself must refuse a strobe
+    // that comes with enable at 1.
     always @(posedge clk_core) begin
-        rep_we_reg   <= rep_we;
+        rep_we_reg   <= rep_we & ~enable & rst_core_n;
         in_data_reg  <= in_data;
         rep_addr_reg <= rep_addr;
     end
