deliberate test bug: the main reset leaves round_enable as it was, so round_active stays set after it.

--- a/rtl/abf_sequencer.sv
+++ b/rtl/abf_sequencer.sv
@@ -518,7 +518,6 @@
       block_event <= 1'b0;
       cfg_taken <= 1'b0;
       cfg_active <= block_fields(CONFIG_DEFAULT);
-      round_enable <= 1'b0;
     end else begin
       trk_block_start <= rb_ready && committed.block_first;
       block_event <= rb_ready && committed.block_first;
