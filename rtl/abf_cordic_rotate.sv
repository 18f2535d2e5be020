// Iterative rotation CORDIC giving the cosine and sine of a 16-bit angle.
module abf_cordic_rotate
  import abf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] angle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] angle_carry,     // P = 2 only: the angle is angle + angle_carry
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // With P = 2 the first three iterations are looked up at the start and the quadrant is
  // applied in the last one, so a rotation takes 14 cycles after its start instead of 18.
  localparam logic [3:0] FIRST_STEP = P == 1 ? 4'd0 : 4'd3;

  // HEAD TABLE
  // Every rotation starts from (19898, 0) and turns positively first, so after three
  // iterations (x, y) is one of four vectors, chosen by the decisions of iterations 1 and 2.
  function automatic logic [33:0] head_vector(input logic [1:0] turns);
    logic [16:0] head_x;
    logic [16:0] head_y;
    logic [16:0] x_shift;
    logic [16:0] y_shift;
    logic [2:0]  positive;
    positive = {1'b1, turns};
    head_x = 17'(CORDIC_GAIN_INV);
    head_y = '0;
    for (int n = 0; n < 3; n++) begin
      x_shift = 17'($signed(head_x) >>> n);
      y_shift = 17'($signed(head_y) >>> n);
      head_x = positive[2 - n] ? head_x - y_shift : head_x + y_shift;
      head_y = positive[2 - n] ? head_y + x_shift : head_y - x_shift;
    end
    return {head_x, head_y};
  endfunction

  function automatic logic [15:0] head_turn(input logic [1:0] turns, input int depth);
    head_turn = cordic_atan(0);
    for (int n = 1; n < depth; n++)
      head_turn = turns[2 - n] ? head_turn + cordic_atan(4'(n)) : head_turn - cordic_atan(4'(n));
  endfunction

  logic       busy;
  logic       last;
  logic       finish;                  // the outputs load at the next edge
  logic [3:0] step;

  // ITERATION CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      last <= busy && step == 4'd15;
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= FIRST_STEP;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd15)
          busy <= 1'b0;
      end
    end
  end

  // MICRO-ROTATION
  logic [1:0]  quadrant;
  logic [16:0] x;
  logic [16:0] y;
  logic [15:0] z;
  logic        positive_z;
  logic [16:0] x_sum;
  logic [16:0] y_sum;
  logic [15:0] z_sum;
  logic [1:0]  start_quadrant;
  logic [16:0] start_x;
  logic [16:0] start_y;
  logic [15:0] start_z;
  logic [16:0] cosine_sum;
  logic [16:0] sine_sum;

  assign positive_z = !z[15];
  assign z_sum = z + (cordic_atan(step) ^ {16{positive_z}}) + 16'(positive_z);

  if (P == 1) begin : quadrant_cycle
    // In the cycle after the last iteration the same adders apply the quadrant, which
    // negates x or y by adding the inverted value to zero.
    logic        swap;
    logic        negate_cosine;
    logic        negate_sine;
    logic [16:0] x_base;
    logic [16:0] y_base;
    logic [16:0] x_operand;
    logic [16:0] y_operand;
    logic        x_carry;
    logic        y_carry;

    assign swap = quadrant[0];
    assign negate_cosine = quadrant == 2'd1 || quadrant == 2'd2;
    assign negate_sine = quadrant[1];
    assign x_base = busy ? x : '0;
    assign y_base = busy ? y : '0;
    assign x_operand = busy ? 17'($signed(y) >>> step) ^ {17{positive_z}}
                            : (swap ? y : x) ^ {17{negate_cosine}};
    assign y_operand = busy ? 17'($signed(x) >>> step) ^ {17{!positive_z}}
                            : (swap ? x : y) ^ {17{negate_sine}};
    assign x_carry = busy ? positive_z : negate_cosine;
    assign y_carry = busy ? !positive_z : negate_sine;
    assign x_sum = x_base + x_operand + 17'(x_carry);
    assign y_sum = y_base + y_operand + 17'(y_carry);

    assign start_x = 17'(CORDIC_GAIN_INV);
    assign start_y = '0;
    assign start_z = {2'b00, angle[13:0]};
    assign start_quadrant = angle[15:14];

    assign cosine_sum = x_sum;
    assign sine_sum = y_sum;
    assign finish = last;
  end else begin : head_table
    // HEAD
    // The decisions of iterations 1 and 2 compare the residual with 8192 and 8192 -+ 4836,
    // and z after iteration 2 is the residual less one of four sums. Each candidate is
    // added straight from the angle's carry-save pair. Every residual that it gives lies
    // within +-8191, so its low 14 bits hold it, sign included.
    localparam logic [33:0] HEAD_LOW_LOW = head_vector(2'b00);
    localparam logic [33:0] HEAD_LOW_HIGH = head_vector(2'b01);
    localparam logic [33:0] HEAD_HIGH_LOW = head_vector(2'b10);
    localparam logic [33:0] HEAD_HIGH_HIGH = head_vector(2'b11);

    logic [15:0] total;
    logic [13:0] second_residual [2];
    logic [13:0] third_residual [4];
    logic        first_turn;
    logic        second_turn;
    logic [13:0] head_residual;

    assign total = angle + angle_carry;

    for (genvar first = 0; first < 2; first++) begin : second_candidate
      assign second_residual[first] = 14'(angle + angle_carry - head_turn(2'(2 * first), 2));
    end

    for (genvar turns = 0; turns < 4; turns++) begin : third_candidate
      assign third_residual[turns] = 14'(angle + angle_carry - head_turn(2'(turns), 3));
    end

    assign first_turn = total[13];
    assign second_turn = !second_residual[first_turn][13];
    assign head_residual = third_residual[{first_turn, second_turn}];

    always_comb begin
      case ({first_turn, second_turn})
        2'b00: {start_x, start_y} = HEAD_LOW_LOW;
        2'b01: {start_x, start_y} = HEAD_LOW_HIGH;
        2'b10: {start_x, start_y} = HEAD_HIGH_LOW;
        default: {start_x, start_y} = HEAD_HIGH_HIGH;
      endcase
    end

    assign start_z = {{2{head_residual[13]}}, head_residual};
    assign start_quadrant = total[15:14];

    // ITERATIONS 3 TO 15
    assign x_sum = x + (17'($signed(y) >>> step) ^ {17{positive_z}}) + 17'(positive_z);
    assign y_sum = y + (17'($signed(x) >>> step) ^ {17{!positive_z}}) + 17'(!positive_z);

    // LAST ITERATION AND QUADRANT
    // Iteration 15 moves x and y by at most 2, so each output is x, y or their inverse plus
    // a small term, with -v taken as ~v + 1. This keeps to one 17-bit adder per output.
    logic signed [3:0] x_move;
    logic signed [3:0] y_move;
    logic [16:0]       cosine_base;
    logic [16:0]       sine_base;
    logic signed [3:0] cosine_move;
    logic signed [3:0] sine_move;

    assign x_move = positive_z ? -4'(signed'(y[16:15])) : 4'(signed'(y[16:15]));
    assign y_move = positive_z ? 4'(signed'(x[16:15])) : -4'(signed'(x[16:15]));

    always_comb begin
      case (quadrant)
        2'd0: begin
          cosine_base = x;
          cosine_move = x_move;
          sine_base = y;
          sine_move = y_move;
        end
        2'd1: begin
          cosine_base = ~y;
          cosine_move = 4'sd1 - y_move;
          sine_base = x;
          sine_move = x_move;
        end
        2'd2: begin
          cosine_base = ~x;
          cosine_move = 4'sd1 - x_move;
          sine_base = ~y;
          sine_move = 4'sd1 - y_move;
        end
        default: begin
          cosine_base = y;
          cosine_move = y_move;
          sine_base = ~x;
          sine_move = 4'sd1 - x_move;
        end
      endcase
    end

    assign cosine_sum = cosine_base + 17'(cosine_move);
    assign sine_sum = sine_base + 17'(sine_move);
    assign finish = busy && step == 4'd15;
  end

  logic datapath_clk;

  abf_clock_gate datapath_gate (
    .clk      (clk),
    .enable   (start || busy),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // The residual angle stays within [0, 1/4) turn, so 16 bits of z are enough.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      z <= start_z;
      quadrant <= start_quadrant;
    end else begin
      x <= x_sum;
      y <= y_sum;
      z <= z_sum;
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate_16(input logic [16:0] value);
    if (value[16] != value[15])
      saturate_16 = {value[16], {15{!value[16]}}};
    else
      saturate_16 = value[15:0];
  endfunction

  logic output_clk;

  abf_clock_gate output_gate (
    .clk      (clk),
    .enable   (finish),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= saturate_16(cosine_sum);
      sine <= saturate_16(sine_sum);
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(start && (busy || last)));
  end

endmodule
