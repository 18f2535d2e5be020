// Processing core: sequencer, rotation array, factor store, combiner and beam FIFO.
module abf_core
  import abf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [191:0] rb_data,
  input  logic [3:0]   rb_subband,
  input  logic [3:0]   rb_frame,
  input  logic         rb_block_first,
  input  logic         rb_block_last,
  input  logic         rb_subband_last,
  input  block_config_t cfg_word,
  input  logic         cfg_new,
  output logic         cfg_taken,
  output block_config_t cfg_active,
  output logic         trk_block_start,
  output logic         trk_rotate_request,
  output logic [3:0]   trk_rotate_frame,
  input  logic         trk_rotate_valid,
  input  logic [15:0]  trk_cos,
  input  logic [15:0]  trk_sin,
  output logic         trk_corr_valid,
  output logic [3:0]   trk_corr_subband,
  output logic [3:0]   trk_corr_frame,
  output logic [16:0]  trk_corr_real,
  output logic [16:0]  trk_corr_imag,
  output logic         trk_subband_end,
  output logic [3:0]   trk_subband_end_index,
  input  logic         trk_idle,
  output logic         beam_valid,
  input  logic         beam_ready,
  output logic [31:0]  beam_data,
  output logic [3:0]   beam_subband,
  output logic [3:0]   beam_frame,
  output logic         sat_event,
  output logic         block_event
);

  localparam int FIFO_DEPTH = P == 1 ? 6 : 10;     // every sample in flight and one more
  localparam int ARRAY_SLOTS = CORE_ARRAY_SLOTS;

  // CORE CLOCK
  // Everything that follows the schedule runs on core_clk, which stops while the sequencer
  // holds for a late Cos and Sin. The read-back, tracker and beam ports stay on clk.
  logic advance;
  logic core_clk;

  abf_clock_gate core_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(core_clk)
  );

  // SEQUENCER
  logic [1:0]  issue_input_shift;
  logic        issue;
  logic [CORE_SLOT_W-1:0] issue_slot;
  logic [P-1:0]      op_valid;
  logic [P-1:0]      op_weight;
  logic [P-1:0]      op_load;
  logic [P-1:0]      op_init;
  logic [P-1:0]      op_write_back;
  logic [P-1:0][5:0] op_index;
  logic [P-1:0][5:0] op_global;
  logic [P-1:0][2:0] op_row;
  logic [P-1:0][2:0] op_column;
  logic [P-1:0][CORE_SLOT_W-1:0] op_slot;
  logic [P-1:0][3:0] op_subband;
  logic        row_valid;
  logic [2:0]  row_index;
  logic        row_write_back;
  logic [3:0]  row_subband;
  logic        load_valid;
  logic [2:0]  load_row;
  logic        load_init;
  logic [3:0]  load_subband;
  logic        product_valid;
  logic [2:0]  product_index;
  logic [CORE_SLOT_W-1:0] product_slot;
  logic        product_load;
  logic        product_init;
  logic [3:0]  product_subband;
  logic [3:0]  product_frame;
  logic        product_subband_last;
  logic        product_block_last;
  logic [CORE_TAG_W-1:0] product_phase_tag;
  logic [CORE_TAG_W-1:0] phase_tag;
  logic [15:0] phase_cos;
  logic [15:0] phase_sin;
  logic [3:0]  fifo_count;
  logic        combiner_beam_valid;
  logic        commit_valid;
  logic        commit_first;
  logic [3:0]  commit_subband;
  logic        commit_init;

  abf_sequencer #(.FIFO_DEPTH(FIFO_DEPTH)) sequencer (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_subband(rb_subband),
    .rb_frame(rb_frame),
    .rb_block_first(rb_block_first),
    .rb_block_last(rb_block_last),
    .rb_subband_last(rb_subband_last),
    .cfg_word(cfg_word),
    .cfg_new(cfg_new),
    .cfg_taken(cfg_taken),
    .cfg_active(cfg_active),
    .issue_input_shift(issue_input_shift),
    .trk_block_start(trk_block_start),
    .trk_rotate_request(trk_rotate_request),
    .trk_rotate_frame(trk_rotate_frame),
    .trk_rotate_valid(trk_rotate_valid),
    .trk_cos(trk_cos),
    .trk_sin(trk_sin),
    .trk_idle(trk_idle),
    .phase_tag(phase_tag),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .fifo_count(fifo_count),
    .beam_push(combiner_beam_valid),
    .commit_valid(commit_valid),
    .commit_first(commit_first),
    .commit_subband(commit_subband),
    .commit_init(commit_init),
    .advance(advance),
    .issue(issue),
    .issue_slot(issue_slot),
    .op_valid(op_valid),
    .op_weight(op_weight),
    .op_load(op_load),
    .op_init(op_init),
    .op_write_back(op_write_back),
    .op_index(op_index),
    .op_global(op_global),
    .op_row(op_row),
    .op_column(op_column),
    .op_slot(op_slot),
    .op_subband(op_subband),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_write_back(row_write_back),
    .row_subband(row_subband),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_init(load_init),
    .load_subband(load_subband),
    .product_valid(product_valid),
    .product_index(product_index),
    .product_slot(product_slot),
    .product_load(product_load),
    .product_init(product_init),
    .product_subband(product_subband),
    .product_frame(product_frame),
    .product_subband_last(product_subband_last),
    .product_block_last(product_block_last),
    .product_phase_tag(product_phase_tag),
    .block_event(block_event)
  );

  // INPUT SCALING
  // X_m = sat_16(A_m << (2 + input_shift)), with the shift of the block that issues
  logic [X_W-1:0] input_real [ANTENNAS];
  logic [X_W-1:0] input_imag [ANTENNAS];

  function automatic logic [X_W-1:0] scale_input(input logic [SAMPLE_W-1:0] sample, input logic [1:0] shift);
    logic [X_W+1:0] value;
    value = (X_W+2)'($signed(sample)) << (2 + shift);
    if (value[X_W+1:X_W-1] == '0 || value[X_W+1:X_W-1] == '1)
      return value[X_W-1:0];
    return value[X_W+1] ? {1'b1, {(X_W-1){1'b0}}} : {1'b0, {(X_W-1){1'b1}}};
  endfunction

  always_comb begin
    for (int m = 0; m < ANTENNAS; m++) begin
      input_real[m] = scale_input(rb_data[24*m+12 +: SAMPLE_W], issue_input_shift);
      input_imag[m] = scale_input(rb_data[24*m +: SAMPLE_W], issue_input_shift);
    end
  end

  // INNOVATION ARRAY
  // One entry per antenna and snapshot in flight. Entry j is overwritten by X^(i+1)_j.
  logic [X_W-1:0]        array_real [ARRAY_SLOTS][ANTENNAS];
  logic [X_W-1:0]        array_imag [ARRAY_SLOTS][ANTENNAS];
  logic [P-1:0]          innovation_valid;
  logic [P-1:0][CORE_SLOT_W-1:0] innovation_slot;
  logic [P-1:0][2:0]     innovation_column;
  logic [P-1:0][X_W-1:0] innovation_real;
  logic [P-1:0][X_W-1:0] innovation_imag;

  for (genvar s = 0; s < ARRAY_SLOTS; s++) begin : array_slot
    for (genvar m = 0; m < ANTENNAS; m++) begin : antenna
      logic           entry_clk;
      logic           issue_write;
      logic           innovation_write;
      logic [X_W-1:0] innovation_real_in;
      logic [X_W-1:0] innovation_imag_in;
      logic [X_W-1:0] entry_real;
      logic [X_W-1:0] entry_imag;

      assign issue_write = issue && issue_slot == CORE_SLOT_W'(s);

      // At most one unit writes an entry in a cycle
      always_comb begin
        innovation_write = 1'b0;
        innovation_real_in = innovation_real[0];
        innovation_imag_in = innovation_imag[0];
        for (int unit = 0; unit < P; unit++)
          if (innovation_valid[unit] && innovation_slot[unit] == CORE_SLOT_W'(s) && innovation_column[unit] == 3'(m)) begin
            innovation_write = 1'b1;
            innovation_real_in = innovation_real[unit];
            innovation_imag_in = innovation_imag[unit];
          end
      end

      abf_clock_gate gate (
        .clk(core_clk),
        .enable(issue_write || innovation_write),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_real <= issue_write ? input_real[m] : innovation_real_in;
        entry_imag <= issue_write ? input_imag[m] : innovation_imag_in;
      end

      assign array_real[s][m] = entry_real;
      assign array_imag[s][m] = entry_imag;
    end
  end

  // BOUNDARY UNIT
  logic [X_W-1:0]     row_sample_real;
  logic [X_W-1:0]     row_sample_imag;
  logic [TERM_W-1:0]  load_diagonal;
  logic [P-1:0][16:0] q_real;
  logic [P-1:0][16:0] q_imag;
  logic [P-1:0][2:0]  rotation_row;
  logic [P-1:0][16:0] rotation_real;
  logic [P-1:0][16:0] rotation_imag;
  logic [P-1:0][4:0]  rotation_shift;
  logic [P-1:0][17:0] gain_real;
  logic [P-1:0][17:0] gain_imag;
  logic [P-1:0][4:0]  gain_shift;
  logic [TERM_W-1:0]  last_diagonal;
  logic               boundary_saturation;

  // Row 0 starts from the scaled input, row i from X^(i)_i as it leaves an internal unit
  always_comb begin
    row_sample_real = input_real[0];
    row_sample_imag = input_imag[0];
    for (int unit = 0; unit < P; unit++)
      if (row_index != 3'd0 && innovation_valid[unit] && innovation_column[unit] == row_index) begin
        row_sample_real = innovation_real[unit];
        row_sample_imag = innovation_imag[unit];
      end
  end

  abf_boundary_unit boundary (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .forget_shift(cfg_active.forget_shift),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_sample_real(row_sample_real),
    .row_sample_imag(row_sample_imag),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_value(load_diagonal),
    .q_row(op_row),
    .q_real(q_real),
    .q_imag(q_imag),
    .rotation_row(rotation_row),
    .rotation_real(rotation_real),
    .rotation_imag(rotation_imag),
    .rotation_shift(rotation_shift),
    .gain_row(op_row),
    .gain_pop(op_valid & op_weight),
    .gain_real(gain_real),
    .gain_imag(gain_imag),
    .gain_shift(gain_shift),
    .last_diagonal(last_diagonal),
    .saturation(boundary_saturation)
  );

  // INTERNAL UNITS
  // Increment operands: Q_i and X^(i)_j for U_ij, G_i and the partial error for W_i.
  logic [P-1:0][Y_W-1:0]    error_real;
  logic [P-1:0][Y_W-1:0]    error_imag;
  logic [P-1:0][TERM_W-1:0] load_real;
  logic [P-1:0][TERM_W-1:0] load_imag;
  logic [P-1:0][TERM_W-1:0] last_real;
  logic [P-1:0][TERM_W-1:0] last_imag;
  logic [P-1:0][2:0]        lane_weight_index;
  logic [P-1:0][2:0]        unit_weight_index;
  logic [P-1:0][TERM_W-1:0] unit_weight_real;
  logic [P-1:0][TERM_W-1:0] unit_weight_imag;
  logic [P-1:0][TERM_W-1:0] lane_weight_real;
  logic [P-1:0][TERM_W-1:0] lane_weight_imag;
  logic [P-1:0]             internal_saturation;

  logic [P-1:0][17:0]       gain_operand_real;
  logic [P-1:0][17:0]       gain_operand_imag;
  logic [P-1:0][X_W-1:0]    sample_operand_real;
  logic [P-1:0][X_W-1:0]    sample_operand_imag;
  logic [P-1:0][4:0]        shift_operand;

  for (genvar unit = 0; unit < P; unit++) begin : unit_operand
    always_comb begin
      if (op_weight[unit]) begin
        gain_operand_real[unit] = gain_real[unit];
        gain_operand_imag[unit] = gain_imag[unit];
        sample_operand_real[unit] = error_real[unit];
        sample_operand_imag[unit] = error_imag[unit];
        shift_operand[unit] = gain_shift[unit];
      end else begin
        gain_operand_real[unit] = 18'($signed(q_real[unit]));
        gain_operand_imag[unit] = 18'($signed(q_imag[unit]));
        sample_operand_real[unit] = array_real[op_slot[unit]][op_column[unit]];
        sample_operand_imag[unit] = array_imag[op_slot[unit]][op_column[unit]];
        shift_operand[unit] = 5'd14;
      end
    end
  end

  abf_internal_unit #(.UNIT(0)) internal_0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .forget_shift(cfg_active.forget_shift),
    .op_valid(op_valid[0]),
    .op_weight(op_weight[0]),
    .op_load(op_load[0]),
    .op_index(op_index[0]),
    .op_row(op_row[0]),
    .op_column(op_column[0]),
    .op_slot(op_slot[0]),
    .gain_real(gain_operand_real[0]),
    .gain_imag(gain_operand_imag[0]),
    .sample_real(sample_operand_real[0]),
    .sample_imag(sample_operand_imag[0]),
    .increment_shift(shift_operand[0]),
    .rotation_row(rotation_row[0]),
    .rotation_real(rotation_real[0]),
    .rotation_imag(rotation_imag[0]),
    .rotation_shift(rotation_shift[0]),
    .load_real(load_real[0]),
    .load_imag(load_imag[0]),
    .last_real(last_real[0]),
    .last_imag(last_imag[0]),
    .innovation_valid(innovation_valid[0]),
    .innovation_slot(innovation_slot[0]),
    .innovation_column(innovation_column[0]),
    .innovation_real(innovation_real[0]),
    .innovation_imag(innovation_imag[0]),
    .weight_index(unit_weight_index[0]),
    .weight_real(unit_weight_real[0]),
    .weight_imag(unit_weight_imag[0]),
    .saturation(internal_saturation[0])
  );

  // A second unit for P = 2
  if (P > 1) begin : second_unit
    abf_internal_unit #(.UNIT(1)) internal_1 (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .forget_shift(cfg_active.forget_shift),
      .op_valid(op_valid[1]),
      .op_weight(op_weight[1]),
      .op_load(op_load[1]),
      .op_index(op_index[1]),
      .op_row(op_row[1]),
      .op_column(op_column[1]),
      .op_slot(op_slot[1]),
      .gain_real(gain_operand_real[1]),
      .gain_imag(gain_operand_imag[1]),
      .sample_real(sample_operand_real[1]),
      .sample_imag(sample_operand_imag[1]),
      .increment_shift(shift_operand[1]),
      .rotation_row(rotation_row[1]),
      .rotation_real(rotation_real[1]),
      .rotation_imag(rotation_imag[1]),
      .rotation_shift(rotation_shift[1]),
      .load_real(load_real[1]),
      .load_imag(load_imag[1]),
      .last_real(last_real[1]),
      .last_imag(last_imag[1]),
      .innovation_valid(innovation_valid[1]),
      .innovation_slot(innovation_slot[1]),
      .innovation_column(innovation_column[1]),
      .innovation_real(innovation_real[1]),
      .innovation_imag(innovation_imag[1]),
      .weight_index(unit_weight_index[1]),
      .weight_real(unit_weight_real[1]),
      .weight_imag(unit_weight_imag[1]),
      .saturation(internal_saturation[1])
    );
  end

  // WEIGHT PORTS
  // The unit that holds W_i. With P = 2 the two rows of a product pair sit in different units.
  function automatic int weight_unit(input logic [2:0] row);
    if (P == 1)
      return 0;
    case (row)
      3'd1, 3'd3, 3'd4, 3'd6: return 0;
      default: return 1;
    endcase
  endfunction

  logic [P-1:0][2:0] lane_weight_row;

  always_comb begin
    unit_weight_index = lane_weight_index;
    for (int lane = 0; lane < P; lane++)
      unit_weight_index[weight_unit(lane_weight_index[lane])] = lane_weight_index[lane];
  end

  always_ff @(posedge core_clk) begin
    lane_weight_row <= lane_weight_index;
  end

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      lane_weight_real[lane] = unit_weight_real[weight_unit(lane_weight_row[lane])];
      lane_weight_imag[lane] = unit_weight_imag[weight_unit(lane_weight_row[lane])];
    end
  end

  // FACTOR STORE
  logic [P-1:0][TERM_W-1:0] load_weight_real;
  logic [P-1:0][TERM_W-1:0] load_weight_imag;

  abf_factor_store factor_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .commit_valid(commit_valid),
    .commit_first(commit_first),
    .commit_subband(commit_subband),
    .commit_init(commit_init),
    .term_valid(op_valid),
    .term_index(op_global),
    .term_load(op_load),
    .term_init(op_init),
    .term_write_back(op_write_back),
    .term_subband(op_subband),
    .last_real(last_real),
    .last_imag(last_imag),
    .load_real(load_real),
    .load_imag(load_imag),
    .weight_valid(product_valid && product_load),
    .weight_group(product_index),
    .weight_init(product_init),
    .weight_subband(product_subband),
    .load_weight_real(load_weight_real),
    .load_weight_imag(load_weight_imag),
    .diagonal_load_valid(load_valid),
    .diagonal_load_row(load_row),
    .diagonal_load_init(load_init),
    .diagonal_load_subband(load_subband),
    .load_diagonal(load_diagonal),
    .diagonal_write_valid(row_valid && row_write_back),
    .diagonal_write_row(row_index),
    .diagonal_write_subband(row_subband),
    .last_diagonal(last_diagonal)
  );

  // COMBINER
  logic [CORE_SLOT_W-1:0] sample_slot;
  logic [P-1:0][2:0]     sample_index;
  logic [P-1:0][X_W-1:0] combiner_sample_real;
  logic [P-1:0][X_W-1:0] combiner_sample_imag;
  logic [31:0]           combiner_beam_data;
  logic [3:0]            combiner_beam_subband;
  logic [3:0]            combiner_beam_frame;
  logic                  corr_valid;
  logic                  corr_subband_last;
  logic                  corr_block_last;
  logic [3:0]            corr_subband;
  logic [3:0]            corr_frame;
  logic [16:0]           corr_real;
  logic [16:0]           corr_imag;
  logic [2:0]            error_index [P];
  logic [Y_W-1:0]        combiner_error_real [P];
  logic [Y_W-1:0]        combiner_error_imag [P];

  for (genvar lane = 0; lane < P; lane++) begin : lane_port
    assign combiner_sample_real[lane] = array_real[sample_slot][sample_index[lane]];
    assign combiner_sample_imag[lane] = array_imag[sample_slot][sample_index[lane]];
    assign error_index[lane] = op_row[lane];
    assign error_real[lane] = combiner_error_real[lane];
    assign error_imag[lane] = combiner_error_imag[lane];
  end

  abf_combiner combiner (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pilot_mask(cfg_active.pilot_mask),
    .token_valid(product_valid),
    .token_index(product_index),
    .token_slot(product_slot),
    .token_load(product_load),
    .token_subband(product_subband),
    .token_frame(product_frame),
    .token_subband_last(product_subband_last),
    .token_block_last(product_block_last),
    .token_phase_tag(product_phase_tag),
    .weight_index(lane_weight_index),
    .weight_real(lane_weight_real),
    .weight_imag(lane_weight_imag),
    .load_weight_real(load_weight_real),
    .load_weight_imag(load_weight_imag),
    .sample_slot(sample_slot),
    .sample_index(sample_index),
    .sample_real(combiner_sample_real),
    .sample_imag(combiner_sample_imag),
    .phase_tag(phase_tag),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .error_index(error_index),
    .error_real(combiner_error_real),
    .error_imag(combiner_error_imag),
    .beam_valid(combiner_beam_valid),
    .beam_data(combiner_beam_data),
    .beam_subband(combiner_beam_subband),
    .beam_frame(combiner_beam_frame),
    .corr_valid(corr_valid),
    .corr_subband_last(corr_subband_last),
    .corr_block_last(corr_block_last),
    .corr_subband(corr_subband),
    .corr_frame(corr_frame),
    .corr_real(corr_real),
    .corr_imag(corr_imag)
  );

  // BEAM FIFO
  // Core-clock pulses are taken in the one cycle of theirs that ends in a core edge.
  abf_beam_fifo #(.DEPTH(FIFO_DEPTH)) beam_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(combiner_beam_valid && advance),
    .push_data({combiner_beam_subband, combiner_beam_frame, combiner_beam_data}),
    .count(fifo_count),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_subband(beam_subband),
    .beam_frame(beam_frame)
  );

  // ROW START INVARIANTS
  // Row i > 0 starts in the cycle that its innovation leaves an internal unit, and a
  // block's last snapshot is always its sub-band's last. An innovation leaves its unit
  // four core cycles after the unit names its row on rotation_row.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  function automatic logic row_sample_found(input logic [P-1:0] valid, input logic [P-1:0][2:0] column,
                                            input logic [P-1:0][2:0] row, input logic [2:0] index);
    row_sample_found = 1'b0;
    for (int unit = 0; unit < P; unit++)
      row_sample_found = row_sample_found || (valid[unit] && column[unit] == index && row[unit] == index - 3'd1);
  endfunction

  assert property (@(posedge core_clk) disable iff (!running)
    !(row_valid && row_index != 3'd0)
    || row_sample_found(innovation_valid, innovation_column, $past(rotation_row, 4), row_index));
  assert property (@(posedge clk) disable iff (!running) !(rb_valid && rb_block_last && !rb_subband_last));

  // TRACKER AND STATUS PULSES
  // A block that ends below sub-band 15 gets a second end pulse with index 15 in the
  // cycle after its last sub-band's, which tells the tracker that the block's stream is over.
  logic corr_last;
  logic corr_block_end;
  logic end_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_corr_valid <= 1'b0;
      trk_subband_end <= 1'b0;
      sat_event <= 1'b0;
      corr_last <= 1'b0;
      corr_block_end <= 1'b0;
      end_marker <= 1'b0;
    end else begin
      trk_corr_valid <= corr_valid && advance;
      corr_last <= corr_valid && advance && corr_subband_last;
      corr_block_end <= corr_valid && advance && corr_block_last && corr_subband != 4'd15;
      end_marker <= corr_block_end;
      trk_subband_end <= corr_last || end_marker;
      sat_event <= (|internal_saturation || boundary_saturation) && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_valid && advance) begin
      trk_corr_subband <= corr_subband;
      trk_corr_frame <= corr_frame;
      trk_corr_real <= corr_real;
      trk_corr_imag <= corr_imag;
      trk_subband_end_index <= corr_subband;
    end else if (end_marker) begin
      trk_subband_end_index <= 4'd15;
    end
  end

endmodule
