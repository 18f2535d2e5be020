// Row recursion of the boundary unit around its diagonal terms: Q, E, reciprocal, C, L, Pq and G.
module abf_array_row
  import abf_pkg::*;
#(
  parameter bit DIAGONAL_SUM = 1'b0               // the reciprocal takes diagonal_sum
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // row start, one cycle before the row's first multiply
  input  logic              row_valid,
  input  logic [2:0]        row_index,
  input  logic [X_W-1:0]    row_sample_real,      // X^(i)_i
  input  logic [X_W-1:0]    row_sample_imag,
  // diagonal load, four cycles before its term operation
  input  logic              load_valid,
  input  logic [2:0]        load_row,
  input  logic [TERM_W-1:0] load_value,           // sampled three cycles after load_valid
  // diagonal operation, decoded two cycles and one cycle ahead
  output logic              diagonal_early_valid,
  output logic              diagonal_early_load,
  output logic [2:0]        diagonal_early_row,
  output logic              diagonal_next_valid,
  output logic              diagonal_next_load,
  output logic [2:0]        diagonal_next_row,
  output logic [TERM_W-1:0] diagonal_increment,   // E_i, or the loaded value
  input  logic              diagonal_valid,
  input  logic [2:0]        diagonal_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TERM_W-1:0] diagonal_new,         // D_i' in the operation cycle
  input  logic [TERM_W+1:0] diagonal_sum,         // the same before saturation
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TERM_W-1:0] diagonal_scaled,      // D_i - (D_i >> k)
  // read ports, one per internal unit
  input  logic [P-1:0][2:0]  q_row,
  output logic [P-1:0][16:0] q_real,
  output logic [P-1:0][16:0] q_imag,
  input  logic [P-1:0][2:0]  rotation_row,
  output logic [P-1:0][16:0] rotation_real,
  output logic [P-1:0][16:0] rotation_imag,
  output logic [P-1:0][4:0]  rotation_shift,      // 1 + e_o
  input  logic [P-1:0][2:0]  gain_row,
  input  logic [P-1:0]       gain_pop,
  output logic [P-1:0][17:0] gain_real,
  output logic [P-1:0][17:0] gain_imag,
  output logic [P-1:0][4:0]  gain_shift           // e_n - 1
);

  localparam logic [16:0] L_ONE = 17'd32768;
  localparam int DIGITS = 9;                      // Booth digits of a 17-bit multiplier
  localparam int CODE_W = 3 * DIGITS;
  localparam int UNIT_A_W = 34;                   // Q at bits 31:15, E at bits 33:14
  localparam int UNIT_B_W = 33;                   // Pq and L at bits 31:15, G at bits 32:15

  // UNIT B SLOTS
  // With P = 1, L_(i+1) takes unit B's tree at T_i + 11 and G waits a cycle, at T_i + 12.
  // Both slot sets stay clear of the Pq trees of all rows in flight.
  localparam int GAIN_LOAD = P == 1 ? 12 : 11;
  localparam int GAIN_PUSH = GAIN_LOAD + 2;
  localparam int LAST_STAGE = GAIN_PUSH;

  // G FILE DEPTHS
  // A row's gain waits from its row operation to its weight update, which for the early
  // rows spans several later snapshots of the wavefront.
  function automatic int gain_depth(input int row);
    if (P == 1)
      case (row)
        0: return 4;
        1, 2: return 3;
        7: return 1;
        default: return 2;
      endcase
    case (row)
      0: return 7;
      1, 2: return 6;
      3: return 5;
      4: return 4;
      5: return 3;
      6: return 2;
      default: return 1;
    endcase
  endfunction

  // ROW PIPELINE
  // Stage s is the cycle T_i + s - 1 of the row started at T_i - 1.
  logic [LAST_STAGE:1] valid_stage;
  logic [2:0]          row_stage [1:LAST_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[LAST_STAGE-1:1], row_valid};
  end

  always_ff @(posedge clk) begin
    row_stage[1] <= row_index;
    for (int s = 2; s <= LAST_STAGE; s++)
      row_stage[s] <= row_stage[s-1];
  end

  logic [3:1] load_stage;
  logic [2:0] load_row_stage [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_stage <= '0;
    else
      load_stage <= {load_stage[2:1], load_valid};
  end

  always_ff @(posedge clk) begin
    load_row_stage[1] <= load_row;
    load_row_stage[2] <= load_row_stage[1];
    load_row_stage[3] <= load_row_stage[2];
  end

  // ROW FILES
  logic [40:0]       gain_head [8];
  logic [16:0]       likelihood_file [8];
  logic [16:0]       q_real_file [8];
  logic [16:0]       q_imag_file [8];
  logic [16:0]       rotation_real_file [8];
  logic [16:0]       rotation_imag_file [8];
  logic [4:0]        rotation_shift_file [8];
  logic [MANT_W-1:0] mantissa_file [8];
  logic [4:0]        exponent_file [8];

  // UNIT A: Q AT T_i, THEN E AT T_i + 1
  // The row sample arrives late in its cycle, so it is taken as the multiplicand and the
  // multiplier's Booth digits are formed a cycle ahead. The imaginary lane negates its
  // product, which gives Q_i's conjugate and E_i's subtraction.
  logic [16:0]       unit_a_operand [2];
  logic [CODE_W-1:0] unit_a_code [2];
  logic [UNIT_A_W-1:0] unit_a_sum [2];
  logic [UNIT_A_W-1:0] unit_a_carry [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       unit_a_product [2];          // Q is bits 31:15
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CODE_W-1:0] sample_code [2];
  logic [CODE_W-1:0] likelihood_code;
  logic [16:0]       likelihood_next;
  logic [16:0]       likelihood_product;
  logic [16:0]       q_next_real;
  logic [16:0]       q_next_imag;

  for (genvar lane = 0; lane < 2; lane++) begin : unit_a
    abf_array_booth_tree #(
      .A_WIDTH(17),
      .DIGITS(DIGITS),
      .SUBTRACT(lane == 1),
      .WIDTH(UNIT_A_W)
    ) tree (
      .a(unit_a_operand[lane]),
      .digit(unit_a_code[lane]),
      .sum(unit_a_sum[lane]),
      .carry(unit_a_carry[lane])
    );

    abf_array_prefix_adder #(.WIDTH(32)) adder (
      .a(unit_a_sum[lane][31:0]),
      .b(unit_a_carry[lane][31:0]),
      .carry_in(1'b0),
      .sum(unit_a_product[lane])
    );

    abf_array_booth_code #(.B_WIDTH(17)) sample_recode (
      .b(unit_a_operand[lane]),
      .digit(sample_code[lane])
    );
  end

  abf_array_booth_code #(.B_WIDTH(17)) likelihood_recode (
    .b(likelihood_next),
    .digit(likelihood_code)
  );

  assign q_next_real = unit_a_product[0][31:15];
  assign q_next_imag = unit_a_product[1][31:15];
  assign likelihood_next = row_index == 3'd0 ? L_ONE : likelihood_product;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      unit_a_operand[0] <= 17'($signed(row_sample_real));
      unit_a_operand[1] <= 17'($signed(row_sample_imag));
      unit_a_code[0] <= likelihood_code;
      unit_a_code[1] <= likelihood_code;
    end else if (valid_stage[1]) begin
      unit_a_operand[0] <= q_next_real;
      unit_a_operand[1] <= q_next_imag;
      unit_a_code[0] <= sample_code[0];
      unit_a_code[1] <= sample_code[1];
    end
  end

  // E_i = (Qr * Xr - Qi * Xi) >> 14
  // Both products are merged in carry-save form at T_i + 1 and added at T_i + 2. The sum
  // stays within 34 bits, so bit 33 is its sign.
  logic [UNIT_A_W-1:0] energy_sum;
  logic [UNIT_A_W-1:0] energy_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UNIT_A_W-1:0] energy;                     // bits below 2^14 are dropped
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    logic [UNIT_A_W-1:0] partial_sum;
    logic [UNIT_A_W-1:0] partial_carry;
    partial_sum = unit_a_sum[0] ^ unit_a_carry[0] ^ unit_a_sum[1];
    partial_carry = {(unit_a_sum[0][UNIT_A_W-2:0] & unit_a_carry[0][UNIT_A_W-2:0])
                     | (unit_a_sum[0][UNIT_A_W-2:0] & unit_a_sum[1][UNIT_A_W-2:0])
                     | (unit_a_carry[0][UNIT_A_W-2:0] & unit_a_sum[1][UNIT_A_W-2:0]), 1'b0};
    energy_sum <= partial_sum ^ partial_carry ^ unit_a_carry[1];
    energy_carry <= {(partial_sum[UNIT_A_W-2:0] & partial_carry[UNIT_A_W-2:0])
                     | (partial_sum[UNIT_A_W-2:0] & unit_a_carry[1][UNIT_A_W-2:0])
                     | (partial_carry[UNIT_A_W-2:0] & unit_a_carry[1][UNIT_A_W-2:0]), 1'b0};
  end

  abf_array_prefix_adder #(.WIDTH(UNIT_A_W)) energy_adder (
    .a(energy_sum),
    .b(energy_carry),
    .carry_in(1'b0),
    .sum(energy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      diagonal_increment <= '0;
    else if (load_stage[3])
      diagonal_increment <= load_value;
    else
      diagonal_increment <= TERM_W'($signed(energy[UNIT_A_W-1:14]));
  end

  assign diagonal_early_valid = valid_stage[2] || load_stage[2];
  assign diagonal_early_load = load_stage[2];
  assign diagonal_early_row = load_stage[2] ? load_row_stage[2] : row_stage[2];
  assign diagonal_next_valid = valid_stage[3] || load_stage[3];
  assign diagonal_next_load = load_stage[3];
  assign diagonal_next_row = load_stage[3] ? load_row_stage[3] : row_stage[3];

  // RECIPROCAL OF THE NEW DIAGONAL
  // The tag carries the row and D_i - (D_i >> k) for C_i. The reciprocal saturates the sum
  // itself, so a boundary unit that passes its sum keeps the saturation off its term loop.
  logic [TERM_W+1:0] reciprocal_input;
  logic [26:0]       reciprocal_tag;
  logic              reciprocal_done;
  logic [MANT_W-1:0] reciprocal_mantissa;
  logic [26:0]       reciprocal_digits;
  logic              reciprocal_borrow;
  logic [4:0]        reciprocal_exponent;

  if (DIAGONAL_SUM) begin : sum_input
    assign reciprocal_input = diagonal_sum;
  end else begin : term_input
    assign reciprocal_input = (TERM_W + 2)'($signed(diagonal_new));
  end

  abf_array_reciprocal #(.TAG_W(27)) reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .start(diagonal_valid),
    .diagonal_sum(reciprocal_input),
    .tag({diagonal_row, diagonal_scaled}),
    .done(reciprocal_done),
    .done_tag(reciprocal_tag),
    .mantissa(reciprocal_mantissa),
    .quotient_digits(reciprocal_digits),
    .borrow(reciprocal_borrow),
    .exponent(reciprocal_exponent)
  );

  // C_i = ((D_i - (D_i >> k)) * M_n) >> (1 + e_n)
  // M_n comes as a quotient and a late borrow, which subtracts D_i - (D_i >> k) once more
  // through a row added after the tree. The final add and the shift share T_i + 10, so
  // that C_i is ready for L_(i+1)'s tree.
  // Bit 1 of the registered carry word is always 0 and has no flop: the tree's carry word
  // ends in 0, and bit 0 of its sum needs bit 0 of D_i - (D_i >> k) set where the borrow
  // row's needs it clear.
  logic [40:0] ratio_sum;
  logic [40:0] ratio_carry;
  logic [40:0] ratio_borrow;
  logic [40:0] ratio_sum_reg;
  logic [40:2] ratio_carry_reg;
  logic        ratio_borrow_reg;
  logic [40:0] ratio_product;
  logic [4:0]  ratio_exponent;
  logic [16:0] ratio;

  abf_array_booth_tree #(
    .A_WIDTH(TERM_W),
    .DIGITS(DIGITS),
    .WIDTH(41)
  ) ratio_tree (
    .a(reciprocal_tag[TERM_W-1:0]),
    .digit(reciprocal_digits),
    .sum(ratio_sum),
    .carry(ratio_carry)
  );

  assign ratio_borrow = ~41'($signed(reciprocal_tag[TERM_W-1:0])) & {41{reciprocal_borrow}};

  always_ff @(posedge clk) begin
    ratio_sum_reg <= ratio_sum ^ ratio_carry ^ ratio_borrow;
    ratio_carry_reg <= (ratio_sum[39:1] & ratio_carry[39:1]) | (ratio_sum[39:1] & ratio_borrow[39:1])
                       | (ratio_carry[39:1] & ratio_borrow[39:1]);
    ratio_borrow_reg <= reciprocal_borrow;
    ratio_exponent <= reciprocal_exponent;
  end

  abf_array_prefix_adder #(.WIDTH(41)) ratio_adder (
    .a(ratio_sum_reg),
    .b({ratio_carry_reg, 1'b0, ratio_borrow_reg}),
    .carry_in(1'b0),
    .sum(ratio_product)
  );

  assign ratio = 17'(ratio_product >> (ratio_exponent + 5'd1));

  // UNIT B: Pq AT T_i, L_(i+1) AT T_i + 11, G AFTER IT
  // Each product is registered before it is used. Pq is written one cycle after T_i, which
  // is still four cycles ahead of its first read.
  logic [16:0]        unit_b_operand [2];
  logic [CODE_W-1:0]  unit_b_code [2];
  logic [16:0]        unit_b_multiplier;
  logic [CODE_W-1:0]  unit_b_next_code;
  logic [17:0]        unit_b_result [2];          // product bits 32:15
  logic [4:0]         gain_shift_operand;
  logic [4:0]         rotation_shift_operand;

  always_comb begin
    if (row_valid)
      unit_b_multiplier = {1'b0, mantissa_file[row_index]};
    else if (valid_stage[GAIN_LOAD])
      unit_b_multiplier = {1'b0, mantissa_file[row_stage[GAIN_LOAD]]};
    else
      unit_b_multiplier = likelihood_file[row_stage[11]];
  end

  abf_array_booth_code #(.B_WIDTH(17)) unit_b_recode (
    .b(unit_b_multiplier),
    .digit(unit_b_next_code)
  );

  always_ff @(posedge clk) begin
    if (row_valid) begin
      unit_b_operand[0] <= 17'($signed(row_sample_real));
      unit_b_operand[1] <= 17'($signed(row_sample_imag));
      unit_b_code[0] <= unit_b_next_code;
      unit_b_code[1] <= unit_b_next_code;
      rotation_shift_operand <= exponent_file[row_index] + 5'd1;
    end else if (valid_stage[GAIN_LOAD]) begin
      unit_b_operand[0] <= q_real_file[row_stage[GAIN_LOAD]];
      unit_b_operand[1] <= q_imag_file[row_stage[GAIN_LOAD]];
      unit_b_code[0] <= unit_b_next_code;
      unit_b_code[1] <= unit_b_next_code;
      gain_shift_operand <= exponent_file[row_stage[GAIN_LOAD]] - 5'd1;
    end else if (P == 1 && valid_stage[11]) begin
      unit_b_operand[0] <= ratio;
      unit_b_code[0] <= unit_b_next_code;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : unit_b
    logic [UNIT_B_W-1:0] sum;
    logic [UNIT_B_W-1:0] carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [UNIT_B_W-1:0] product;                 // bits below 2^15 are dropped
    /* verilator lint_on UNUSEDSIGNAL */

    abf_array_booth_tree #(
      .A_WIDTH(17),
      .DIGITS(DIGITS),
      .WIDTH(UNIT_B_W)
    ) tree (
      .a(unit_b_operand[lane]),
      .digit(unit_b_code[lane]),
      .sum(sum),
      .carry(carry)
    );

    abf_array_prefix_adder #(.WIDTH(UNIT_B_W)) adder (
      .a(sum),
      .b(carry),
      .carry_in(1'b0),
      .sum(product)
    );

    always_ff @(posedge clk) begin
      unit_b_result[lane] <= product[32:15];
    end
  end

  // Row 1 starts three cycles after L_1 is formed, by which time unit B has moved on to G,
  // so the product is also held.
  if (P == 1) begin : likelihood_shared
    logic [16:0] likelihood_held;

    always_ff @(posedge clk) begin
      if (valid_stage[13])
        likelihood_held <= unit_b_result[0][16:0];
    end

    assign likelihood_product = valid_stage[13] ? unit_b_result[0][16:0] : likelihood_held;
  end else begin : likelihood_lane
    logic [16:0]         ratio_operand;
    logic [CODE_W-1:0]   likelihood_operand;
    logic [CODE_W-1:0]   likelihood_next_code;
    logic [UNIT_B_W-1:0] sum;
    logic [UNIT_B_W-1:0] carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [UNIT_B_W-1:0] product;                 // L_(i+1) is bits 31:15
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0]         likelihood_held [8];

    abf_array_booth_code #(.B_WIDTH(17)) recode (
      .b(likelihood_file[row_stage[11]]),
      .digit(likelihood_next_code)
    );

    always_ff @(posedge clk) begin
      if (valid_stage[11]) begin
        ratio_operand <= ratio;
        likelihood_operand <= likelihood_next_code;
      end
    end

    abf_array_booth_tree #(
      .A_WIDTH(17),
      .DIGITS(DIGITS),
      .WIDTH(UNIT_B_W)
    ) tree (
      .a(ratio_operand),
      .digit(likelihood_operand),
      .sum(sum),
      .carry(carry)
    );

    abf_array_prefix_adder #(.WIDTH(UNIT_B_W)) adder (
      .a(sum),
      .b(carry),
      .carry_in(1'b0),
      .sum(product)
    );

    // The lane serves a row every two cycles, but row i + 1 starts three cycles after
    // L_(i+1) is formed, so each product is held per row until that start.
    assign likelihood_held[0] = '0;

    for (genvar r = 1; r < 8; r++) begin : likelihood_entry
      abf_array_gated_register #(.WIDTH(17)) held_entry (
        .clk(clk),
        .scan_en(scan_en),
        .enable(valid_stage[12] && row_stage[12] == 3'(r - 1)),
        .d(product[31:15]),
        .q(likelihood_held[r])
      );
    end

    assign likelihood_product = likelihood_held[row_index];
  end

  // FILE WRITES
  // One gated register per row, written once per snapshot
  for (genvar r = 0; r < 8; r++) begin : row_file
    abf_array_gated_register #(.WIDTH(17)) likelihood_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(row_valid && row_index == 3'(r)),
      .d(likelihood_next),
      .q(likelihood_file[r])
    );

    abf_array_gated_register #(.WIDTH(34)) q_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(valid_stage[1] && row_stage[1] == 3'(r)),
      .d({q_next_real, q_next_imag}),
      .q({q_real_file[r], q_imag_file[r]})
    );

    abf_array_gated_register #(.WIDTH(39)) rotation_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(valid_stage[2] && row_stage[2] == 3'(r)),
      .d({unit_b_result[0][16:0], unit_b_result[1][16:0], rotation_shift_operand}),
      .q({rotation_real_file[r], rotation_imag_file[r], rotation_shift_file[r]})
    );

    abf_array_gated_register #(.WIDTH(21)) reciprocal_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(reciprocal_done && reciprocal_tag[26:24] == 3'(r)),
      .d({reciprocal_mantissa, reciprocal_exponent}),
      .q({mantissa_file[r], exponent_file[r]})
    );
  end

  for (genvar unit = 0; unit < P; unit++) begin : read_port
    assign q_real[unit] = q_real_file[q_row[unit]];
    assign q_imag[unit] = q_imag_file[q_row[unit]];
    assign rotation_real[unit] = rotation_real_file[rotation_row[unit]];
    assign rotation_imag[unit] = rotation_imag_file[rotation_row[unit]];
    assign rotation_shift[unit] = rotation_shift_file[rotation_row[unit]];
    assign gain_real[unit] = gain_head[gain_row[unit]][40:23];
    assign gain_imag[unit] = gain_head[gain_row[unit]][22:5];
    assign gain_shift[unit] = gain_head[gain_row[unit]][4:0];
  end

  // G FILE
  // One queue per row, written by the row operation and read by the row's weight update.
  // The push comes two cycles after G's operands, well ahead of the first weight update.
  for (genvar r = 0; r < 8; r++) begin : gain_queue
    localparam int DEPTH = gain_depth(r);
    localparam int POINTER_W = DEPTH > 4 ? 3 : DEPTH > 2 ? 2 : 1;
    logic [40:0]          entry [DEPTH];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic        push;
    logic        pop;

    assign push = valid_stage[GAIN_PUSH] && row_stage[GAIN_PUSH] == 3'(r);
    always_comb begin
      pop = 1'b0;
      for (int unit = 0; unit < P; unit++)
        pop = pop || (gain_pop[unit] && gain_row[unit] == 3'(r));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push)
          write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
        if (pop)
          read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : queue_entry
      abf_array_gated_register #(.WIDTH(41)) gain_entry (
        .clk(clk),
        .scan_en(scan_en),
        .enable(push && write_pointer == POINTER_W'(e)),
        .d({unit_b_result[0], unit_b_result[1], gain_shift_operand}),
        .q(entry[e])
      );
    end

    assign gain_head[r] = entry[read_pointer];
  end

endmodule
