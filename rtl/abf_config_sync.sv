// Configuration and status crossings between the ring clock and the main clock.
module abf_config_sync
  import abf_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  logic    scan_mode,
  input  logic    main_rst_pin_n,         // main reset straight from its pin
  input  logic    ring_rst_pin_n,         // ring reset straight from its pin
  output block_config_t cfg_word,
  output logic    cfg_new,
  input  logic    cfg_taken,
  output logic    cfg_ready,
  output logic    clear_sticky,
  (* keep *)
  output logic    round_enable_pending,   // read in test mode only in the base revision
  input  status_t status,
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  config_t shadow,
  input  logic    transfer_start,
  output logic    transfer_idle,
  output logic    shadow_rst_n,
  output status_t ring_status
);

  // RING RESET SEEN FROM THE MAIN CLOCK
  // These registers take no reset, so that a ring reset is still honoured
  // during a main reset and at power-up with both resets low.
  logic ring_running;
  logic shadow_clear;
  logic clear_tail;

  abf_sync ring_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(ring_rst_pin_n),
    .sync_out(ring_running)
  );

  always_ff @(posedge clk) begin
    shadow_clear <= !ring_running;
    clear_tail <= shadow_clear;
  end

  // The shadow and the request are cleared one cycle after captures are
  // blocked. Captures stay blocked one cycle after the clear, until a request
  // sampled before the clear has left the synchronizer. The tester holds the
  // ring reset directly in scan mode.
  assign shadow_rst_n = scan_mode ? ring_rst_n : !shadow_clear;

  // MAIN RESET SEEN FROM THE RING CLOCK
  // A main reset drops the ring side's request and clears its status copy, since the clk
  // side cannot answer while it is held.
  logic ring_main_rst_n;
  logic status_rst_n;

  abf_reset_sync main_reset_sync (
    .clk(ring_clk),
    .async_rst_n(main_rst_pin_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_main_rst_n)
  );

  assign status_rst_n = ring_rst_n && ring_main_rst_n;

  // CONFIGURATION REQUEST, RING SIDE
  logic config_request;
  logic config_ack;
  logic ack_seen;
  logic capture_request;
  logic capture_requested;

  abf_sync ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(config_ack),
    .sync_out(ack_seen)
  );

  abf_sync capture_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(capture_request),
    .sync_out(capture_requested)
  );

  assign transfer_idle = !config_request && !ack_seen;

  always_ff @(posedge ring_clk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      config_request <= 1'b0;
    end else if (ack_seen || !ring_main_rst_n) begin
      config_request <= 1'b0;
    end else if (transfer_start || (transfer_idle && capture_requested)) begin
      config_request <= 1'b1;
    end
  end

  // CONFIGURATION CAPTURE, MAIN CLOCK SIDE
  logic request_seen;
  logic capture;
  logic captured;
  logic capture_clk;

  abf_sync request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(config_request),
    .sync_out(request_seen)
  );

  assign capture = request_seen && !config_ack && ring_running && !shadow_clear && !clear_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      capture_request <= 1'b1;
      captured <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_new <= 1'b0;
    end else begin
      captured <= capture;
      if (capture) begin
        config_ack <= 1'b1;
        capture_request <= 1'b0;
        cfg_ready <= 1'b1;
        cfg_new <= 1'b1;
      end else begin
        if (!request_seen) begin
          config_ack <= 1'b0;
        end
        if (cfg_taken) begin
          cfg_new <= 1'b0;
        end
      end
    end
  end

  abf_clock_gate capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // The held word takes no reset. After a main reset nothing reads it before
  // the capture that raises cfg_ready. The reserved bits are not held.
  logic clear_sticky_held;

  always_ff @(posedge capture_clk) begin
    cfg_word <= block_fields(shadow);
    clear_sticky_held <= shadow.clear_sticky;
    round_enable_pending <= shadow.round_enable;
  end

  assign clear_sticky = captured && clear_sticky_held;

  // STATUS, MAIN CLOCK SIDE
  // The reserved fields are tied to 0 here as well as at the top, so that synthesis of
  // this unit finds their registers constant on both clock sides and keeps no flops.
  logic    status_request;
  logic    status_ack;
  logic    status_ack_seen;
  status_t status_live;
  status_t status_hold;

  always_comb begin
    status_live = '0;
    status_live.block_count = status.block_count;
    status_live.round_active = status.round_active;
    status_live.phase_lock = status.phase_lock;
    status_live.sat_seen = status.sat_seen;
    status_live.dup_seen = status.dup_seen;
  end

  abf_sync status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(status_ack),
    .sync_out(status_ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_hold <= '0;
    end else if (!status_request && !status_ack_seen) begin
      status_request <= 1'b1;
      status_hold <= status_live;
    end else if (status_request && status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  // STATUS, RING SIDE
  logic status_request_seen;

  abf_sync status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(status_request),
    .sync_out(status_request_seen)
  );

  always_ff @(posedge ring_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_ack <= 1'b0;
      ring_status <= '0;
    end else if (status_request_seen && !status_ack) begin
      status_ack <= 1'b1;
      ring_status <= status_hold;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge ring_clk)
    !($past(config_request) && config_request) || shadow == $past(shadow));

  assert property (@(posedge clk)
    !capture || (shadow == $past(shadow) && shadow == $past(shadow, 2)));

  assert property (@(posedge clk)
    !($past(status_request) && status_request) || status_hold == $past(status_hold));

endmodule
