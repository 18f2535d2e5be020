// Boundary unit of the rotation array: diagonal terms with their one-cycle update loop, and the row recursion.
module abf_boundary_unit
  import abf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        forget_shift,
  input  logic              row_valid,
  input  logic [2:0]        row_index,
  input  logic [X_W-1:0]    row_sample_real,
  input  logic [X_W-1:0]    row_sample_imag,
  input  logic              load_valid,
  input  logic [2:0]        load_row,
  input  logic [TERM_W-1:0] load_value,
  input  logic [P-1:0][2:0]  q_row,
  output logic [P-1:0][16:0] q_real,
  output logic [P-1:0][16:0] q_imag,
  input  logic [P-1:0][2:0]  rotation_row,
  output logic [P-1:0][16:0] rotation_real,
  output logic [P-1:0][16:0] rotation_imag,
  output logic [P-1:0][4:0]  rotation_shift,
  input  logic [P-1:0][2:0]  gain_row,
  input  logic [P-1:0]       gain_pop,
  output logic [P-1:0][17:0] gain_real,
  output logic [P-1:0][17:0] gain_imag,
  output logic [P-1:0][4:0]  gain_shift,
  output logic [TERM_W-1:0] last_diagonal,        // value written by the latest operation
  output logic              saturation
);

  localparam int SUM_W = TERM_W + 2;
  localparam int ROWS = 8;

  // ROW RECURSION
  logic              early_valid;
  logic              early_load;
  logic [2:0]        early_row;
  logic              next_valid;
  logic              next_load;
  logic [2:0]        next_row;
  logic [TERM_W-1:0] increment;
  logic              operation_valid;
  logic [2:0]        operation_row;
  logic [SUM_W-1:0]  sum;
  logic [TERM_W-1:0] diagonal_scaled;

  abf_array_row #(.DIAGONAL_SUM(1'b1)) recursion (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_sample_real(row_sample_real),
    .row_sample_imag(row_sample_imag),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_value(load_value),
    .diagonal_early_valid(early_valid),
    .diagonal_early_load(early_load),
    .diagonal_early_row(early_row),
    .diagonal_next_valid(next_valid),
    .diagonal_next_load(next_load),
    .diagonal_next_row(next_row),
    .diagonal_increment(increment),
    .diagonal_valid(operation_valid),
    .diagonal_row(operation_row),
    .diagonal_new('0),
    .diagonal_sum(sum),
    .diagonal_scaled(diagonal_scaled),
    .q_row(q_row),
    .q_real(q_real),
    .q_imag(q_imag),
    .rotation_row(rotation_row),
    .rotation_real(rotation_real),
    .rotation_imag(rotation_imag),
    .rotation_shift(rotation_shift),
    .gain_row(gain_row),
    .gain_pop(gain_pop),
    .gain_real(gain_real),
    .gain_imag(gain_imag),
    .gain_shift(gain_shift)
  );

  // SELECT DECODE
  // The stored diagonal is read a cycle ahead of its update, with the select decoded a cycle
  // before that. A load reads no stored term and takes no forgetting term, so its sum is the
  // loaded value.
  logic [ROWS-1:0] read_select;
  logic            forward_select;
  logic [ROWS-1:0] write_enable;
  logic            forget_enable;
  logic            real_operation;
  logic [1:0]      shift_select [3];

  // A diagonal written by the operation just ahead is taken from that operation's sum at the
  // early read, since the stored term still holds the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      forward_select <= 1'b0;
      write_enable <= '0;
      forget_enable <= 1'b0;
      real_operation <= 1'b0;
      operation_valid <= 1'b0;
      operation_row <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        read_select[r] <= early_valid && !early_load && early_row == 3'(r);
        write_enable[r] <= next_valid && next_row == 3'(r);
      end
      forward_select <= early_valid && !early_load && next_valid && next_row == early_row;
      forget_enable <= next_valid && !next_load;
      real_operation <= next_valid && !next_load;
      operation_valid <= next_valid;
      operation_row <= next_row;
    end
  end

  // One copy of the forgetting-shift select for each adder, for the fanout
  for (genvar c = 0; c < 3; c++) begin : shift_copy
    abf_array_register #(.WIDTH(2)) select_register (
      .clk(clk),
      .rst_n(rst_n),
      .d(forget_shift),
      .q(shift_select[c])
    );
  end

  // TERM STORAGE
  // The terms hold the 26-bit sum, whose saturation is resolved by the next update.
  logic [SUM_W-1:0] stored [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : storage
    logic             term_clk;
    logic [SUM_W-1:0] term_diagonal;

    abf_clock_gate gate (
      .clk(clk),
      .enable(write_enable[r]),
      .scan_en(scan_en),
      .gated_clk(term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_diagonal <= sum;
    end

    assign stored[r] = term_diagonal;
  end

  // EARLY READ
  logic [SUM_W-1:0] early_value;
  logic [SUM_W-1:0] held_value;

  always_comb begin
    early_value = '0;
    for (int r = 0; r < ROWS; r++)
      early_value = early_value | (stored[r] & {SUM_W{read_select[r]}});
  end

  always_ff @(posedge clk) begin
    held_value <= forward_select ? sum : early_value;
  end

  // OPERAND
  // A held sum beyond 24 bits stands for its saturated value, a constant. The update is
  // formed for both the raw and the saturated term, and the held sum's overflow picks one
  // at the end, which keeps the saturation and its fanout out of the loop.
  logic [TERM_W-1:0] operand [2];
  logic              held_overflow;
  logic [TERM_W-1:0] read_value;

  assign operand[0] = held_value[TERM_W-1:0];
  assign operand[1] = {held_value[SUM_W-1], {(TERM_W-1){!held_value[SUM_W-1]}}};
  assign held_overflow = !(held_value[SUM_W-1:TERM_W-1] == '0 || held_value[SUM_W-1:TERM_W-1] == '1);
  assign read_value = held_overflow ? operand[1] : operand[0];

  // UPDATE LOOP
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

  logic             carry_in [2];
  logic [SUM_W-1:0] update [2];
  logic             overflow;

  for (genvar v = 0; v < 2; v++) begin : update_path
    logic [SUM_W-1:0] compress_sum;
    logic [SUM_W-1:0] compress_carry;

    assign carry_in[v] = 1'b1;

    always_comb begin
      logic [SUM_W-1:0] term_ext;
      logic [SUM_W-1:0] forget_ext;
      logic [SUM_W-1:0] increment_ext;
      term_ext = SUM_W'($signed(operand[v]));
      forget_ext = SUM_W'($signed(forgetting(operand[v], shift_select[v], forget_enable)));
      increment_ext = SUM_W'($signed(increment));
      compress_sum = term_ext ^ forget_ext ^ increment_ext;
      compress_carry = {(term_ext[SUM_W-2:0] & forget_ext[SUM_W-2:0])
                        | (term_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0])
                        | (forget_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0]), 1'b0};
    end

    abf_array_prefix_adder #(.WIDTH(SUM_W)) adder (
      .a(compress_sum),
      .b(compress_carry),
      .carry_in(carry_in[v]),
      .sum(update[v])
    );
  end

  assign sum = held_overflow ? update[1] : update[0];

  // The forgetting-only sum D - (D >> k) feeds C_i, away from the loop
  abf_array_prefix_adder #(.WIDTH(TERM_W)) scaled_adder (
    .a(read_value),
    .b(forgetting(read_value, shift_select[2], forget_enable)),
    .carry_in(held_overflow ? carry_in[1] : carry_in[0]),
    .sum(diagonal_scaled)
  );

  assign overflow = !(sum[SUM_W-1:TERM_W-1] == '0 || sum[SUM_W-1:TERM_W-1] == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      saturation <= 1'b0;
    else
      saturation <= real_operation && overflow;
  end

  // LAST VALUE
  // Held as the sum and saturated on the way out, where the write-back has most of a cycle
  logic             last_clk;
  logic [SUM_W-1:0] last_sum;

  abf_clock_gate last_gate (
    .clk(clk),
    .enable(operation_valid),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_sum <= sum;
  end

  abf_array_saturate last_saturate (
    .sum(last_sum),
    .term(last_diagonal)
  );

endmodule
