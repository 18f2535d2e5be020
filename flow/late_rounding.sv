// Rounding correction of the boundary unit's diagonal sum, for the late stage
//
// The late change turns the carry-in of the boundary unit's two update paths from 1 into
// c = NAND(round_enable, forget_enable, T[k-1]) (the ECO revision's abf_boundary_unit). The
// base's routed database forms each path's sum as a + b + 1 from its compressor's outputs a and
// b, and picks a path by the held sum's overflow. With r = !c the ECO revision's sum is that
// sum minus r, and subtracting r flips bit i exactly when r is set and the compressor's bits
// below i add up to all ones with no carry, that is when a ^ b is all ones below i:
//
//   diagonal_sum'[i] = diagonal_sum[i] ^ (r & &(a ^ b)[i-1:0])
//
// This module forms the flip term of every bit from the same registers as the update paths.
// flow/late_change.tcl copies its synthesized netlist (scripts/late_rounding.py) into the base
// and puts one XOR between each bit's base driver and its loads, so that the base's own cone,
// placed and sized for the loop, stays as it is and the flip term, which has no adder in it,
// meets the sum at the last gate. Its ports carry the names of the registers that feed it.
module abf_late_rounding (
  input  logic [25:0] held_value,           // core.boundary.held_value
  input  logic [23:0] increment,            // core.boundary.recursion.diagonal_increment
  input  logic [1:0]  select_0,             // core.boundary.shift_copy[0].select_register.q
  input  logic [1:0]  select_1,             // core.boundary.shift_copy[1].select_register.q
  input  logic        forget_enable,        // core.boundary.real_operation, loaded as forget_enable
  input  logic        round_enable,         // core.sequencer.round_enable, the late change's flop
  output logic [25:0] flip
);

  localparam int TERM_W = 24;
  localparam int SUM_W = TERM_W + 2;
  localparam int STAGES = $clog2(SUM_W);

  function automatic logic [TERM_W-1:0] forgetting(input logic [TERM_W-1:0] term, input logic [1:0] select, input logic enable);
    logic [TERM_W-1:0] shifted;
    case (select)
      2'd0: shifted = TERM_W'($signed(term) >>> 4);
      2'd1: shifted = TERM_W'($signed(term) >>> 5);
      2'd2: shifted = TERM_W'($signed(term) >>> 6);
      default: shifted = TERM_W'($signed(term) >>> 8);
    endcase
    return ~(shifted & {TERM_W{enable}});
  endfunction

  function automatic logic round_bit(input logic [TERM_W-1:0] term, input logic [1:0] select);
    case (select)
      2'd0: round_bit = term[3];
      2'd1: round_bit = term[4];
      2'd2: round_bit = term[5];
      default: round_bit = term[7];
    endcase
  endfunction

  logic [TERM_W-1:0] operand [2];
  logic [1:0]        select [2];
  logic              held_overflow;
  logic [SUM_W-1:0]  path_flip [2];

  assign operand[0] = held_value[TERM_W-1:0];
  assign operand[1] = {held_value[SUM_W-1], {(TERM_W-1){!held_value[SUM_W-1]}}};
  assign select[0] = select_0;
  assign select[1] = select_1;
  assign held_overflow = !(held_value[SUM_W-1:TERM_W-1] == '0 || held_value[SUM_W-1:TERM_W-1] == '1);

  for (genvar v = 0; v < 2; v++) begin : update_path
    logic [SUM_W-1:0] term_ext;
    logic [SUM_W-1:0] forget_ext;
    logic [SUM_W-1:0] increment_ext;
    logic [SUM_W-1:0] compress_sum;
    logic [SUM_W-1:0] compress_carry;
    logic [SUM_W-1:0] half_sum;
    logic             round;

    assign term_ext = SUM_W'($signed(operand[v]));
    assign forget_ext = SUM_W'($signed(forgetting(operand[v], select[v], forget_enable)));
    assign increment_ext = SUM_W'($signed(increment));
    assign compress_sum = term_ext ^ forget_ext ^ increment_ext;
    assign compress_carry = {(term_ext[SUM_W-2:0] & forget_ext[SUM_W-2:0])
                             | (term_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0])
                             | (forget_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0]), 1'b0};
    assign half_sum = compress_sum ^ compress_carry;
    assign round = round_enable && forget_enable && round_bit(operand[v], select[v]);

    // ones[STAGES][i]: half_sum[i:0] all ones, formed as a Kogge-Stone prefix so that the
    // flip term's depth grows with the log of the width
    logic [SUM_W-1:0] ones [STAGES+1];
    assign ones[0] = half_sum;
    for (genvar s = 0; s < STAGES; s++) begin : stage
      for (genvar i = 0; i < SUM_W; i++) begin : bit_cell
        if (i >= (1 << s)) begin : merge
          assign ones[s+1][i] = ones[s][i] && ones[s][i-(1 << s)];
        end else begin : pass
          assign ones[s+1][i] = ones[s][i];
        end
      end
    end
    assign path_flip[v] = {ones[STAGES][SUM_W-2:0], 1'b1} & {SUM_W{round}};
  end

  assign flip = held_overflow ? path_flip[1] : path_flip[0];

endmodule
