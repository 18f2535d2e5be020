deliberate test bug: the main reset leaves round_enable as it was, so round_active stays set after it.

--- a/rtl/abf_sequencer.sv
+++ b/rtl/abf_sequencer.sv
@@ -529,7 +529,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_active <= block_fields(CONFIG_DEFAULT);
-      round_enable <= 1'b0;
     end else if (cfg_taken) begin
       cfg_active <= cfg_word;
       round_enable <= round_enable_pending;
