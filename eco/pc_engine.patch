ECO on the engine: the replica strobes are cleared by the core reset
(applied by make to a copy of rtl/ under build/eco)

--- a/rtl/pc_engine.v
+++ b/rtl/pc_engine.v
@@ -61,20 +61,20 @@
             enable_reg   <= 1'b0;
             in_valid_reg <= 1'b0;
             in_first_reg <= 1'b0;
+            rep_we_reg   <= 1'b0;
             rep_re_reg   <= 1'b0;
         end else begin
             enable_reg   <= enable;
             in_valid_reg <= in_valid;
             in_first_reg <= in_first;
+            rep_we_reg   <= rep_we;
             rep_re_reg   <= rep_re;
         end
     end
 
-    // The write flag has no reset. A replica write that the top issued
-    // just before a core reset still reaches the RAM, whose contents the
-    // reset keeps.
+    // The replica strobes are cleared by the core reset, so a write or
+    // read that meets the reset never reaches the RAM.
     always @(posedge clk_core) begin
-        rep_we_reg   <= rep_we;
         in_data_reg  <= in_data;
         rep_addr_reg <= rep_addr;
     end
