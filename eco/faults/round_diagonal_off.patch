deliberate test bug: the diagonals never round.

--- a/rtl/abf_boundary_unit.sv
+++ b/rtl/abf_boundary_unit.sv
@@ -209,7 +209,7 @@
     logic [SUM_W-1:0] compress_sum;
     logic [SUM_W-1:0] compress_carry;
 
-    assign carry_in[v] = carry(operand[v], shift_select[v], forget_enable, round_enable);
+    assign carry_in[v] = carry(operand[v], shift_select[v], forget_enable, 1'b0);
 
     always_comb begin
       logic [SUM_W-1:0] term_ext;
