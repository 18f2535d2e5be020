deliberate test bug: the diagonals never round.

--- a/rtl/abf_boundary_unit.sv
+++ b/rtl/abf_boundary_unit.sv
@@ -114,7 +114,7 @@
       end
       forward_select <= early_valid && !early_load && next_valid && next_row == early_row;
       forget_enable <= next_valid && !next_load;
-      round_select <= round_enable;
+      round_select <= 1'b0;
       real_operation <= next_valid && !next_load;
       operation_valid <= next_valid;
       operation_row <= next_row;
