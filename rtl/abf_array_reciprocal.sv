// Reciprocal of a positive diagonal term: (M, e) with M = min(floor(2^31 / N), 65535).
module abf_array_reciprocal
  import abf_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,               // diagonal taken at the end of the cycle
  input  logic [TERM_W+1:0] diagonal_sum,        // D before its saturation to 24 bits
  input  logic [TAG_W-1:0]  tag,
  output logic              done,                // five cycles after start
  output logic [TAG_W-1:0]  done_tag,
  output logic [MANT_W-1:0] mantissa,
  output logic [26:0]       quotient_digits,     // Booth digits of Q, where M = Q - borrow
  output logic              borrow,              // late in the done cycle
  output logic [4:0]        exponent
);

  localparam int STAGES = 4;                      // two SRT digits each
  localparam int RESIDUAL_W = 20;

  // INPUT
  logic              valid_input;
  logic [TERM_W+1:0] diagonal_reg;
  logic [TAG_W-1:0]  tag_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_input <= 1'b0;
    else
      valid_input <= start;
  end

  always_ff @(posedge clk) begin
    diagonal_reg <= diagonal_sum;
    tag_input <= tag;
  end

  // NORMALIZATION
  // A log shifter moves the leading one of D[22:0] to bit 23, which is a shift by 23 - e.
  // A saturated sum gives the normalized form of 0x7FFFFF or 0x800000, chosen at the end.
  logic [4:0]  leading;
  logic [15:0] normalized;
  logic        above;
  logic        below;

  assign above = !diagonal_reg[TERM_W+1] && diagonal_reg[TERM_W:TERM_W-1] != 2'b00;
  assign below = diagonal_reg[TERM_W+1] && diagonal_reg[TERM_W:TERM_W-1] != 2'b11;

  always_comb begin
    logic [TERM_W-1:0] value;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TERM_W-1:0] probe;                     // only its top bits are tested
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]        zeros;
    value = {diagonal_reg[TERM_W-2:0], 1'b0};

    // Each shift is decided on the unshifted value, so no decision waits for a wide mux
    zeros[4] = value[23:8] == '0;
    probe = value << {zeros[4], 4'b0000};
    zeros[3] = probe[23:16] == '0;
    probe = value << {zeros[4:3], 3'b000};
    zeros[2] = probe[23:20] == '0;
    probe = value << {zeros[4:2], 2'b00};
    zeros[1] = probe[23:22] == '0;
    probe = value << {zeros[4:1], 1'b0};
    zeros[0] = !probe[23];

    value = zeros[4] ? value << 16 : value;
    value = zeros[3] ? value << 8 : value;
    value = zeros[2] ? value << 4 : value;
    value = zeros[1] ? value << 2 : value;
    value = zeros[0] ? value << 1 : value;
    normalized = (value[23:8] | {16{above}}) & ~{16{below}};
    leading = ((5'(TERM_W - 2) - zeros) & {5{|diagonal_reg[TERM_W-2:0] && !above && !below}})
              | ({5{above}} & 5'(TERM_W - 2));
  end

  // DIVIDER STAGES
  // Radix-4 SRT with digits -2..2 gives Q = floor(2^31 / N) = 4^8 + sum of q_j 4^(9-j) for
  // j = 2..9, after q_1 = 1 has left 4 R_1 = 2^17 - 4N. The normalization cycle selects q_2
  // and each stage forms two digits. The sign of the final residual picks Q or Q - 1 in the
  // done cycle, where it is handed out as a borrow, so that a product with M can take it as
  // a late correction row. N is 0 only for a diagonal of 0, and N = 2^15 gives Q = 2^16,
  // which both give M = 65535.
  logic [STAGES:0]       valid_stage;
  logic [TAG_W-1:0]      tag_stage [STAGES+1];
  logic [4:0]            exponent_stage [STAGES+1];
  logic                  clamp_stage [1:STAGES];
  logic                  zero_stage [STAGES+1];
  logic [15:0]           divisor_stage [STAGES];
  logic [2:0]            interval_stage [STAGES];
  logic [RESIDUAL_W-1:0] sum_stage [STAGES+1];
  logic [RESIDUAL_W-1:0] carry_stage [STAGES+1];
  logic [2:0]            digit_stage [STAGES];
  logic [16:0]           quotient_stage [STAGES+1];
  logic [16:0]           quotient_less_stage [STAGES+1];
  logic [2:0]            high_stage [STAGES];
  logic [2:0]            low_stage [STAGES];
  logic [26:0]           digits_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[STAGES-1:0], valid_input};
  end

  // SELECTION
  function automatic logic [2:0] select(input logic [6:0] estimate, input logic [2:0] range);
    logic signed [6:0] level [4];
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

  // ON-THE-FLY CONVERSION
  // The quotient and the quotient less one are both kept, so a negative digit borrows from
  // the second without a carry chain. Each stage converts the digits registered by the stage
  // before it, which keeps the digit select's fanout small.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [33:0] convert(input logic [33:0] quotients, input logic [2:0] digit);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0] kept;
    logic [14:0] kept_less;
    kept = digit[2] ? quotients[14:0] : quotients[31:17];
    kept_less = digit == 3'd2 || digit == 3'd1 ? quotients[31:17] : quotients[14:0];
    return {kept, digit[1:0], kept_less, digit[1:0] - 2'd1};
  endfunction

  // FIRST STAGE INPUT
  // The quotient starts from 0 with the digits 0 and q_1 = 1 still to convert
  logic [RESIDUAL_W-1:0] initial_sum;
  logic [RESIDUAL_W-1:0] initial_carry;

  assign initial_sum = ~{2'b00, normalized, 2'b00};
  assign initial_carry = RESIDUAL_W'((1 << 17) + 1);

  abf_array_register #(.WIDTH(3)) first_interval (
    .clk(clk),
    .rst_n(rst_n),
    .d(normalized[14:12]),
    .q(interval_stage[0])
  );

  always_ff @(posedge clk) begin
    tag_stage[0] <= tag_input;
    exponent_stage[0] <= leading;
    zero_stage[0] <= !normalized[15];
    divisor_stage[0] <= normalized;
    sum_stage[0] <= initial_sum;
    carry_stage[0] <= initial_carry;
    digit_stage[0] <= select(initial_sum[18:12] + initial_carry[18:12], normalized[14:12]);
    quotient_stage[0] <= '0;
    quotient_less_stage[0] <= '0;
    high_stage[0] <= 3'd0;
    low_stage[0] <= 3'd1;
  end

  // TWO DIGITS A CYCLE
  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [2:0]            second_digit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RESIDUAL_W-1:0] last_sum;               // the top two bits are shifted out
    logic [RESIDUAL_W-1:0] last_carry;
    logic [2:0]            next_digit;             // not needed after the last stage
    /* verilator lint_on UNUSEDSIGNAL */
    logic [33:0]           converted;

    abf_array_divider_stage divide (
      .residual_sum(sum_stage[s]),
      .residual_carry(carry_stage[s]),
      .divisor(divisor_stage[s]),
      .interval(interval_stage[s]),
      .first_digit(digit_stage[s]),
      .second_digit(second_digit),
      .next_sum(last_sum),
      .next_carry(last_carry),
      .next_digit(next_digit)
    );

    always_comb begin
      converted = convert({quotient_stage[s], quotient_less_stage[s]}, high_stage[s]);
      converted = convert(converted, low_stage[s]);
    end

    always_ff @(posedge clk) begin
      tag_stage[s+1] <= tag_stage[s];
      exponent_stage[s+1] <= exponent_stage[s];
      zero_stage[s+1] <= zero_stage[s];
    end

    if (s == 0) begin : clamp_first
      always_ff @(posedge clk) begin
        clamp_stage[1] <= divisor_stage[0][14:0] == '0;
      end
    end else begin : clamp_next
      always_ff @(posedge clk) begin
        clamp_stage[s+1] <= clamp_stage[s];
      end
    end

    // The last stage keeps the final residual unshifted, for its sign
    if (s < STAGES - 1) begin : forward
      abf_array_register #(.WIDTH(3)) interval_copy (
        .clk(clk),
        .rst_n(rst_n),
        .d(interval_stage[s]),
        .q(interval_stage[s+1])
      );

      always_ff @(posedge clk) begin
        divisor_stage[s+1] <= divisor_stage[s];
        sum_stage[s+1] <= {last_sum[RESIDUAL_W-3:0], 2'b00};
        carry_stage[s+1] <= {last_carry[RESIDUAL_W-3:0], 2'b00};
        digit_stage[s+1] <= next_digit;
        {quotient_stage[s+1], quotient_less_stage[s+1]} <= converted;
        high_stage[s+1] <= digit_stage[s];
        low_stage[s+1] <= second_digit;
      end
    end else begin : final_stage
      logic [33:0] result;
      logic [16:0] product_quotient;

      always_comb begin
        result = convert(converted, digit_stage[s]);
        result = convert(result, second_digit);
        product_quotient = {result[33] || zero_stage[s], result[32:17] & ~{16{zero_stage[s]}}};
      end

      abf_array_booth_code #(.B_WIDTH(18)) recode (
        .b({1'b0, product_quotient}),
        .digit(digits_final)
      );

      always_ff @(posedge clk) begin
        sum_stage[s+1] <= last_sum;
        carry_stage[s+1] <= last_carry;
        {quotient_stage[s+1], quotient_less_stage[s+1]} <= result;
      end
    end
  end

  // RESULT
  logic [RESIDUAL_W-1:0] residual;
  logic                  special;
  logic [26:0]           digits_stage;

  always_ff @(posedge clk) begin
    digits_stage <= digits_final;
  end

  abf_array_prefix_adder #(.WIDTH(RESIDUAL_W)) residual_adder (
    .a(sum_stage[STAGES]),
    .b(carry_stage[STAGES]),
    .carry_in(1'b0),
    .sum(residual)
  );

  // A zero divisor takes the quotient 2^16, so that both special cases subtract one from 2^16
  assign special = zero_stage[STAGES] || clamp_stage[STAGES];
  assign borrow = residual[RESIDUAL_W-1] || special;
  assign quotient_digits = digits_stage;
  assign mantissa = borrow ? quotient_less_stage[STAGES][15:0] | {16{special}} : quotient_stage[STAGES][15:0];

  assign done = valid_stage[STAGES];
  assign done_tag = tag_stage[STAGES];
  assign exponent = exponent_stage[STAGES];

endmodule
