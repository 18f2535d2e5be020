// Carrier tracker with pilot correlation, loop steps and the rotation service of the slicer.
module abf_tracker
  import abf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_config_t cfg_active,     // loop fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        trk_block_start,
  input  logic        trk_rotate_request,
  input  logic [3:0]  trk_rotate_frame,
  output logic        trk_rotate_valid,
  output logic [15:0] trk_cos,
  output logic [15:0] trk_sin,
  input  logic        trk_corr_valid,
  input  logic [3:0]  trk_corr_subband,
  input  logic [3:0]  trk_corr_frame,
  input  logic [16:0] trk_corr_real,
  input  logic [16:0] trk_corr_imag,
  input  logic        trk_subband_end,
  input  logic [3:0]  trk_subband_end_index,
  output logic        trk_idle,
  output logic        phase_valid,
  output logic [31:0] phase_value,
  output logic        phase_lock
);

  function automatic logic [3:0] highest_bit(input logic [15:0] mask);
    highest_bit = 4'd15;
    for (int index = 0; index < 16; index++)
      if (mask[index])
        highest_bit = 4'(index);
  endfunction

  // BLOCK CONFIGURATION
  logic [15:0] pilot_mask;
  logic [2:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [7:0]  corr_threshold;
  logic [3:0]  last_pilot;             // highest pilot sub-band, 15 if none

  // BLOCK SEQUENCE
  logic        latch_pending;          // block started, waiting for the previous block's steps
  logic        latch;
  logic        trailing;               // events still belong to the previous block
  logic        stream_done;            // the latched block's sub-band 15 has ended
  logic [4:0]  ready_count;            // frames whose correlation is complete
  logic [4:0]  detect_count;           // frames whose detection has started
  logic [4:0]  step_count;             // frames stepped
  logic        detect_idle;
  logic        detect_start;
  logic        step_done;
  logic        correlator_busy;
  logic        rotation_busy;

  // EVENT CLASSIFICATION
  // After the latch, events of sub-bands above the last pilot may still arrive from the
  // previous block. They are ignored until that block's sub-band 15 has ended, or until
  // a correlation at or below the last pilot shows that the new block has begun.
  logic corr_current;
  logic end_current;
  logic corr_pilot;
  logic block_end;

  assign corr_current = trk_corr_valid && (!trailing || trk_corr_subband <= last_pilot);
  assign end_current = trk_subband_end && !trailing;
  assign corr_pilot = corr_current && pilot_mask[trk_corr_subband];
  assign block_end = trk_subband_end && trk_subband_end_index == 4'd15;

  // STEP TRIGGERS
  logic [4:0] ready_next;
  logic [4:0] step_next;
  logic       pending_next;

  // The latch waits for an accepted rotation, which still reads PH_b and FR_b.
  assign latch = latch_pending && step_count == 5'd16 && !rotation_busy;

  always_comb begin
    ready_next = ready_count;
    if (corr_current && trk_corr_subband == last_pilot && {1'b0, trk_corr_frame} >= ready_count)
      ready_next = {1'b0, trk_corr_frame} + 5'd1;
    if (corr_current && trk_corr_subband > last_pilot)
      ready_next = 5'd16;
    if (end_current && trk_subband_end_index >= last_pilot)
      ready_next = 5'd16;
    if (latch)
      ready_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      detect_count <= 5'd16;
    else if (latch)
      detect_count <= '0;
    else if (detect_start)
      detect_count <= detect_count + 5'd1;
  end

  always_comb begin
    step_next = step_count;
    if (step_done)
      step_next = step_count + 5'd1;
    if (latch)
      step_next = '0;
  end

  assign pending_next = trk_block_start || (latch_pending && !latch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_pending <= 1'b0;
      trailing <= 1'b0;
      stream_done <= 1'b1;
      ready_count <= 5'd16;
      step_count <= 5'd16;
      trk_idle <= 1'b1;
    end else begin
      latch_pending <= pending_next;
      ready_count <= ready_next;
      step_count <= step_next;
      trk_idle <= step_next == 5'd16 && !pending_next;
      if (latch) begin
        trailing <= !stream_done && !(end_current && block_end);
        stream_done <= 1'b0;
      end else begin
        if ((trailing && block_end) || (trailing && corr_current))
          trailing <= 1'b0;
        if (end_current && block_end)
          stream_done <= 1'b1;
      end
    end
  end

  // BLOCK LATCH
  // cfg_active is sampled at the latch rather than at the block start pulse, so the
  // core may update it in the cycle of the pulse or the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_mask <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
      corr_threshold <= '0;
      last_pilot <= 4'd15;
    end else if (latch) begin
      pilot_mask <= cfg_active.pilot_mask;
      kp_shift <= cfg_active.kp_shift;
      ki_shift <= cfg_active.ki_shift;
      corr_threshold <= cfg_active.corr_threshold;
      last_pilot <= highest_bit(cfg_active.pilot_mask);
    end
  end

  // CORRELATION
  logic [ACC_W-1:0] correlation_real;
  logic [ACC_W-1:0] correlation_imag;

  abf_tracker_correlator correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (latch),
    .add_valid  (corr_pilot),
    .add_subband(trk_corr_subband),
    .add_frame  (trk_corr_frame),
    .add_real   (trk_corr_real),
    .add_imag   (trk_corr_imag),
    .read_frame (detect_count[3:0]),
    .read_real  (correlation_real),
    .read_imag  (correlation_imag),
    .busy       (correlator_busy)
  );

  // LOOP STEPS
  // A frame is read for its detection only in a cycle without an arriving correlation.
  // The correlation that completed the frame may still be in the adder, and the read
  // is then forwarded from there.
  logic [15:0] block_phase;
  logic [15:0] block_frequency;

  assign detect_start = detect_idle && detect_count < ready_count && !correlator_busy;

  abf_tracker_loop loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .latch              (latch),
    .detect_start       (detect_start),
    .correlation_real   (correlation_real),
    .correlation_imag   (correlation_imag),
    .pilots_present     (|pilot_mask),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .corr_threshold     (corr_threshold),
    .detect_idle        (detect_idle),
    .step_done          (step_done),
    .block_phase        (block_phase),
    .block_frequency_low(block_frequency),
    .phase_valid        (phase_valid),
    .phase_value        (phase_value),
    .phase_lock         (phase_lock)
  );

  // ROTATION SERVICE
  // A request raised in the cycle of a block start belongs to the new block and waits for
  // the latch.
  logic        rotation_accept;
  logic        rotation_multiply;
  logic        rotation_offset;
  logic [4:0]  rotation_count;
  logic [2:0]  rotation_bits;
  logic [15:0] rotation_angle;
  logic [15:0] angle_sum;
  logic [15:0] angle_carry;            // P = 2: the angle is angle_sum + angle_carry

  assign rotation_accept = trk_rotate_request && !rotation_busy && !trk_rotate_valid
                        && !latch_pending && !trk_block_start;

  if (P == 1) begin : serial_angle
    // PP_f[15:0] = PH_b + (f + 1) * FR_b is formed in six cycles, most significant bit of
    // f + 1 first, before the CORDIC starts.
    assign angle_sum = rotation_multiply
                     ? {rotation_angle[14:0], 1'b0} + (rotation_count[4] ? block_frequency : 16'd0)
                     : rotation_angle + block_phase;
    assign angle_carry = '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotation_busy <= 1'b0;
        rotation_multiply <= 1'b0;
        rotation_offset <= 1'b0;
        rotation_bits <= '0;
      end else begin
        if (rotation_accept) begin
          rotation_busy <= 1'b1;
          rotation_multiply <= 1'b1;
          rotation_bits <= 3'd4;
        end else if (rotation_multiply) begin
          rotation_bits <= rotation_bits - 3'd1;
          if (rotation_bits == 3'd0) begin
            rotation_multiply <= 1'b0;
            rotation_offset <= 1'b1;
          end
        end else if (rotation_offset) begin
          rotation_offset <= 1'b0;
        end else if (trk_rotate_valid) begin
          rotation_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rotation_accept) begin
        rotation_count <= {1'b0, trk_rotate_frame} + 5'd1;
        rotation_angle <= '0;
      end else if (rotation_multiply) begin
        rotation_count <= {rotation_count[3:0], 1'b0};
        rotation_angle <= angle_sum;
      end
    end
  end else begin : carry_save_angle
    // PP_f[15:0] = PH_b + (f + 1) * FR_b is formed at the accept as a carry-save pair,
    // which the CORDIC adds in its start cycle. The multiples of FR_b are taken for two bits
    // of f + 1 at a time, and bit 4 is set only for f + 1 = 16, when the others are clear.
    logic [4:0]  frame_count;
    logic [15:0] frequency_triple;
    logic [15:0] low_multiple;
    logic [15:0] middle_multiple;
    logic [15:0] high_multiple;
    logic [15:0] carry_next;

    function automatic logic [15:0] multiple(input logic [1:0] digit, input logic [15:0] single,
                                             input logic [15:0] triple);
      case (digit)
        2'd0: multiple = '0;
        2'd1: multiple = single;
        2'd2: multiple = {single[14:0], 1'b0};
        default: multiple = triple;
      endcase
    endfunction

    assign frame_count = {1'b0, trk_rotate_frame} + 5'd1;
    assign frequency_triple = block_frequency + {block_frequency[14:0], 1'b0};
    assign low_multiple = multiple(frame_count[1:0], block_frequency, frequency_triple);
    assign middle_multiple = multiple(frame_count[3:2], block_frequency, frequency_triple);
    assign high_multiple = {middle_multiple[13:0], 2'b00}
                         | (frame_count[4] ? {block_frequency[11:0], 4'b0000} : 16'd0);
    assign carry_next = {(block_phase[14:0] & low_multiple[14:0])
                       | (block_phase[14:0] & high_multiple[14:0])
                       | (low_multiple[14:0] & high_multiple[14:0]), 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotation_busy <= 1'b0;
        rotation_offset <= 1'b0;
      end else begin
        if (rotation_accept) begin
          rotation_busy <= 1'b1;
          rotation_offset <= 1'b1;
        end else if (rotation_offset) begin
          rotation_offset <= 1'b0;
        end else if (trk_rotate_valid) begin
          rotation_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rotation_accept) begin
        rotation_angle <= block_phase ^ low_multiple ^ high_multiple;
        angle_carry <= carry_next;
      end
    end

    assign angle_sum = rotation_angle;
  end

  abf_cordic_rotate rotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (rotation_offset),
    .angle      (angle_sum),
    .angle_carry(angle_carry),
    .done       (trk_rotate_valid),
    .cosine     (trk_cos),
    .sine       (trk_sin)
  );

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(trk_block_start && latch_pending));
    assert (!(step_done && step_count >= 5'd16));
    assert (!(detect_start && detect_count >= ready_count));
    assert (!(step_done && step_count >= detect_count));
    assert (!(corr_pilot && {1'b0, trk_corr_frame} < ready_count));
    assert (!(trk_corr_valid && latch_pending && stream_done && !trailing));
  end

endmodule
