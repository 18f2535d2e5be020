deliberate test bug: round_enable follows round_enable_pending in every cycle, so a write takes effect in mid-block.

--- a/rtl/abf_sequencer.sv
+++ b/rtl/abf_sequencer.sv
@@ -530,9 +530,10 @@
     if (!rst_n) begin
       cfg_active <= block_fields(CONFIG_DEFAULT);
       round_enable <= 1'b0;
-    end else if (cfg_taken) begin
-      cfg_active <= cfg_word;
+    end else begin
       round_enable <= round_enable_pending;
+      if (cfg_taken)
+        cfg_active <= cfg_word;
     end
   end
 
