deliberate test bug: round_enable follows round_enable_pending in every cycle, so a write takes effect in mid-block.

--- a/rtl/abf_sequencer.sv
+++ b/rtl/abf_sequencer.sv
@@ -523,9 +523,9 @@
       trk_block_start <= rb_ready && committed.block_first;
       block_event <= rb_ready && committed.block_first;
       cfg_taken <= rb_ready && committed.take_config;
+      round_enable <= round_enable_pending;
       if (rb_ready && committed.take_config) begin
         cfg_active <= cfg_word;
-        round_enable <= round_enable_pending;
       end
     end
   end
