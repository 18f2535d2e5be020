deliberate test bug: at forget_shift 1 (k = 5) the off-diagonal carry-in takes T[5] in place of T[4].

--- a/rtl/abf_internal_unit.sv
+++ b/rtl/abf_internal_unit.sv
@@ -286,7 +286,7 @@
     logic round_bit;
     case (control[1:0])
       2'd0: round_bit = term[3];
-      2'd1: round_bit = term[4];
+      2'd1: round_bit = term[5];
       2'd2: round_bit = term[5];
       default: round_bit = term[7];
     endcase
