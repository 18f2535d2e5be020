deliberate test bug: round_active reports the pending bit rather than the active one.

--- a/rtl/abf.sv
+++ b/rtl/abf.sv
@@ -305,7 +305,7 @@
   assign status.reserved_71_64 = 8'd0;
   assign status.block_count = block_count;
   assign status.reserved_55_52 = 4'd0;
-  assign status.round_active = round_enable;
+  assign status.round_active = round_enable_pending;
   assign status.phase_lock = phase_lock;
   assign status.sat_seen = sat_seen;
   assign status.dup_seen = dup_seen;
