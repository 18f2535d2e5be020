// Internal unit of the rotation array: off-diagonal terms and weights with their one-cycle update loop.
module abf_internal_unit
  import abf_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        forget_shift,
  // op token, four cycles ahead of the term update
  input  logic              op_valid,
  input  logic              op_weight,            // weight update: no forgetting term, no innovation
  input  logic              op_load,              // first update of a sub-band reads load_term
  input  logic [5:0]        op_index,
  input  logic [2:0]        op_row,
  input  logic [2:0]        op_column,
  input  logic [CORE_SLOT_W-1:0] op_slot,
  input  logic [17:0]       gain_real,            // Q_i or G_i of the token
  input  logic [17:0]       gain_imag,
  input  logic [X_W-1:0]    sample_real,          // X^(i)_j or the partial error of the token
  input  logic [X_W-1:0]    sample_imag,
  input  logic [4:0]        increment_shift,
  // rotation parameter of the row updated in this cycle
  output logic [2:0]        rotation_row,
  input  logic [16:0]       rotation_real,
  input  logic [16:0]       rotation_imag,
  input  logic [4:0]        rotation_shift,
  input  logic [TERM_W-1:0] load_real,
  input  logic [TERM_W-1:0] load_imag,
  output logic [TERM_W-1:0] last_real,            // value written by the latest update
  output logic [TERM_W-1:0] last_imag,
  output logic              innovation_valid,
  output logic [CORE_SLOT_W-1:0] innovation_slot,
  output logic [2:0]        innovation_column,
  output logic [X_W-1:0]    innovation_real,
  output logic [X_W-1:0]    innovation_imag,
  input  logic [2:0]        weight_index,
  output logic [TERM_W-1:0] weight_real,          // one cycle after weight_index
  output logic [TERM_W-1:0] weight_imag,
  output logic              saturation
);

  localparam int TERMS = TERMS_PER_UNIT;
  localparam int LANES = 2 * TERM_W;
  localparam int LANE_GROUP = 8;
  localparam int REPLICAS = LANES / LANE_GROUP;
  localparam int SUM_W = TERM_W + 2;
  localparam int TERM_GROUP = 6;                  // term registers fed by one copy of the saturation
  localparam int GROUPS = (TERMS + TERM_GROUP - 1) / TERM_GROUP;

  // TOKEN PIPELINE
  // Stage s holds the token s cycles after op_valid, and stage 4 is the term update.
  logic [4:1]     valid_stage;
  logic           weight_stage [1:4];
  logic           load_stage [1:3];
  logic [5:0]     index_stage [1:4];
  logic [2:0]     row_stage [1:4];
  logic [2:0]     column_stage [1:4];
  logic [CORE_SLOT_W-1:0] slot_stage [1:4];
  logic [X_W-1:0] sample_real_stage [1:4];
  logic [X_W-1:0] sample_imag_stage [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[3:1], op_valid};
  end

  always_ff @(posedge clk) begin
    weight_stage[1] <= op_weight;
    load_stage[1] <= op_load;
    index_stage[1] <= op_index;
    row_stage[1] <= op_row;
    column_stage[1] <= op_column;
    slot_stage[1] <= op_slot;
    sample_real_stage[1] <= sample_real;
    sample_imag_stage[1] <= sample_imag;
    for (int s = 2; s <= 4; s++) begin
      weight_stage[s] <= weight_stage[s-1];
      row_stage[s] <= row_stage[s-1];
      column_stage[s] <= column_stage[s-1];
      slot_stage[s] <= slot_stage[s-1];
      sample_real_stage[s] <= sample_real_stage[s-1];
      sample_imag_stage[s] <= sample_imag_stage[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      load_stage[s] <= load_stage[s-1];
      index_stage[s] <= index_stage[s-1];
    end
    index_stage[4] <= index_stage[3];
  end

  // INCREMENT
  logic [TERM_W-1:0] increment_real;
  logic [TERM_W-1:0] increment_imag;

  abf_array_increment increment (
    .clk(clk),
    .rst_n(rst_n),
    .gain_real(gain_real),
    .gain_imag(gain_imag),
    .sample_real(sample_real),
    .sample_imag(sample_imag),
    .shift(increment_shift),
    .increment_real(increment_real),
    .increment_imag(increment_imag)
  );

  // SELECT DECODE
  // The stored term is read a cycle ahead of its update, with the select decoded a cycle
  // before that. Each copy of the read select feeds one group of eight bit lanes, so that
  // no select flop drives more than eight mux inputs.
  logic [TERMS-1:0] read_decode;
  logic [TERMS-1:0] read_select [REPLICAS];
  logic [TERMS-1:0] write_enable;
  logic             update_valid;

  always_comb begin
    for (int t = 0; t < TERMS; t++)
      read_decode[t] = valid_stage[2] && !load_stage[2] && index_stage[2] == 6'(t);
  end

  for (genvar r = 0; r < REPLICAS; r++) begin : select_copy
    abf_array_register #(.WIDTH(TERMS)) select_register (
      .clk(clk),
      .rst_n(rst_n),
      .d(read_decode),
      .q(read_select[r])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      update_valid <= 1'b0;
    end else begin
      for (int t = 0; t < TERMS; t++)
        write_enable[t] <= valid_stage[3] && index_stage[3] == 6'(t);
      update_valid <= valid_stage[3];
    end
  end

  // OPERAND CONTROL
  // Copied for each group of eight bit lanes, like the read select. A term written by the
  // update just ahead is taken from that update's result, since the early read saw the old value.
  localparam int CONTROL_LOAD = 4;
  localparam int CONTROL_FORWARD = 3;
  localparam int CONTROL_FORGET = 2;

  logic [4:0] control_next;
  logic [4:0] operand_control [REPLICAS];

  assign control_next[CONTROL_LOAD] = valid_stage[3] && load_stage[3];
  assign control_next[CONTROL_FORWARD] = valid_stage[3] && !load_stage[3] && update_valid
                                         && index_stage[3] == index_stage[4];
  assign control_next[CONTROL_FORGET] = valid_stage[3] && !weight_stage[3];
  assign control_next[1:0] = forget_shift;

  for (genvar r = 0; r < REPLICAS; r++) begin : control_copy
    abf_array_register #(.WIDTH(5)) control_register (
      .clk(clk),
      .rst_n(rst_n),
      .d(control_next),
      .q(operand_control[r])
    );
  end

  // TERM STORAGE
  logic [TERM_W-1:0] stored_real [TERMS];
  logic [TERM_W-1:0] stored_imag [TERMS];
  logic [TERM_W-1:0] next_real [GROUPS];
  logic [TERM_W-1:0] next_imag [GROUPS];

  for (genvar t = 0; t < TERMS; t++) begin : storage
    logic              term_clk;
    logic [TERM_W-1:0] term_real;
    logic [TERM_W-1:0] term_imag;

    abf_clock_gate gate (
      .clk(clk),
      .enable(write_enable[t]),
      .scan_en(scan_en),
      .gated_clk(term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_real <= next_real[t / TERM_GROUP];
      term_imag <= next_imag[t / TERM_GROUP];
    end

    assign stored_real[t] = term_real;
    assign stored_imag[t] = term_imag;
  end

  // EARLY READ
  logic [TERM_W-1:0] early_real;
  logic [TERM_W-1:0] early_imag;
  logic [TERM_W-1:0] held_real;
  logic [TERM_W-1:0] held_imag;

  always_comb begin
    for (int b = 0; b < TERM_W; b++) begin
      early_real[b] = 1'b0;
      early_imag[b] = 1'b0;
      for (int t = 0; t < TERMS; t++) begin
        early_real[b] = early_real[b] | (read_select[b / LANE_GROUP][t] & stored_real[t][b]);
        early_imag[b] = early_imag[b] | (read_select[(b + TERM_W) / LANE_GROUP][t] & stored_imag[t][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    held_real <= early_real;
    held_imag <= early_imag;
  end

  // OPERAND
  logic [LANES-1:0] load_lanes;
  logic [LANES-1:0] last_lanes;
  logic [LANES-1:0] held_lanes;
  logic [LANES-1:0] operand;
  logic [TERM_W-1:0] read_real;
  logic [TERM_W-1:0] read_imag;

  assign load_lanes = {load_imag, load_real};
  assign last_lanes = {last_imag, last_real};
  assign held_lanes = {held_imag, held_real};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_control[lane / LANE_GROUP][CONTROL_LOAD])
        operand[lane] = load_lanes[lane];
      else if (operand_control[lane / LANE_GROUP][CONTROL_FORWARD])
        operand[lane] = last_lanes[lane];
      else
        operand[lane] = held_lanes[lane];
    end
  end

  assign read_real = operand[TERM_W-1:0];
  assign read_imag = operand[LANES-1:TERM_W];

  // UPDATE LOOP
  // T' = sat_24(T + ~F(T) + c + E), with the forgetting shift picked by one mux level,
  // a 3:2 compressor ahead of one prefix adder and the overflow formed beside the sum.
  // Each bit lane takes its shift and enable from its own copy of the control
  function automatic logic [TERM_W-1:0] forgetting(input logic [TERM_W-1:0] term, input int first_lane);
    logic [TERM_W-1:0] forgotten;
    logic [4:0] control;
    int source;
    for (int b = 0; b < TERM_W; b++) begin
      control = operand_control[(first_lane + b) / LANE_GROUP];
      case (control[1:0])
        2'd0: source = b + 4;
        2'd1: source = b + 5;
        2'd2: source = b + 6;
        default: source = b + 8;
      endcase
      forgotten[b] = ~(term[source > TERM_W - 1 ? TERM_W - 1 : source] & control[CONTROL_FORGET]);
    end
    return forgotten;
  endfunction

  logic              carry_in_real;
  logic              carry_in_imag;
  logic [SUM_W-1:0]  compress_sum_real;
  logic [SUM_W-1:0]  compress_carry_real;
  logic [SUM_W-1:0]  compress_sum_imag;
  logic [SUM_W-1:0]  compress_carry_imag;
  logic [SUM_W-1:0]  sum_real;
  logic [SUM_W-1:0]  sum_imag;
  logic              overflow_real;
  logic              overflow_imag;

  assign carry_in_real = 1'b1;
  assign carry_in_imag = 1'b1;

  always_comb begin
    logic [SUM_W-1:0] term_ext;
    logic [SUM_W-1:0] forget_ext;
    logic [SUM_W-1:0] increment_ext;
    term_ext = SUM_W'($signed(read_real));
    forget_ext = SUM_W'($signed(forgetting(read_real, 0)));
    increment_ext = SUM_W'($signed(increment_real));
    compress_sum_real = term_ext ^ forget_ext ^ increment_ext;
    compress_carry_real = {(term_ext[SUM_W-2:0] & forget_ext[SUM_W-2:0])
                           | (term_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0])
                           | (forget_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0]), 1'b0};
    term_ext = SUM_W'($signed(read_imag));
    forget_ext = SUM_W'($signed(forgetting(read_imag, TERM_W)));
    increment_ext = SUM_W'($signed(increment_imag));
    compress_sum_imag = term_ext ^ forget_ext ^ increment_ext;
    compress_carry_imag = {(term_ext[SUM_W-2:0] & forget_ext[SUM_W-2:0])
                           | (term_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0])
                           | (forget_ext[SUM_W-2:0] & increment_ext[SUM_W-2:0]), 1'b0};
  end

  abf_array_prefix_adder #(.WIDTH(SUM_W)) real_adder (
    .a(compress_sum_real),
    .b(compress_carry_real),
    .carry_in(carry_in_real),
    .sum(sum_real)
  );

  abf_array_prefix_adder #(.WIDTH(SUM_W)) imag_adder (
    .a(compress_sum_imag),
    .b(compress_carry_imag),
    .carry_in(carry_in_imag),
    .sum(sum_imag)
  );

  // SATURATION
  assign overflow_real = !(sum_real[SUM_W-1:TERM_W-1] == '0 || sum_real[SUM_W-1:TERM_W-1] == '1);
  assign overflow_imag = !(sum_imag[SUM_W-1:TERM_W-1] == '0 || sum_imag[SUM_W-1:TERM_W-1] == '1);

  // Each group of term registers has its own copy of the saturation mux, for the fanout
  for (genvar g = 0; g < GROUPS; g++) begin : saturate_copy
    abf_array_saturate real_copy (
      .sum(sum_real),
      .term(next_real[g])
    );

    abf_array_saturate imag_copy (
      .sum(sum_imag),
      .term(next_imag[g])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      saturation <= 1'b0;
    else
      saturation <= update_valid && (overflow_real || overflow_imag);
  end

  logic last_clk;

  abf_clock_gate last_gate (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_real <= next_real[0];
    last_imag <= next_imag[0];
  end

  // INNOVATION
  logic [CORE_SLOT_W+2:0] innovation_tag;

  assign rotation_row = row_stage[4];

  abf_array_rotation rotation (
    .clk(clk),
    .rst_n(rst_n),
    .start(valid_stage[4] && !weight_stage[4]),
    .term_real(read_real),
    .term_imag(read_imag),
    .rotation_real(rotation_real),
    .rotation_imag(rotation_imag),
    .rotation_shift(rotation_shift),
    .sample_real(sample_real_stage[4]),
    .sample_imag(sample_imag_stage[4]),
    .tag({slot_stage[4], column_stage[4]}),
    .done(innovation_valid),
    .done_tag(innovation_tag),
    .result_real(innovation_real),
    .result_imag(innovation_imag)
  );

  assign innovation_slot = innovation_tag[CORE_SLOT_W+2:3];
  assign innovation_column = innovation_tag[2:0];

  // WEIGHT PORT
  // Index of W_i in this unit. With P = 2 the weights of a pair of rows sit in different units.
  function automatic int weight_term(input int unit, input logic [2:0] index);
    if (P == 1)
      return 28 + int'(index);
    if (unit == 0)
      case (index)
        3'd1: return 14;
        3'd3: return 15;
        3'd4: return 16;
        default: return 17;
      endcase
    case (index)
      3'd0: return 14;
      3'd2: return 15;
      3'd5: return 16;
      default: return 17;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    weight_real <= stored_real[weight_term(UNIT, weight_index)];
    weight_imag <= stored_imag[weight_term(UNIT, weight_index)];
  end

endmodule
