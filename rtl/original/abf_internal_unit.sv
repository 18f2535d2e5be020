// Internal unit of the rotation array, plain form: off-diagonal terms and weights with their one-cycle update loop.
module abf_internal_unit
  import abf_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,              // no clock gates in this form
  /* verilator lint_on UNUSEDSIGNAL */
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
  localparam int SUM_W = TERM_W + 2;

  // TOKEN PIPELINE
  // Stage s holds the token s cycles after op_valid, and stage 4 is the term update.
  logic [4:1]     valid_stage;
  logic           weight_stage [1:4];
  logic           load_stage [1:3];
  logic [5:0]     index_stage [1:3];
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

  // UPDATE CONTROL
  logic       update_valid;
  logic       update_load;
  logic       forget_enable;
  logic [5:0] update_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_load <= 1'b0;
      forget_enable <= 1'b0;
      update_term <= '0;
    end else begin
      update_valid <= valid_stage[3];
      update_load <= load_stage[3];
      forget_enable <= valid_stage[3] && !weight_stage[3];
      update_term <= index_stage[3];
    end
  end

  // TERM STORAGE
  logic [TERM_W-1:0] term_real [TERMS];
  logic [TERM_W-1:0] term_imag [TERMS];
  logic [TERM_W-1:0] next_real;
  logic [TERM_W-1:0] next_imag;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS; t++) begin
      if (update_valid && update_term == 6'(t)) begin
        term_real[t] <= next_real;
        term_imag[t] <= next_imag;
      end
    end
  end

  // UPDATE LOOP
  // T' = sat_24(T - (T >> k) + E), the forgetting term switched off for the weights.
  logic [TERM_W-1:0] read_real;
  logic [TERM_W-1:0] read_imag;
  logic [3:0]        shift;
  logic [SUM_W-1:0]  sum_real;
  logic [SUM_W-1:0]  sum_imag;
  logic              overflow_real;
  logic              overflow_imag;

  assign read_real = update_load ? load_real : term_real[update_term];
  assign read_imag = update_load ? load_imag : term_imag[update_term];
  assign shift = forget_k(forget_shift);

  always_comb begin
    logic [SUM_W-1:0] forget_real;
    logic [SUM_W-1:0] forget_imag;
    forget_real = forget_enable ? SUM_W'($signed(read_real) >>> shift) : '0;
    forget_imag = forget_enable ? SUM_W'($signed(read_imag) >>> shift) : '0;
    sum_real = SUM_W'($signed(read_real)) - forget_real + SUM_W'($signed(increment_real));
    sum_imag = SUM_W'($signed(read_imag)) - forget_imag + SUM_W'($signed(increment_imag));
  end

  assign overflow_real = $signed(sum_real) > $signed(SUM_W'(24'h7FFFFF)) || $signed(sum_real) < -$signed(SUM_W'(24'h7FFFFF)) - 1;
  assign overflow_imag = $signed(sum_imag) > $signed(SUM_W'(24'h7FFFFF)) || $signed(sum_imag) < -$signed(SUM_W'(24'h7FFFFF)) - 1;
  assign next_real = overflow_real ? (sum_real[SUM_W-1] ? 24'h800000 : 24'h7FFFFF) : sum_real[TERM_W-1:0];
  assign next_imag = overflow_imag ? (sum_imag[SUM_W-1] ? 24'h800000 : 24'h7FFFFF) : sum_imag[TERM_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      saturation <= 1'b0;
    else
      saturation <= update_valid && (overflow_real || overflow_imag);
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_real <= next_real;
      last_imag <= next_imag;
    end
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
    weight_real <= term_real[weight_term(UNIT, weight_index)];
    weight_imag <= term_imag[weight_term(UNIT, weight_index)];
  end

endmodule
