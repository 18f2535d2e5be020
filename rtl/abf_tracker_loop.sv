// Phase detector, loop filter and phase output of the carrier tracker.
module abf_tracker_loop
  import abf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             latch,               // block start: PH_b, FR_b and the first prediction
  input  logic             detect_start,        // the correlation is read in this cycle
  input  logic [ACC_W-1:0] correlation_real,    // valid the cycle after detect_start
  input  logic [ACC_W-1:0] correlation_imag,
  input  logic             pilots_present,
  input  logic [2:0]       kp_shift,
  input  logic [3:0]       ki_shift,
  input  logic [7:0]       corr_threshold,
  output logic             detect_idle,
  output logic             step_done,
  output logic [15:0]      block_phase,         // PH_b[15:0]
  output logic [15:0]      block_frequency_low, // FR_b[15:0]
  output logic             phase_valid,
  output logic [31:0]      phase_value,
  output logic             phase_lock
);

  typedef enum logic [3:0] {
    LOOP_IDLE,
    LOOP_PREDICT,
    LOOP_TRAJECTORY,
    LOOP_DIFFERENCE,
    LOOP_ADVANCE,
    LOOP_DETECT,
    LOOP_ERROR,
    LOOP_SCALE_PHASE,
    LOOP_PHASE,
    LOOP_SCALE_FREQUENCY,
    LOOP_FREQUENCY
  } loop_state_t;

  loop_state_t state;
  logic        high_half;              // second cycle of a 32-bit addition

  // PHASE DETECTOR
  // The detector does not depend on the loop state, so it runs one frame ahead of the
  // loop filter. Its result waits in the detector or in the result register.
  logic        launch;
  logic        detecting;              // started and not yet moved to the result register
  logic        holding;                // the detector has finished and keeps its result
  logic        detector_done;
  logic [15:0] detector_angle;
  logic [26:0] detector_magnitude;

  abf_cordic_vector detector (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (launch),
    .real_in  (correlation_real),
    .imag_in  (correlation_imag),
    .done     (detector_done),
    .angle    (detector_angle),
    .magnitude(detector_magnitude)
  );

  logic        result_full;
  logic [15:0] result_angle;           // TH
  logic        result_valid;           // the correlation passes the threshold
  logic        result_window;          // |TH| is inside the lock window
  logic        take;
  logic        transfer;

  assign transfer = (detector_done || holding) && (!result_full || take);

  // With P = 2 the next detection may start in the cycle that moves a result out, since its
  // correlation reaches the detector one cycle later.
  if (P == 1) begin : detect_after_transfer
    assign detect_idle = !detecting;
  end else begin : detect_with_transfer
    assign detect_idle = !detecting || transfer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      detecting <= 1'b0;
      holding <= 1'b0;
      result_full <= 1'b0;
    end else begin
      launch <= detect_start;
      if (detect_start)
        detecting <= 1'b1;
      else if (transfer)
        detecting <= 1'b0;
      holding <= (detector_done || holding) && !transfer;
      if (transfer)
        result_full <= 1'b1;
      else if (take)
        result_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      result_angle <= detector_angle;
      result_valid <= pilots_present && detector_magnitude >= {11'd0, corr_threshold, 8'd0};
      result_window <= $signed(detector_angle) > -$signed(LOCK_WINDOW)
                    && $signed(detector_angle) < $signed(LOCK_WINDOW);
    end
  end

  // SEQUENCE
  // Each 32-bit addition takes two cycles on a 16-bit adder, low half first.
  // TRAJECTORY  PT = PH + FR
  // DIFFERENCE  ERR = PP_f - PT
  // ADVANCE     PP_f+1 = PP_f + FR_b
  // ERROR       ERR = TH + ERR, or 0 for an invalid correlation
  // PHASE       PH = PT + (ERR >> kp)
  // FREQUENCY   FR = FR + (ERR >> ki)
  // PREDICT     PP_0 = PH + FR at the block latch
  logic       addition;
  logic [1:0] owed;                    // detections started whose step has not started
  logic       step_begin;

  assign addition = state != LOOP_IDLE && state != LOOP_DETECT
                 && state != LOOP_SCALE_PHASE && state != LOOP_SCALE_FREQUENCY;
  assign step_begin = state == LOOP_IDLE && !latch && owed != 2'd0;
  assign take = state == LOOP_ERROR && high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOOP_IDLE;
      high_half <= 1'b0;
      owed <= '0;
    end else begin
      high_half <= addition && !high_half;
      owed <= owed + 2'(detect_start) - 2'(step_begin);
      case (state)
        LOOP_IDLE:
          if (latch)
            state <= LOOP_PREDICT;
          else if (step_begin)
            state <= LOOP_TRAJECTORY;
        LOOP_PREDICT:
          if (high_half)
            state <= LOOP_IDLE;
        LOOP_TRAJECTORY:
          if (high_half)
            state <= LOOP_DIFFERENCE;
        LOOP_DIFFERENCE:
          if (high_half)
            state <= LOOP_ADVANCE;
        LOOP_ADVANCE:
          if (high_half)
            state <= LOOP_DETECT;
        LOOP_DETECT:
          if (result_full)
            state <= LOOP_ERROR;
        LOOP_ERROR:
          if (high_half)
            state <= LOOP_SCALE_PHASE;
        LOOP_SCALE_PHASE:
          state <= LOOP_PHASE;
        LOOP_PHASE:
          if (high_half)
            state <= LOOP_SCALE_FREQUENCY;
        LOOP_SCALE_FREQUENCY:
          state <= LOOP_FREQUENCY;
        default:
          if (high_half)
            state <= LOOP_IDLE;
      endcase
    end
  end

  assign step_done = state == LOOP_FREQUENCY && high_half;

  // SHARED ADDER
  logic [31:0] frequency;
  logic [31:0] block_frequency;                  // FR_b
  logic [31:0] predicted;                        // PP_f of the next frame to step
  logic [31:0] trajectory;                       // PT of the running step
  logic [31:0] loop_error;
  logic [31:0] scaled_error;
  logic [31:0] augend;
  logic [31:0] addend;
  logic        subtract;
  logic [15:0] low_sum;
  logic        low_carry;
  logic [15:0] half_augend;
  logic [15:0] half_addend;
  logic [16:0] half_sum;
  logic [31:0] loop_sum;

  always_comb begin
    case (state)
      LOOP_DIFFERENCE: begin
        augend = predicted;
        addend = trajectory;
      end
      LOOP_ADVANCE: begin
        augend = predicted;
        addend = block_frequency;
      end
      LOOP_ERROR: begin
        augend = 32'(signed'(result_angle));
        addend = loop_error;
      end
      LOOP_PHASE: begin
        augend = trajectory;
        addend = scaled_error;
      end
      LOOP_FREQUENCY: begin
        augend = frequency;
        addend = scaled_error;
      end
      default: begin
        augend = phase_value;
        addend = frequency;
      end
    endcase
  end

  assign subtract = state == LOOP_DIFFERENCE;
  assign half_augend = high_half ? augend[31:16] : augend[15:0];
  assign half_addend = (high_half ? addend[31:16] : addend[15:0]) ^ {16{subtract}};
  assign half_sum = {1'b0, half_augend} + {1'b0, half_addend}
                  + 17'(high_half ? low_carry : subtract);
  assign loop_sum = {half_sum[15:0], low_sum};

  always_ff @(posedge clk) begin
    if (addition && !high_half) begin
      low_sum <= half_sum[15:0];
      low_carry <= half_sum[16];
    end
  end

  // LOOP REGISTERS
  // Results are written whole in the high-half cycle, so phase_value never shows a
  // half-updated word.
  logic write;
  logic trajectory_clk;
  logic error_clk;
  logic scaled_clk;
  logic predicted_clk;
  logic phase_clk;
  logic frequency_clk;
  logic block_clk;

  assign write = addition && high_half;

  abf_clock_gate trajectory_gate (
    .clk      (clk),
    .enable   (write && state == LOOP_TRAJECTORY),
    .scan_en  (scan_en),
    .gated_clk(trajectory_clk)
  );

  abf_clock_gate error_gate (
    .clk      (clk),
    .enable   (write && (state == LOOP_DIFFERENCE || state == LOOP_ERROR)),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  abf_clock_gate scaled_gate (
    .clk      (clk),
    .enable   (state == LOOP_SCALE_PHASE || state == LOOP_SCALE_FREQUENCY),
    .scan_en  (scan_en),
    .gated_clk(scaled_clk)
  );

  abf_clock_gate predicted_gate (
    .clk      (clk),
    .enable   (write && (state == LOOP_PREDICT || state == LOOP_ADVANCE)),
    .scan_en  (scan_en),
    .gated_clk(predicted_clk)
  );

  abf_clock_gate phase_gate (
    .clk      (clk),
    .enable   (write && state == LOOP_PHASE),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  abf_clock_gate frequency_gate (
    .clk      (clk),
    .enable   (write && state == LOOP_FREQUENCY),
    .scan_en  (scan_en),
    .gated_clk(frequency_clk)
  );

  abf_clock_gate block_gate (
    .clk      (clk),
    .enable   (latch),
    .scan_en  (scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge trajectory_clk) begin
    trajectory <= loop_sum;
  end

  always_ff @(posedge error_clk) begin
    if (state == LOOP_ERROR && !result_valid)
      loop_error <= '0;
    else
      loop_error <= loop_sum;
  end

  always_ff @(posedge scaled_clk) begin
    if (state == LOOP_SCALE_PHASE)
      scaled_error <= $signed(loop_error) >>> ({2'b00, kp_shift} + 5'd1);
    else
      scaled_error <= $signed(loop_error) >>> ({1'b0, ki_shift} + 5'd1);
  end

  always_ff @(posedge predicted_clk or negedge rst_n) begin
    if (!rst_n)
      predicted <= '0;
    else
      predicted <= loop_sum;
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n)
      phase_value <= '0;
    else
      phase_value <= loop_sum;
  end

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n)
      frequency <= '0;
    else
      frequency <= loop_sum;
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= '0;
      block_frequency <= '0;
    end else begin
      block_phase <= phase_value[15:0];
      block_frequency <= frequency;
    end
  end

  assign block_frequency_low = block_frequency[15:0];

  // LOCK
  logic       lock_hit;
  logic [3:0] lock_count;
  logic [3:0] lock_next;

  assign lock_next = !lock_hit ? 4'd0 : lock_count == 4'd15 ? 4'd15 : lock_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_hit <= 1'b0;
      lock_count <= '0;
      phase_lock <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= write && state == LOOP_PHASE;
      if (take)
        lock_hit <= result_valid && result_window;
      if (write && state == LOOP_PHASE) begin
        lock_count <= lock_next;
        phase_lock <= lock_next >= 4'(LOCK_FRAMES);
      end
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(detect_start && !detect_idle));
    assert (!(latch && state != LOOP_IDLE));
    assert (!(owed == 2'd2 && detect_start && !step_begin));
    assert (!(take && !result_full));
  end

endmodule
