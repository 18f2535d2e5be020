// Bench of the late stage's rounding correction (flow/late_rounding.sv): for random and corner
// operands, the base's diagonal sum (carry-in 1) with its flip term applied must equal the ECO
// revision's diagonal sum (carry-in NAND(round_enable, forget_enable, T[k-1])), both formed
// here as the boundary unit forms them. FAULT_BIT, when defined, flips one bit of the
// correction, to see the bench fail.
module late_rounding_tb;
  localparam int TERM_W = 24;
  localparam int SUM_W = TERM_W + 2;

  logic [25:0] held_value;
  logic [23:0] increment;
  logic [1:0]  select;
  logic        forget_enable;
  logic        round_enable;
  logic [25:0] flip;

  abf_late_rounding dut (
    .held_value(held_value), .increment(increment), .select_0(select), .select_1(select),
    .forget_enable(forget_enable), .round_enable(round_enable), .flip(flip));

  function automatic logic [TERM_W-1:0] forgetting(input logic [TERM_W-1:0] term, input logic [1:0] sel, input logic enable);
    logic [TERM_W-1:0] shifted;
    case (sel)
      2'd0: shifted = TERM_W'($signed(term) >>> 4);
      2'd1: shifted = TERM_W'($signed(term) >>> 5);
      2'd2: shifted = TERM_W'($signed(term) >>> 6);
      default: shifted = TERM_W'($signed(term) >>> 8);
    endcase
    return ~(shifted & {TERM_W{enable}});
  endfunction

  function automatic logic [SUM_W-1:0] diagonal(input logic carry_rounds);
    logic [TERM_W-1:0] operand;
    logic              overflow;
    logic              carry_in;
    logic [3:0]        k;
    overflow = !(held_value[25:23] == '0 || held_value[25:23] == '1);
    operand = overflow ? {held_value[25], {(TERM_W-1){!held_value[25]}}} : held_value[23:0];
    k = select == 0 ? 4 : select == 1 ? 5 : select == 2 ? 6 : 8;
    carry_in = carry_rounds ? !(round_enable && forget_enable && operand[k-1]) : 1'b1;
    return SUM_W'($signed(operand)) + SUM_W'($signed(forgetting(operand, select, forget_enable)))
           + SUM_W'($signed(increment)) + SUM_W'(carry_in);
  endfunction

  int errors = 0;
  int flips = 0;
  int long_flips = 0;
  initial begin
    for (int n = 0; n < 60000; n++) begin
      held_value = {$urandom, $urandom};
      increment = $urandom;
      select = $urandom;
      forget_enable = $urandom;
      round_enable = $urandom;
      // Runs of ones and zeros, where the borrow travels far
      case (n % 8)
        // a + b all ones, so that a set r borrows through every bit
        0: begin
          held_value[25:23] = {3{held_value[22]}};
          increment = -24'sd1 - held_value[23:0] - forgetting(held_value[23:0], select, forget_enable);
        end
        1: held_value[22:0] = '1;
        2: held_value[22:0] = '0;
        3: increment = '0;
        default: ;
      endcase
      #1;
      if (flip != 0) flips++;
      if (flip[25]) long_flips++;
`ifdef FAULT_BIT
      if ((diagonal(1'b0) ^ flip ^ (26'd1 << `FAULT_BIT)) !== diagonal(1'b1)) begin
`else
      if ((diagonal(1'b0) ^ flip) !== diagonal(1'b1)) begin
`endif
        errors++;
        if (errors < 5)
          $display("MISMATCH held %h increment %h select %0d forget %b round %b: base %h flip %h eco %h",
                   held_value, increment, select, forget_enable, round_enable, diagonal(1'b0), flip, diagonal(1'b1));
      end
    end
    if (errors == 0 && flips > 1000 && long_flips > 10)
      $display("LATE ROUNDING PASS: 60000 cases, %0d with a flip, %0d through bit 25", flips, long_flips);
    else
      $display("LATE ROUNDING FAIL: %0d mismatches, %0d cases with a flip, %0d through bit 25", errors, flips, long_flips);
    $finish;
  end
endmodule
