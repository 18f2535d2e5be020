diff --git a/rtl/abf.sv b/rtl/abf.sv
--- a/rtl/abf.sv
+++ b/rtl/abf.sv
@@ -122,6 +122,8 @@ module abf
   logic        cfg_new;
   logic        cfg_taken;
   block_config_t cfg_active;
+  logic        round_enable_pending;
+  logic        round_enable;
   logic        trk_block_start;
   logic        trk_rotate_request;
   logic [3:0]  trk_rotate_frame;
@@ -155,6 +157,8 @@ module abf
     .cfg_new(cfg_new),
     .cfg_taken(cfg_taken),
     .cfg_active(cfg_active),
+    .round_enable_pending(round_enable_pending),
+    .round_enable(round_enable),
     .trk_block_start(trk_block_start),
     .trk_rotate_request(trk_rotate_request),
     .trk_rotate_frame(trk_rotate_frame),
@@ -232,7 +236,6 @@ module abf
   logic    transfer_idle;
   logic    transfer_start;
   logic    clear_sticky;
-  logic    round_enable_pending;
 
   abf_ring ring (
     .clk(ring_clk),
@@ -300,13 +303,10 @@ module abf
     end
   end
 
-  // round_active reads 0 in functional mode. It is fed through scan_mode
-  // rather than tied off so that synthesis keeps its status registers, which
-  // the late change drives from its own round_active register.
   assign status.reserved_71_64 = 8'd0;
   assign status.block_count = block_count;
   assign status.reserved_55_52 = 4'd0;
-  assign status.round_active = round_enable_pending && scan_mode;
+  assign status.round_active = round_enable;
   assign status.phase_lock = phase_lock;
   assign status.sat_seen = sat_seen;
   assign status.dup_seen = dup_seen;
diff --git a/rtl/abf_boundary_unit.sv b/rtl/abf_boundary_unit.sv
--- a/rtl/abf_boundary_unit.sv
+++ b/rtl/abf_boundary_unit.sv
@@ -6,6 +6,7 @@ module abf_boundary_unit
   input  logic              rst_n,
   input  logic              scan_en,
   input  logic [1:0]        forget_shift,
+  input  logic              round_enable,
   input  logic              row_valid,
   input  logic [2:0]        row_index,
   input  logic [X_W-1:0]    row_sample_real,
@@ -188,6 +189,18 @@ module abf_boundary_unit
     return ~(shifted & {TERM_W{enable}});
   endfunction
 
+  // c = NAND(round_enable, forget_enable, T[k-1]), with T[k-1] picked by one mux level
+  function automatic logic carry(input logic [TERM_W-1:0] term, input logic [1:0] select, input logic enable, input logic round);
+    logic round_bit;
+    case (select)
+      2'd0: round_bit = term[3];
+      2'd1: round_bit = term[4];
+      2'd2: round_bit = term[5];
+      default: round_bit = term[7];
+    endcase
+    return !(round && enable && round_bit);
+  endfunction
+
   logic             carry_in [2];
   logic [SUM_W-1:0] update [2];
   logic             overflow;
@@ -196,7 +209,7 @@ module abf_boundary_unit
     logic [SUM_W-1:0] compress_sum;
     logic [SUM_W-1:0] compress_carry;
 
-    assign carry_in[v] = 1'b1;
+    assign carry_in[v] = carry(operand[v], shift_select[v], forget_enable, round_enable);
 
     always_comb begin
       logic [SUM_W-1:0] term_ext;
@@ -221,11 +234,12 @@ module abf_boundary_unit
 
   assign sum = held_overflow ? update[1] : update[0];
 
-  // The forgetting-only sum D - (D >> k) feeds C_i, away from the loop
+  // The forgetting-only sum D - (D >> k) feeds C_i, away from the loop. It keeps the
+  // truncated forgetting term whether or not the update rounds, as C_i is defined on it.
   abf_array_prefix_adder #(.WIDTH(TERM_W)) scaled_adder (
     .a(read_value),
     .b(forgetting(read_value, shift_select[2], forget_enable)),
-    .carry_in(held_overflow ? carry_in[1] : carry_in[0]),
+    .carry_in(1'b1),
     .sum(diagonal_scaled)
   );
 
diff --git a/rtl/abf_core.sv b/rtl/abf_core.sv
--- a/rtl/abf_core.sv
+++ b/rtl/abf_core.sv
@@ -17,6 +17,8 @@ module abf_core
   input  logic         cfg_new,
   output logic         cfg_taken,
   output block_config_t cfg_active,
+  input  logic         round_enable_pending,
+  output logic         round_enable,
   output logic         trk_block_start,
   output logic         trk_rotate_request,
   output logic [3:0]   trk_rotate_frame,
@@ -114,6 +116,8 @@ module abf_core
     .cfg_new(cfg_new),
     .cfg_taken(cfg_taken),
     .cfg_active(cfg_active),
+    .round_enable_pending(round_enable_pending),
+    .round_enable(round_enable),
     .issue_input_shift(issue_input_shift),
     .trk_block_start(trk_block_start),
     .trk_rotate_request(trk_rotate_request),
@@ -270,6 +274,7 @@ module abf_core
     .rst_n(rst_n),
     .scan_en(scan_en),
     .forget_shift(cfg_active.forget_shift),
+    .round_enable(round_enable),
     .row_valid(row_valid),
     .row_index(row_index),
     .row_sample_real(row_sample_real),
@@ -338,6 +343,7 @@ module abf_core
     .rst_n(rst_n),
     .scan_en(scan_en),
     .forget_shift(cfg_active.forget_shift),
+    .round_enable(round_enable),
     .op_valid(op_valid[0]),
     .op_weight(op_weight[0]),
     .op_load(op_load[0]),
@@ -376,6 +382,7 @@ module abf_core
       .rst_n(rst_n),
       .scan_en(scan_en),
       .forget_shift(cfg_active.forget_shift),
+      .round_enable(round_enable),
       .op_valid(op_valid[1]),
       .op_weight(op_weight[1]),
       .op_load(op_load[1]),
diff --git a/rtl/abf_internal_unit.sv b/rtl/abf_internal_unit.sv
--- a/rtl/abf_internal_unit.sv
+++ b/rtl/abf_internal_unit.sv
@@ -8,6 +8,7 @@ module abf_internal_unit
   input  logic              rst_n,
   input  logic              scan_en,
   input  logic [1:0]        forget_shift,
+  input  logic              round_enable,
   // op token, four cycles ahead of the term update
   input  logic              op_valid,
   input  logic              op_weight,            // weight update: no forgetting term, no innovation
@@ -263,6 +264,19 @@ module abf_internal_unit
     return forgotten;
   endfunction
 
+  // c = NAND(round_enable, forget_enable, T[k-1]), with T[k-1] picked by one mux level.
+  // Each adder takes its shift and enable from the copy of its lane 0.
+  function automatic logic carry(input logic [TERM_W-1:0] term, input logic [4:0] control, input logic round);
+    logic round_bit;
+    case (control[1:0])
+      2'd0: round_bit = term[3];
+      2'd1: round_bit = term[4];
+      2'd2: round_bit = term[5];
+      default: round_bit = term[7];
+    endcase
+    return !(round && control[CONTROL_FORGET] && round_bit);
+  endfunction
+
   logic              carry_in_real;
   logic              carry_in_imag;
   logic [SUM_W-1:0]  compress_sum_real;
@@ -274,8 +288,8 @@ module abf_internal_unit
   logic              overflow_real;
   logic              overflow_imag;
 
-  assign carry_in_real = 1'b1;
-  assign carry_in_imag = 1'b1;
+  assign carry_in_real = carry(read_real, operand_control[0], round_enable);
+  assign carry_in_imag = carry(read_imag, operand_control[TERM_W / LANE_GROUP], round_enable);
 
   always_comb begin
     logic [SUM_W-1:0] term_ext;
diff --git a/rtl/abf_sequencer.sv b/rtl/abf_sequencer.sv
--- a/rtl/abf_sequencer.sv
+++ b/rtl/abf_sequencer.sv
@@ -20,6 +20,8 @@ module abf_sequencer
   input  logic         cfg_new,
   output logic         cfg_taken,
   output block_config_t cfg_active,
+  input  logic         round_enable_pending,
+  output logic         round_enable,          // rounding of the forgetting term, with the block's configuration
   output logic [1:0]   issue_input_shift,     // input scaling of the snapshot that issues
   // carrier tracker
   output logic         trk_block_start,
@@ -525,10 +527,13 @@ module abf_sequencer
   assign cfg_taken = commit && rb_block_first && cfg_new;
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+    if (!rst_n) begin
       cfg_active <= block_fields(CONFIG_DEFAULT);
-    else if (cfg_taken)
+      round_enable <= 1'b0;
+    end else if (cfg_taken) begin
       cfg_active <= cfg_word;
+      round_enable <= round_enable_pending;
+    end
   end
 
   // ROTATION REQUESTS
diff --git a/rtl/original/abf_boundary_unit.sv b/rtl/original/abf_boundary_unit.sv
--- a/rtl/original/abf_boundary_unit.sv
+++ b/rtl/original/abf_boundary_unit.sv
@@ -6,6 +6,7 @@ module abf_boundary_unit
   input  logic              rst_n,
   input  logic              scan_en,
   input  logic [1:0]        forget_shift,
+  input  logic              round_enable,
   input  logic              row_valid,
   input  logic [2:0]        row_index,
   input  logic [X_W-1:0]    row_sample_real,
@@ -101,16 +102,19 @@ module abf_boundary_unit
   end
 
   // UPDATE LOOP
-  // A load reads zero and takes no forgetting term, so its sum is the loaded value.
+  // A load reads zero and takes no forgetting term, so its sum is the loaded value. The
+  // scaled diagonal keeps the truncated forgetting term, as C_i is defined on it.
   logic [TERM_W-1:0] read_value;
   logic [SUM_W-1:0]  forget_value;
+  logic              carry_in;
   logic [SUM_W-1:0]  sum;
   logic              overflow;
 
   assign read_value = real_operation ? term_diagonal[operation_row] : '0;
   assign shift = forget_k(forget_shift);
   assign forget_value = SUM_W'($signed(read_value) >>> shift);
-  assign sum = SUM_W'($signed(read_value)) - forget_value + SUM_W'($signed(increment));
+  assign carry_in = !(round_enable && real_operation && read_value[shift - 4'd1]);
+  assign sum = SUM_W'($signed(read_value)) + ~forget_value + SUM_W'(carry_in) + SUM_W'($signed(increment));
   assign overflow = $signed(sum) > $signed(SUM_W'(24'h7FFFFF)) || $signed(sum) < -$signed(SUM_W'(24'h7FFFFF)) - 1;
   assign diagonal_new = overflow ? (sum[SUM_W-1] ? 24'h800000 : 24'h7FFFFF) : sum[TERM_W-1:0];
   assign diagonal_scaled = read_value - forget_value[TERM_W-1:0];
diff --git a/rtl/original/abf_internal_unit.sv b/rtl/original/abf_internal_unit.sv
--- a/rtl/original/abf_internal_unit.sv
+++ b/rtl/original/abf_internal_unit.sv
@@ -10,6 +10,7 @@ module abf_internal_unit
   input  logic              scan_en,              // no clock gates in this form
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0]        forget_shift,
+  input  logic              round_enable,
   // op token, four cycles ahead of the term update
   input  logic              op_valid,
   input  logic              op_weight,            // weight update: no forgetting term, no innovation
@@ -140,10 +141,12 @@ module abf_internal_unit
   end
 
   // UPDATE LOOP
-  // T' = sat_24(T - (T >> k) + E), the forgetting term switched off for the weights.
+  // T' = sat_24(T + ~F(T) + c + E), the forgetting term switched off for the weights.
   logic [TERM_W-1:0] read_real;
   logic [TERM_W-1:0] read_imag;
   logic [3:0]        shift;
+  logic              carry_in_real;
+  logic              carry_in_imag;
   logic [SUM_W-1:0]  sum_real;
   logic [SUM_W-1:0]  sum_imag;
   logic              overflow_real;
@@ -152,14 +155,16 @@ module abf_internal_unit
   assign read_real = update_load ? load_real : term_real[update_term];
   assign read_imag = update_load ? load_imag : term_imag[update_term];
   assign shift = forget_k(forget_shift);
+  assign carry_in_real = !(round_enable && forget_enable && read_real[shift - 4'd1]);
+  assign carry_in_imag = !(round_enable && forget_enable && read_imag[shift - 4'd1]);
 
   always_comb begin
     logic [SUM_W-1:0] forget_real;
     logic [SUM_W-1:0] forget_imag;
     forget_real = forget_enable ? SUM_W'($signed(read_real) >>> shift) : '0;
     forget_imag = forget_enable ? SUM_W'($signed(read_imag) >>> shift) : '0;
-    sum_real = SUM_W'($signed(read_real)) - forget_real + SUM_W'($signed(increment_real));
-    sum_imag = SUM_W'($signed(read_imag)) - forget_imag + SUM_W'($signed(increment_imag));
+    sum_real = SUM_W'($signed(read_real)) + ~forget_real + SUM_W'(carry_in_real) + SUM_W'($signed(increment_real));
+    sum_imag = SUM_W'($signed(read_imag)) + ~forget_imag + SUM_W'(carry_in_imag) + SUM_W'($signed(increment_imag));
   end
 
   assign overflow_real = $signed(sum_real) > $signed(SUM_W'(24'h7FFFFF)) || $signed(sum_real) < -$signed(SUM_W'(24'h7FFFFF)) - 1;
