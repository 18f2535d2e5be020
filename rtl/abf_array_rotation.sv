// Innovation pipeline of an internal unit: X' = sat_16(X - sat_16((Pq * U) >> s)).
module abf_array_rotation
  import abf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,               // operands taken at the end of the cycle
  input  logic [TERM_W-1:0] term_real,           // old U
  input  logic [TERM_W-1:0] term_imag,
  input  logic [16:0]       rotation_real,       // Pq
  input  logic [16:0]       rotation_imag,
  input  logic [4:0]        rotation_shift,      // 1 + e_o
  input  logic [X_W-1:0]    sample_real,         // X^(i)_j
  input  logic [X_W-1:0]    sample_imag,
  input  logic [CORE_SLOT_W+2:0] tag,            // carried with the operands
  output logic              done,                // result valid in this cycle, four cycles later
  output logic [CORE_SLOT_W+2:0] done_tag,
  output logic [X_W-1:0]    result_real,
  output logic [X_W-1:0]    result_imag
);

  localparam int PRODUCT_W = 42;

  // OPERANDS
  logic              valid_operand;
  logic [TERM_W-1:0] old_real_reg;
  logic [TERM_W-1:0] old_imag_reg;
  logic [16:0]       rotation_real_reg;
  logic [16:0]       rotation_imag_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_operand <= 1'b0;
    else
      valid_operand <= start;
  end

  always_ff @(posedge clk) begin
    old_real_reg <= term_real;
    old_imag_reg <= term_imag;
    rotation_real_reg <= rotation_real;
    rotation_imag_reg <= rotation_imag;
  end

  // CARRY-SAVE PRODUCTS
  logic [PRODUCT_W-1:0] real_sum;
  logic [PRODUCT_W-1:0] real_carry;
  logic [PRODUCT_W-1:0] imag_sum;
  logic [PRODUCT_W-1:0] imag_carry;

  abf_array_product_sum #(
    .A_WIDTH(TERM_W),
    .B_WIDTH(17),
    .COUNT(2),
    .SUBTRACT(2'b10),
    .WIDTH(PRODUCT_W)
  ) real_tree (
    .a({old_imag_reg, old_real_reg}),
    .b({rotation_imag_reg, rotation_real_reg}),
    .sum(real_sum),
    .carry(real_carry)
  );

  abf_array_product_sum #(
    .A_WIDTH(TERM_W),
    .B_WIDTH(17),
    .COUNT(2),
    .SUBTRACT(2'b00),
    .WIDTH(PRODUCT_W)
  ) imag_tree (
    .a({old_imag_reg, old_real_reg}),
    .b({rotation_real_reg, rotation_imag_reg}),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  // PIPELINE TAGS
    logic [3:1]     valid_stage;
  logic [4:0]     shift_stage [1:2];
  logic [X_W-1:0] sample_real_stage [0:3];
  logic [X_W-1:0] sample_imag_stage [0:3];
  logic [CORE_SLOT_W+2:0] tag_stage [0:3];
  logic [4:0]     shift_operand;

  always_ff @(posedge clk) begin
    shift_operand <= rotation_shift;
    sample_real_stage[0] <= sample_real;
    sample_imag_stage[0] <= sample_imag;
    tag_stage[0] <= tag;
    shift_stage[1] <= shift_operand;
    shift_stage[2] <= shift_stage[1];
    for (int s = 1; s <= 3; s++) begin
      sample_real_stage[s] <= sample_real_stage[s-1];
      sample_imag_stage[s] <= sample_imag_stage[s-1];
      tag_stage[s] <= tag_stage[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[2:1], valid_operand};
  end

  logic [PRODUCT_W-1:0] real_sum_reg;
  logic [PRODUCT_W-1:0] real_carry_reg;
  logic [PRODUCT_W-1:0] imag_sum_reg;
  logic [PRODUCT_W-1:0] imag_carry_reg;

  always_ff @(posedge clk) begin
    real_sum_reg <= real_sum;
    real_carry_reg <= real_carry;
    imag_sum_reg <= imag_sum;
    imag_carry_reg <= imag_carry;
  end

  // FINAL ADDERS
  logic [PRODUCT_W-1:0] real_product;
  logic [PRODUCT_W-1:0] imag_product;

  abf_array_prefix_adder #(.WIDTH(PRODUCT_W)) real_adder (
    .a(real_sum_reg),
    .b(real_carry_reg),
    .carry_in(1'b0),
    .sum(real_product)
  );

  abf_array_prefix_adder #(.WIDTH(PRODUCT_W)) imag_adder (
    .a(imag_sum_reg),
    .b(imag_carry_reg),
    .carry_in(1'b0),
    .sum(imag_product)
  );

  logic [PRODUCT_W-1:0] real_product_reg;
  logic [PRODUCT_W-1:0] imag_product_reg;

  always_ff @(posedge clk) begin
    real_product_reg <= real_product;
    imag_product_reg <= imag_product;
  end

  // SCALED CORRECTION
  function automatic logic [X_W-1:0] scale(input logic [PRODUCT_W-1:0] product, input logic [4:0] amount);
    logic [PRODUCT_W-1:0] shifted;
    shifted = PRODUCT_W'($signed(product) >>> amount);
    if (shifted[PRODUCT_W-1:X_W-1] == '0 || shifted[PRODUCT_W-1:X_W-1] == '1)
      return shifted[X_W-1:0];
    return shifted[PRODUCT_W-1] ? {1'b1, {(X_W-1){1'b0}}} : {1'b0, {(X_W-1){1'b1}}};
  endfunction

  logic [X_W-1:0] correction_real;
  logic [X_W-1:0] correction_imag;

  always_ff @(posedge clk) begin
    correction_real <= scale(real_product_reg, shift_stage[2]);
    correction_imag <= scale(imag_product_reg, shift_stage[2]);
  end

  // NEXT INNOVATION
  function automatic logic [X_W-1:0] difference(input logic [X_W-1:0] minuend, input logic [X_W-1:0] subtrahend);
    logic [X_W:0] value;
    value = {minuend[X_W-1], minuend} - {subtrahend[X_W-1], subtrahend};
    if (value[X_W] == value[X_W-1])
      return value[X_W-1:0];
    return value[X_W] ? {1'b1, {(X_W-1){1'b0}}} : {1'b0, {(X_W-1){1'b1}}};
  endfunction

  assign done = valid_stage[3];
  assign done_tag = tag_stage[3];
  assign result_real = difference(sample_real_stage[3], correction_real);
  assign result_imag = difference(sample_imag_stage[3], correction_imag);

endmodule
