// One cycle of the reciprocal divider: two radix-4 SRT digits on a carry-save residual.
module abf_array_divider_stage (
  input  logic [19:0] residual_sum,               // 4 R, in carry-save form
  input  logic [19:0] residual_carry,
  input  logic [15:0] divisor,                    // N, with bit 15 set
  input  logic [2:0]  interval,                   // N[14:12], from a register of its own
  input  logic [2:0]  first_digit,                // selected a cycle ahead
  output logic [2:0]  second_digit,
  output logic [19:0] next_sum,                   // 4 R - q N after both digits, not shifted
  output logic [19:0] next_carry,
  output logic [2:0]  next_digit                  // the next stage's first digit
);

  // Multiple of N added for digit q, inverted for a positive digit, whose +1 goes into the
  // carry's free bit
  function automatic logic [19:0] multiple(input logic [2:0] q, input logic [15:0] n);
    logic [19:0] value;
    case (q)
      3'd2, 3'b110: value = {3'b000, n, 1'b0};
      3'd1, 3'b111: value = {4'b0000, n};
      default: value = '0;
    endcase
    return value ^ {20{q == 3'd2 || q == 3'd1}};
  endfunction

  // Digit q in -2..2, two's complement, from the estimate of 4 R at 1/16 of N's scale and
  // the three bits of N below its leading one. The constants keep |R| within 2N/3, and the
  // estimate then stays within -48..43, so seven bits hold it.
  function automatic logic [2:0] select(input logic [6:0] estimate, input logic [2:0] range);
    logic signed [6:0] level [4];                 // lowest estimates for q = 2, 1, 0, -1
    case (range)
      3'd0: level = '{7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1: level = '{7'sd14, 7'sd4, -7'sd5, -7'sd15};
      3'd2: level = '{7'sd15, 7'sd4, -7'sd5, -7'sd16};
      3'd3: level = '{7'sd16, 7'sd4, -7'sd6, -7'sd17};
      3'd4: level = '{7'sd18, 7'sd6, -7'sd6, -7'sd19};
      3'd5: level = '{7'sd20, 7'sd6, -7'sd6, -7'sd20};
      3'd6: level = '{7'sd20, 7'sd6, -7'sd7, -7'sd22};
      default: level = '{7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase
    if ($signed(estimate) >= level[0])
      return 3'd2;
    if ($signed(estimate) >= level[1])
      return 3'd1;
    if ($signed(estimate) >= level[2])
      return 3'd0;
    if ($signed(estimate) >= level[3])
      return 3'b111;
    return 3'b110;
  endfunction

  // FIRST DIGIT
  logic [19:0] first_added;
  logic [19:0] middle_sum;
  logic [19:0] middle_carry;

  assign first_added = multiple(first_digit, divisor);
  assign middle_sum = residual_sum ^ residual_carry ^ first_added;
  assign middle_carry = {(residual_sum[18:0] & residual_carry[18:0])
                         | (residual_sum[18:0] & first_added[18:0])
                         | (residual_carry[18:0] & first_added[18:0]), first_digit == 3'd2 || first_digit == 3'd1};

  // SECOND DIGIT
  logic [19:0] shifted_sum;
  logic [19:0] shifted_carry;
  logic [19:0] second_added;

  assign shifted_sum = {middle_sum[17:0], 2'b00};
  assign shifted_carry = {middle_carry[17:0], 2'b00};
  assign second_digit = select(shifted_sum[18:12] + shifted_carry[18:12], interval);
  assign second_added = multiple(second_digit, divisor);
  assign next_sum = shifted_sum ^ shifted_carry ^ second_added;
  assign next_carry = {(shifted_sum[18:0] & shifted_carry[18:0])
                       | (shifted_sum[18:0] & second_added[18:0])
                       | (shifted_carry[18:0] & second_added[18:0]), second_digit == 3'd2 || second_digit == 3'd1};

  // NEXT STAGE'S FIRST DIGIT
  // It is selected for each of the five second digits while the second digit is selected,
  // and the second digit picks one, so that the next stage starts from a registered digit.
  function automatic logic [2:0] candidate_digit(input int k);
    case (k)
      0: return 3'd2;
      1: return 3'd1;
      2: return 3'd0;
      3: return 3'b111;
      default: return 3'b110;
    endcase
  endfunction

  logic [2:0] candidate [5];

  for (genvar k = 0; k < 5; k++) begin : speculate
    logic [19:0] trial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] trial_sum;                       // only the estimate's bits are used
    logic [19:0] trial_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign trial = multiple(candidate_digit(k), divisor);
    assign trial_sum = shifted_sum ^ shifted_carry ^ trial;
    assign trial_carry = {(shifted_sum[18:0] & shifted_carry[18:0])
                          | (shifted_sum[18:0] & trial[18:0])
                          | (shifted_carry[18:0] & trial[18:0]), 1'b0};
    assign candidate[k] = select(trial_sum[16:10] + trial_carry[16:10], interval);
  end

  always_comb begin
    case (second_digit)
      3'd2: next_digit = candidate[0];
      3'd1: next_digit = candidate[1];
      3'd0: next_digit = candidate[2];
      3'b111: next_digit = candidate[3];
      default: next_digit = candidate[4];
    endcase
  end

endmodule
