// Adaptive beamformer and carrier tracker block with its snapshot buffer and register ring.
module abf
  import abf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [191:0] snap_data,
  input  logic [3:0]   snap_subband,
  input  logic         snap_frame_start,
  output logic         beam_valid,
  input  logic         beam_ready,
  output logic [31:0]  beam_data,
  output logic [3:0]   beam_subband,
  output logic [3:0]   beam_frame,
  output logic         phase_valid,
  output logic [31:0]  phase_value,
  output logic         phase_lock,
  input  logic         ring_clk,
  // The ring reset also crosses into clk as data, see abf_config_sync
  /* verilator lint_off SYNCASYNCNET */
  input  logic         ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // RESETS
  logic main_rst_n;
  logic ring_side_rst_n;

  abf_reset_sync main_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(main_rst_n)
  );

  abf_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_side_rst_n)
  );

  // SNAPSHOT PATH
  logic         cfg_ready;
  logic         in_valid;
  logic         in_ready;
  logic [191:0] in_data;
  logic [3:0]   in_subband;
  logic         in_frame_start;
  logic         rb_valid;
  logic         rb_ready;
  logic [191:0] rb_data;
  logic [3:0]   rb_subband;
  logic [3:0]   rb_frame;
  logic         rb_block_first;
  logic         rb_block_last;
  logic         rb_subband_last;
  logic         dup_event;

  abf_input_stage input_stage (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .enable(cfg_ready),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_subband(snap_subband),
    .snap_frame_start(snap_frame_start),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_subband(in_subband),
    .in_frame_start(in_frame_start)
  );

  abf_snapshot_buffer snapshot_buffer (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_subband(in_subband),
    .in_frame_start(in_frame_start),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .rb_subband(rb_subband),
    .rb_frame(rb_frame),
    .rb_block_first(rb_block_first),
    .rb_block_last(rb_block_last),
    .rb_subband_last(rb_subband_last),
    .dup_event(dup_event)
  );

  // BEAM READY PIN
  logic beam_ready_pin;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      beam_ready_pin <= 1'b0;
    end else begin
      beam_ready_pin <= beam_ready;
    end
  end

  // CORE AND TRACKER
  block_config_t cfg_word;
  logic        cfg_new;
  logic        cfg_taken;
  block_config_t cfg_active;
  logic        trk_block_start;
  logic        trk_rotate_request;
  logic [3:0]  trk_rotate_frame;
  logic        trk_rotate_valid;
  logic [15:0] trk_cos;
  logic [15:0] trk_sin;
  logic        trk_corr_valid;
  logic [3:0]  trk_corr_subband;
  logic [3:0]  trk_corr_frame;
  logic [16:0] trk_corr_real;
  logic [16:0] trk_corr_imag;
  logic        trk_subband_end;
  logic [3:0]  trk_subband_end_index;
  logic        trk_idle;
  logic        sat_event;
  logic        block_event;

  abf_core core (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .rb_subband(rb_subband),
    .rb_frame(rb_frame),
    .rb_block_first(rb_block_first),
    .rb_block_last(rb_block_last),
    .rb_subband_last(rb_subband_last),
    .cfg_word(cfg_word),
    .cfg_new(cfg_new),
    .cfg_taken(cfg_taken),
    .cfg_active(cfg_active),
    .trk_block_start(trk_block_start),
    .trk_rotate_request(trk_rotate_request),
    .trk_rotate_frame(trk_rotate_frame),
    .trk_rotate_valid(trk_rotate_valid),
    .trk_cos(trk_cos),
    .trk_sin(trk_sin),
    .trk_corr_valid(trk_corr_valid),
    .trk_corr_subband(trk_corr_subband),
    .trk_corr_frame(trk_corr_frame),
    .trk_corr_real(trk_corr_real),
    .trk_corr_imag(trk_corr_imag),
    .trk_subband_end(trk_subband_end),
    .trk_subband_end_index(trk_subband_end_index),
    .trk_idle(trk_idle),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready_pin),
    .beam_data(beam_data),
    .beam_subband(beam_subband),
    .beam_frame(beam_frame),
    .sat_event(sat_event),
    .block_event(block_event)
  );

  abf_tracker tracker (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cfg_active(cfg_active),
    .trk_block_start(trk_block_start),
    .trk_rotate_request(trk_rotate_request),
    .trk_rotate_frame(trk_rotate_frame),
    .trk_rotate_valid(trk_rotate_valid),
    .trk_cos(trk_cos),
    .trk_sin(trk_sin),
    .trk_corr_valid(trk_corr_valid),
    .trk_corr_subband(trk_corr_subband),
    .trk_corr_frame(trk_corr_frame),
    .trk_corr_real(trk_corr_real),
    .trk_corr_imag(trk_corr_imag),
    .trk_subband_end(trk_subband_end),
    .trk_subband_end_index(trk_subband_end_index),
    .trk_idle(trk_idle),
    .phase_valid(phase_valid),
    .phase_value(phase_value),
    .phase_lock(phase_lock)
  );

  // RING PINS
  // The ring acts one edge after its inputs are sampled. The first edge out of
  // reset only samples, so that the ring makes no move of its own.
  logic ring_pins_sampled;
  logic ring_si_pin;
  logic ring_capture_pin;
  logic ring_update_pin;

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_pins_sampled <= 1'b0;
      ring_si_pin <= 1'b0;
      ring_capture_pin <= 1'b0;
      ring_update_pin <= 1'b0;
    end else begin
      ring_pins_sampled <= 1'b1;
      ring_si_pin <= ring_si;
      ring_capture_pin <= ring_capture;
      ring_update_pin <= ring_update;
    end
  end

  // REGISTER RING AND CROSSINGS
  config_t shadow;
  status_t status;
  status_t ring_status;
  logic    shadow_rst_n;
  logic    transfer_idle;
  logic    transfer_start;
  logic    clear_sticky;
  logic    round_enable_pending;

  abf_ring ring (
    .clk(ring_clk),
    .rst_n(ring_side_rst_n),
    .shadow_rst_n(shadow_rst_n),
    .sampled(ring_pins_sampled),
    .serial_in(ring_si_pin),
    .capture(ring_capture_pin),
    .update(ring_update_pin),
    .status(ring_status),
    .transfer_idle(transfer_idle),
    .transfer_start(transfer_start),
    .shadow(shadow),
    .serial_out(ring_so)
  );

  abf_config_sync config_sync (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .main_rst_pin_n(rst_n),
    .ring_rst_pin_n(ring_rst_n),
    .cfg_word(cfg_word),
    .cfg_new(cfg_new),
    .cfg_taken(cfg_taken),
    .cfg_ready(cfg_ready),
    .clear_sticky(clear_sticky),
    .round_enable_pending(round_enable_pending),
    .status(status),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_side_rst_n),
    .shadow(shadow),
    .transfer_start(transfer_start),
    .transfer_idle(transfer_idle),
    .shadow_rst_n(shadow_rst_n),
    .ring_status(ring_status)
  );

  // STATUS
  logic       dup_seen;
  logic       sat_seen;
  logic [7:0] block_count;

  // A sticky event in the cycle of a clear is kept
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      dup_seen <= 1'b0;
      sat_seen <= 1'b0;
      block_count <= 8'd0;
    end else begin
      if (dup_event) begin
        dup_seen <= 1'b1;
      end else if (clear_sticky) begin
        dup_seen <= 1'b0;
      end
      if (sat_event) begin
        sat_seen <= 1'b1;
      end else if (clear_sticky) begin
        sat_seen <= 1'b0;
      end
      if (block_event) begin
        block_count <= block_count + 8'd1;
      end
    end
  end

  // round_active reads 0 in functional mode. It is fed through scan_mode
  // rather than tied off so that synthesis keeps its status registers, which
  // the late change drives from its own round_active register.
  assign status.reserved_71_64 = 8'd0;
  assign status.block_count = block_count;
  assign status.reserved_55_52 = 4'd0;
  assign status.round_active = round_enable_pending && scan_mode;
  assign status.phase_lock = phase_lock;
  assign status.sat_seen = sat_seen;
  assign status.dup_seen = dup_seen;

  // TEST
  // Scan chains are stitched in the flow
  assign scan_out = 9'd0;

endmodule
