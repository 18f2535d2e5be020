// Carry-save product of a signed multiplicand and a multiplier given as registered Booth digits.
module abf_array_booth_tree #(
  parameter int   A_WIDTH = 17,
  parameter int   DIGITS = 9,
  parameter logic SUBTRACT = 1'b0,
  parameter int   WIDTH = A_WIDTH + 2 * DIGITS
) (
  input  logic [A_WIDTH-1:0]  a,
  input  logic [3*DIGITS-1:0] digit,             // from abf_array_booth_code
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  localparam int ROWS = DIGITS + 1;

  // The sign extension of every row is folded into constant bits, which holds modulo 2^WIDTH
  // only up to this width.
  if (WIDTH > A_WIDTH + 2 * DIGITS) begin : width_check
    $error("abf_array_booth_tree: WIDTH is above A_WIDTH + 2 * DIGITS");
  end

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] next [ROWS];
  logic [WIDTH-1:0] reduced_sum;
  logic [WIDTH-1:0] reduced_carry;

  always_comb begin
    logic [A_WIDTH:0] multiplicand;
    logic [A_WIDTH:0] magnitude;
    logic             one;
    logic             two;
    logic             negative;

    // PARTIAL PRODUCTS
    // Row 0 ends in {~s, s, s} and every later row in {1, ~s}. The negation bit of digit d
    // goes into the free low bits of row d + 1, and the last one into a row of its own.
    for (int r = 0; r < ROWS; r++)
      rows[r] = '0;
    multiplicand = {a[A_WIDTH-1], a};
    for (int d = 0; d < DIGITS; d++) begin
      one = digit[3*d];
      two = digit[3*d+1];
      negative = digit[3*d+2] ^ SUBTRACT;
      magnitude = ({(A_WIDTH+1){one}} & multiplicand) | ({(A_WIDTH+1){two}} & {multiplicand[A_WIDTH-1:0], 1'b0});
      magnitude = magnitude ^ {(A_WIDTH+1){negative}};
      for (int i = 0; i < A_WIDTH; i++)
        if (2 * d + i < WIDTH)
          rows[d][2*d+i] = magnitude[i];
      if (d == 0) begin
        if (A_WIDTH < WIDTH)
          rows[0][A_WIDTH] = magnitude[A_WIDTH];
        if (A_WIDTH + 1 < WIDTH)
          rows[0][A_WIDTH+1] = magnitude[A_WIDTH];
        if (A_WIDTH + 2 < WIDTH)
          rows[0][A_WIDTH+2] = ~magnitude[A_WIDTH];
      end else begin
        if (2 * d + A_WIDTH < WIDTH)
          rows[d][2*d+A_WIDTH] = ~magnitude[A_WIDTH];
        if (2 * d + A_WIDTH + 1 < WIDTH)
          rows[d][2*d+A_WIDTH+1] = 1'b1;
      end
      if (2 * d < WIDTH)
        rows[d+1][2*d] = negative;
    end

    // CARRY-SAVE TREE
    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++)
        next[r] = '0;
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next[2*g+1] = WIDTH'({(rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2]), 1'b0});
      end
      for (int r = 3 * (rows_after(l) / 3); r < rows_after(l); r++)
        next[r - rows_after(l) / 3] = rows[r];
      for (int r = 0; r < ROWS; r++)
        rows[r] = next[r];
    end
    reduced_sum = rows[0];
    reduced_carry = rows[1];
  end

  assign sum = reduced_sum;
  assign carry = reduced_carry;

endmodule
