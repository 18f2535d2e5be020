// Self-checking testbench of abf, driven and checked at its ports only.
`timescale 1ns/1ps

module abf_tb;

  // LIMITS
  localparam int SNAP_DEPTH = 16384;
  localparam int RING_DEPTH = 1024;
  localparam int BEAM_DEPTH = 32768;
  localparam int PHASE_DEPTH = 4096;
  localparam int MAX_BLOCKS = 256;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 3.101;      // never lands on a clk edge at the nominal period
  localparam int RING_LATENCY = 1;            // edges from sampling a ring pin to the ring's move
  localparam int STALL_CYCLES = 30000;        // about three blocks without any progress
  localparam int DRAIN_CYCLES = 2000;
  localparam int WRITE_MARGIN = 32;           // beam samples a write needs before a block ends
  localparam int STEP_MARGIN = 3;             // beam samples a loop step may trail its trigger
  localparam logic [15:0] MARKER_GAP = 16'hFFFF;
  localparam logic [47:0] SHADOW_DEFAULT = {13'd0, 8'd16, 4'd6, 3'd2, 16'h8421, 2'd1, 2'd2};

  // OP KINDS IN ring.hex
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_MAIN_RESET = 8'd3;
  localparam logic [7:0] OP_RING_RESET = 8'd4;
  localparam logic [7:0] OP_RESET_HOLD = 8'd5;
  localparam logic [7:0] OP_RESET_RELEASE = 8'd6;
  localparam logic [7:0] OP_READ_ALL = 8'd7;
  localparam logic [7:0] OP_RACE_WRITE = 8'd8;
  localparam logic [7:0] OP_RELEASE_UPDATE = 8'd9;

  // CONFIGURATION RACE
  localparam int RACE_SWEEP = 3;              // races on each side of the change of outcome
  localparam int MAX_RACES = 32;
  localparam real RACE_PHASE = 0.25;          // of the racing update's edge in the clk period
  // A block's boundary comes at least this many clk cycles before its first beam sample
  localparam int BOUNDARY_LEAD = abf_pkg::P > 1 ? 143 : 126;
  localparam int HOLD_RING_CYCLES = 30;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [191:0] snap_data = '0;
  logic [3:0]   snap_subband = '0;
  logic         snap_frame_start = 1'b0;
  logic         beam_valid;
  logic         beam_ready = 1'b0;
  logic [31:0]  beam_data;
  logic [3:0]   beam_subband;
  logic [3:0]   beam_frame;
  logic         phase_valid;
  logic [31:0]  phase_value;
  logic         phase_lock;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_si = 1'b0;
  logic         ring_so;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  abf dut (
    .clk(clk),
    .rst_n(rst_n),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_subband(snap_subband),
    .snap_frame_start(snap_frame_start),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_subband(beam_subband),
    .beam_frame(beam_frame),
    .phase_valid(phase_valid),
    .phase_value(phase_value),
    .phase_lock(phase_lock),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  string case_name;
  string case_dir;
  string run_dir;
  string case_folders [$];                  // cases in turn, "" for the run's own folder
  string case_label;                        // the case in play, as messages name it
  real   period_ns = 7.272;
  int    seed = 1;
  int    lock_within = 0;
  bit    trace_enable = 1'b0;
  bit    random_ready = 1'b0;
  bit    junk_payload = 1'b0;

  // CASE FILES, ONE SPARE TOP BIT MARKS AN UNUSED ENTRY
  logic [216:0] snap_mem [SNAP_DEPTH];
  logic [112:0] ring_mem [RING_DEPTH];
  logic [40:0]  beam_mem [BEAM_DEPTH];
  logic [40:0]  beam_before_mem [BEAM_DEPTH];
  logic [36:0]  phase_mem [PHASE_DEPTH];
  logic [36:0]  phase_before_mem [PHASE_DEPTH];
  logic [40:0]  beam_early_mem [BEAM_DEPTH];
  logic [36:0]  phase_early_mem [PHASE_DEPTH];
  logic [32:0]  step_mem [PHASE_DEPTH];
  int           step_limit [PHASE_DEPTH];
  logic [32:0]  count_mem [4];
  logic [24:0]  status_mem [1];
  logic [64:0]  race_mem [2];
  int snap_count;
  int ring_count;
  int beam_count;
  int phase_count;
  int beam_before_count;
  int phase_before_count;
  int race_writes;
  int repetitions = 1;
  longint cycle_limit;
  int marker_number [SNAP_DEPTH];
  int marker_total;
  int main_reset_ops;
  int hold_groups;                          // holds before traffic, each starting a repetition

  // SHARED STATE
  longint cycle = 0;
  longint last_progress = 0;
  bit     setup_done = 1'b0;
  bit     traffic_on = 1'b0;
  bit     finishing = 1'b0;
  bit     main_reset_event = 1'b0;
  bit     after_main_reset = 1'b0;
  longint release_cycle = -1;
  int     main_resets_done = 0;
  int     beam_total = 0;
  int     beam_base = 0;                    // beam_total when the current repetition began
  int     repetition = 0;
  bit     main_reset_held = 1'b0;
  bit     cleared_at_end = 1'b0;            // a held main reset ended the traffic
  int     update_edge = 0;                  // of the update at the last release, 0 for none

  // SNAPSHOT DRIVER
  int  snap_index = 0;
  int  idle_left = 0;
  bit  snap_loaded = 1'b0;
  bit  filling = 1'b0;
  int  fill_frame = 0;
  logic [255:0] written;
  bit  dup_expected = 1'b0;
  int  dup_total = 0;
  int  ready_low_cycles = 0;
  bit  offered_at_release = 1'b0;
  bit  ready_before = 1'b0;                // snap_ready in the previous cycle, out of reset
  longint half_start_cycle = -100;          // a frame start that begins a half was accepted

  // BEAM AND PHASE CHECKERS
  int  beam_index = 0;
  int  phase_index = 0;
  bit  beam_stalled = 1'b0;
  logic [39:0] beam_held;
  logic [32:0] phase_held = '0;
  int  step_slack = BEAM_DEPTH;
  int  stall_left = 0;

  // BLOCK RECORD, SINCE THE LAST MAIN RESET
  int     block_total = 0;
  logic [7:0] last_key;
  longint block_start [MAX_BLOCKS];
  int     block_first_beam [MAX_BLOCKS];
  int     block_size [MAX_BLOCKS];
  longint subband_first [MAX_BLOCKS][16];
  longint subband_last [MAX_BLOCKS][16];
  int     subband_samples [MAX_BLOCKS][16];

  // PHASE RECORD, SINCE THE LAST MAIN RESET
  logic [31:0] phase_trace [PHASE_DEPTH];
  bit     lock_trace [PHASE_DEPTH];
  int     phase_total = 0;

  // RACE RECORD
  // A race run follows beam.hex, where the racing word applies a block after the raced
  // block, or beam_early.hex, where it applies from the raced block
  int     race_branch = 0;                  // 0 open, 1 a block later, 2 in the raced block
  int     race_block = 0;
  int     race_release_edge = 0;            // ring_clk edges from the fall of rst_n
  int     race_settle = 0;                  // clk cycles from the release to the traffic
  int     race_wait_edge = 0;               // ring_clk edge of the waiting word's update
  longint race_step_cycle = 0;              // last loop step of the block before the raced one
  longint race_frame_start_cycle = 0;       // frame start that completes the raced block's half
  int     halves_started = 0;
  longint race_arrival = 0;                 // third clk edge after the racing update acts
  longint first_snapshot_cycle = 0;
  int     race_total = 0;
  int     race_offset = 0;
  bit     race_tried [int];
  int     race_before_beam [int];           // by offset, arrival to the raced block's first beam
  int     race_after_boundary [int];        // by offset, its earliest boundary to arrival
  real    ring_stretch_ns = 0.0;

  // RING HOST RECORD
  logic [47:0] shadow_expected = SHADOW_DEFAULT;
  bit     clear_sticky_used = 1'b0;
  int     write_beams [RING_DEPTH];
  int     write_total = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A race stretches one low phase of ring_clk by less than a clk period, which sets the
  // phase of the ring_clk edges against clk for the rest of the race
  initial begin
    #(RING_START_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  // FAILURE
  // The calling process must not run on after $finish, so it waits here for the end
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", case_label, message, cycle, $time);
    $finish;
    wait (1'b0);
  endtask

  // CASE LOADING
  // The two race writes follow the writes before traffic, and the bench does the main resets
  // at the timing in race.hex
  task automatic load_race();
    int first;
    int early_beams;
    int early_phases;
    first = 0;
    while (first < ring_count && ring_mem[first][79:72] != OP_RACE_WRITE) begin
      if (ring_mem[first][79:72] != OP_WRITE || ring_mem[first][111:80] != 0)
        fail($sformatf("ring line %0d: only writes before traffic may come ahead of the race writes", first));
      first++;
    end
    if (race_writes != 2 || first + 2 != ring_count || main_reset_ops != 0 || marker_total != 0)
      fail("a race case ends with its two race writes and has no main reset of its own");

    require_file("beam_early.hex");
    require_file("phase_early.hex");
    for (int i = 0; i < BEAM_DEPTH; i++) beam_early_mem[i] = {1'b1, 40'd0};
    for (int i = 0; i < PHASE_DEPTH; i++) phase_early_mem[i] = {1'b1, 36'd0};
    $readmemh({case_dir, "beam_early.hex"}, beam_early_mem);
    $readmemh({case_dir, "phase_early.hex"}, phase_early_mem);
    early_beams = BEAM_DEPTH;
    for (int i = BEAM_DEPTH - 1; i >= 0; i--) if (beam_early_mem[i][40]) early_beams = i;
    early_phases = PHASE_DEPTH;
    for (int i = PHASE_DEPTH - 1; i >= 0; i--) if (phase_early_mem[i][36]) early_phases = i;
    if (early_beams != beam_count || early_phases != phase_count)
      fail($sformatf("beam_early.hex and phase_early.hex have %0d and %0d lines, beam.hex and phase.hex %0d and %0d",
                     early_beams, early_phases, beam_count, phase_count));

    require_file("race.hex");
    race_mem[0] = {1'b1, 64'd0};
    race_mem[1] = {1'b1, 64'd0};
    $readmemh({case_dir, "race.hex"}, race_mem);
    if (race_mem[0][64] || !race_mem[1][64])
      fail("race.hex must hold exactly one line");
    race_block = int'(race_mem[0][63:48]);
    race_release_edge = int'(race_mem[0][47:32]);
    race_settle = int'(race_mem[0][31:16]);
    race_wait_edge = int'(race_mem[0][15:0]);
    if (race_block < 1 || race_block * 16 >= phase_count || race_release_edge < 1 ||
        race_wait_edge <= 72 || race_wait_edge <= race_release_edge)
      fail($sformatf("race.hex: raced block %0d, release on edge %0d, waiting update on edge %0d",
                     race_block, race_release_edge, race_wait_edge));
  endtask

  task automatic require_file(input string name);
    int handle;
    handle = $fopen({case_dir, name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s%s", case_dir, name));
    $fclose(handle);
  endtask

  task automatic load_case();
    require_file("snapshots.hex");
    require_file("ring.hex");
    require_file("beam.hex");
    require_file("phase.hex");
    require_file("counts.hex");
    require_file("status.hex");
    require_file("steps.hex");

    for (int i = 0; i < SNAP_DEPTH; i++) snap_mem[i] = {1'b1, 216'd0};
    for (int i = 0; i < RING_DEPTH; i++) ring_mem[i] = {1'b1, 112'd0};
    for (int i = 0; i < BEAM_DEPTH; i++) beam_mem[i] = {1'b1, 40'd0};
    for (int i = 0; i < BEAM_DEPTH; i++) beam_before_mem[i] = {1'b1, 40'd0};
    for (int i = 0; i < PHASE_DEPTH; i++) phase_mem[i] = {1'b1, 36'd0};
    for (int i = 0; i < PHASE_DEPTH; i++) phase_before_mem[i] = {1'b1, 36'd0};
    for (int i = 0; i < PHASE_DEPTH; i++) step_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < 4; i++) count_mem[i] = {1'b1, 32'd0};
    status_mem[0] = {1'b1, 24'd0};

    $readmemh({case_dir, "snapshots.hex"}, snap_mem);
    $readmemh({case_dir, "ring.hex"}, ring_mem);
    $readmemh({case_dir, "beam.hex"}, beam_mem);
    $readmemh({case_dir, "phase.hex"}, phase_mem);
    $readmemh({case_dir, "counts.hex"}, count_mem);
    $readmemh({case_dir, "status.hex"}, status_mem);
    $readmemh({case_dir, "steps.hex"}, step_mem);

    snap_count = SNAP_DEPTH;
    for (int i = SNAP_DEPTH - 1; i >= 0; i--) if (snap_mem[i][216]) snap_count = i;
    ring_count = RING_DEPTH;
    for (int i = RING_DEPTH - 1; i >= 0; i--) if (ring_mem[i][112]) ring_count = i;
    beam_count = BEAM_DEPTH;
    for (int i = BEAM_DEPTH - 1; i >= 0; i--) if (beam_mem[i][40]) beam_count = i;
    phase_count = PHASE_DEPTH;
    for (int i = PHASE_DEPTH - 1; i >= 0; i--) if (phase_mem[i][36]) phase_count = i;

    for (int i = 0; i < 4; i++)
      if (count_mem[i][32])
        fail("counts.hex has fewer than 4 lines");
    if (snap_count != count_mem[0][31:0] || ring_count != count_mem[1][31:0] ||
        beam_count != count_mem[2][31:0] || phase_count != count_mem[3][31:0])
      fail($sformatf("line counts %0d %0d %0d %0d differ from counts.hex %0d %0d %0d %0d",
                     snap_count, ring_count, beam_count, phase_count, count_mem[0][31:0],
                     count_mem[1][31:0], count_mem[2][31:0], count_mem[3][31:0]));
    if (snap_count >= SNAP_DEPTH || beam_count >= BEAM_DEPTH || phase_count >= PHASE_DEPTH ||
        ring_count >= RING_DEPTH)
      fail("a case file is longer than the testbench holds");
    if (snap_count == 0)
      fail("snapshots.hex is empty");
    if (status_mem[0][24])
      fail("status.hex has no line");

    // Steps of a block run one after another, a period each, so a step that waits for the
    // one before may come one sample after that one's limit
    for (int i = 0; i < PHASE_DEPTH; i++) begin
      if (step_mem[i][32] != (i >= phase_count))
        fail($sformatf("steps.hex has %0s lines than phase.hex", i < phase_count ? "fewer" : "more"));
      if (i >= phase_count)
        break;
      if (step_mem[i][31:0] >= beam_count || (i % 16 != 0 && step_mem[i][31:0] < step_mem[i-1][31:0]))
        fail($sformatf("steps.hex line %0d has trigger %0d", i, step_mem[i][31:0]));
      step_limit[i] = int'(step_mem[i][31:0]) + STEP_MARGIN;
      if (i % 16 != 0 && step_limit[i-1] + 1 > step_limit[i])
        step_limit[i] = step_limit[i-1] + 1;
    end

    // Markers pair with main resets in file order
    marker_total = 0;
    for (int i = 0; i < snap_count; i++) begin
      marker_number[i] = 0;
      if (snap_mem[i][215:200] == MARKER_GAP) begin
        if (snap_mem[i][199:0] != '0)
          fail($sformatf("snapshot line %0d has the marker gap but non-zero data", i));
        marker_total++;
        marker_number[i] = marker_total;
      end
    end
    main_reset_ops = 0;
    race_writes = 0;
    hold_groups = 0;
    for (int i = 0; i < ring_count; i++) begin
      case (ring_mem[i][79:72])
        OP_WRITE, OP_READ, OP_RING_RESET, OP_RESET_RELEASE, OP_READ_ALL: ;
        OP_RESET_HOLD:
          if (ring_mem[i][111:80] == 0)
            hold_groups++;
        OP_RELEASE_UPDATE:
          if (ring_mem[i][111:80] != 0 || ring_mem[i][71:64] == 0 || ring_mem[i][71:64] > 71)
            fail($sformatf("ring line %0d: a release with an update comes before traffic, on edge 1 to 71", i));
        OP_MAIN_RESET: main_reset_ops++;
        OP_RACE_WRITE: race_writes++;
        default: fail($sformatf("ring line %0d has unknown kind %0d", i, ring_mem[i][79:72]));
      endcase
      if (i > 0 && ring_mem[i][111:80] < ring_mem[i-1][111:80])
        fail($sformatf("ring line %0d goes back in after_beams", i));
    end
    if (race_writes > 0)
      load_race();
    if (marker_total != main_reset_ops)
      fail($sformatf("%0d markers for %0d main resets", marker_total, main_reset_ops));
    if (main_reset_ops > 1)
      fail("more than one main reset in a case");

    if (main_reset_ops == 1) begin
      require_file("beam_before.hex");
      require_file("phase_before.hex");
      require_file("counts_before.hex");
      $readmemh({case_dir, "beam_before.hex"}, beam_before_mem);
      $readmemh({case_dir, "phase_before.hex"}, phase_before_mem);
      for (int i = 0; i < 4; i++) count_mem[i] = {1'b1, 32'd0};
      $readmemh({case_dir, "counts_before.hex"}, count_mem);
      beam_before_count = BEAM_DEPTH;
      for (int i = BEAM_DEPTH - 1; i >= 0; i--) if (beam_before_mem[i][40]) beam_before_count = i;
      phase_before_count = PHASE_DEPTH;
      for (int i = PHASE_DEPTH - 1; i >= 0; i--) if (phase_before_mem[i][36]) phase_before_count = i;
      if (count_mem[0][32] || count_mem[1][32] || beam_before_count != count_mem[0][31:0] ||
          phase_before_count != count_mem[1][31:0])
        fail($sformatf("before-reset line counts %0d %0d differ from counts_before.hex",
                       beam_before_count, phase_before_count));
    end else begin
      after_main_reset = 1'b1;
    end

    $display("case %s: %0d snapshots, %0d ring operations, %0d beam samples, %0d phase steps",
             case_label, snap_count, ring_count, beam_count, phase_count);
  endtask

  // TRACE
  task automatic print_trace();
    $display("TRACE %0d %b %b %b%b%b %h %h %b%b %h %h %h %b%b %h %b%b%b%b%b%b %b%b %h %h",
             cycle, clk, rst_n, snap_valid, snap_ready, snap_frame_start, snap_subband, snap_data,
             beam_valid, beam_ready, beam_subband, beam_frame, beam_data, phase_valid,
             phase_lock, phase_value, ring_clk, ring_rst_n, ring_si, ring_so, ring_capture,
             ring_update, scan_en, scan_mode, scan_in, scan_out);
  endtask

  // MAIN RESET SEEN BY THE CLK LOOP
  task automatic apply_main_reset();
    main_reset_event = 1'b0;
    after_main_reset = 1'b1;
    beam_index = 0;
    phase_index = 0;
    beam_stalled = 1'b0;
    phase_held = '0;
    filling = 1'b0;
    halves_started = 0;
    dup_expected = 1'b0;
    block_total = 0;
    phase_total = 0;
    race_branch = 0;

    // Snapshots left before the marker are dropped with the reset
    if (traffic_on && !main_reset_held) begin
      while (snap_index < snap_count && marker_number[snap_index] == 0)
        snap_index++;
      if (snap_index >= snap_count)
        fail("main reset in traffic without a following marker in snapshots.hex");
      snap_loaded = 1'b0;
    end
  endtask

  // SNAPSHOT PORT
  task automatic note_accepted(input logic [215:0] entry);
    logic [3:0] subband;
    subband = entry[195:192];
    if (entry[196]) begin
      if (!filling || fill_frame == 15) begin
        if (race_writes > 0 && halves_started == race_block + 1)
          race_frame_start_cycle = cycle;
        halves_started++;
        half_start_cycle = cycle;
        filling = 1'b1;
        fill_frame = 0;
        written = '0;
      end else begin
        fill_frame++;
      end
    end
    if (filling) begin
      if (written[{subband, 4'(fill_frame)}]) begin
        dup_expected = 1'b1;
        dup_total++;
      end
      written[{subband, 4'(fill_frame)}] = 1'b1;
    end
  endtask

  task automatic snap_step();
    logic [215:0] entry;

    snap_valid = 1'b0;

    // Only a frame start that meets a busy half may stop the port, one or two cycles later
    if (rst_n === 1'b1 && ready_before && snap_ready !== 1'b1 && cycle - half_start_cycle > 3)
      fail("snap_ready fell without a frame start meeting a busy half");
    ready_before = rst_n === 1'b1 && snap_ready === 1'b1;

    if (!traffic_on)
      return;
    if (rst_n && !snap_ready)
      ready_low_cycles++;

    // Load the next entry and pass markers whose reset has happened
    while (!snap_loaded && snap_index < snap_count) begin
      entry = snap_mem[snap_index][215:0];
      if (marker_number[snap_index] != 0) begin
        if (main_resets_done < marker_number[snap_index])
          return;
        snap_index++;
      end else begin
        idle_left = int'(entry[215:200]);
        snap_loaded = 1'b1;
      end
    end
    if (!snap_loaded)
      return;

    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    entry = snap_mem[snap_index][215:0];
    snap_valid = 1'b1;
    if (junk_payload && !snap_ready) begin
      snap_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      snap_subband = 4'($urandom);
      snap_frame_start = 1'($urandom);
    end else begin
      snap_data = entry[191:0];
      snap_subband = entry[195:192];
      snap_frame_start = entry[196];
    end

    if (release_cycle >= 0 && cycle == release_cycle + 1)
      offered_at_release = 1'b1;

    if (snap_ready) begin
      note_accepted(entry);
      if (snap_index == 0)
        first_snapshot_cycle = cycle;
      snap_index++;
      snap_loaded = 1'b0;
      last_progress = cycle;
    end
  endtask

  // BEAM PORT
  function automatic bit next_ready();
    if (!random_ready)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if ($urandom_range(2999, 0) == 0) begin
      stall_left = int'($urandom_range(1500, 200));
      return 1'b0;
    end
    return $urandom_range(3, 0) != 0;
  endfunction

  task automatic record_block(input logic [3:0] subband, input logic [3:0] frame);
    logic [7:0] key;
    key = {subband, frame};
    if (block_total == 0 || key <= last_key) begin
      if (block_total < MAX_BLOCKS) begin
        block_start[block_total] = cycle;
        block_first_beam[block_total] = beam_total;
        block_size[block_total] = 0;
        for (int s = 0; s < 16; s++) subband_samples[block_total][s] = 0;
      end
      block_total++;
    end
    last_key = key;
    if (block_total <= MAX_BLOCKS) begin
      block_size[block_total-1]++;
      if (subband_samples[block_total-1][subband] == 0)
        subband_first[block_total-1][subband] = cycle;
      subband_last[block_total-1][subband] = cycle;
      subband_samples[block_total-1][subband]++;
    end
  endtask

  function automatic string segment_label();
    string label;
    label = "";
    if (!after_main_reset)
      label = " before the reset";
    if (race_writes > 0)
      label = $sformatf(" in race %0d (offset %0d)", race_total, race_offset);
    if (update_edge > 0)
      label = $sformatf("%s after an update on ring_clk edge %0d of the release", label, update_edge);
    if (race_branch != 0)
      label = $sformatf("%s with the racing word from block %0d", label, race_block + 2 - race_branch);
    return label;
  endfunction

  // The first output that differs between the two race files picks the file for the rest
  // of the repetition
  task automatic choose_branch(input bit late, input bit early, input string output_name,
                               input string got, input string want_late, input string want_early);
    if (late)
      race_branch = 1;
    else if (early)
      race_branch = 2;
    else
      fail($sformatf("%s%s: got %s, expected %s with the racing word from block %0d or %s from block %0d",
                     output_name, segment_label(), got, want_late, race_block + 1, want_early,
                     race_block));
  endtask

  task automatic accept_beam();
    logic [39:0] got;
    logic [40:0] want;
    got = {beam_subband, beam_frame, beam_data};
    if (!after_main_reset) begin
      if (beam_index >= beam_before_count)
        fail($sformatf("beam sample %0d before the reset is past the end of beam_before.hex",
                       beam_index));
      want = beam_before_mem[beam_index];
    end else begin
      if (beam_index >= beam_count)
        fail($sformatf("unexpected beam sample %0d: subband %0d frame %0d data %08h",
                       beam_index, beam_subband, beam_frame, beam_data));
      want = beam_mem[beam_index];
      if (race_writes > 0 && race_branch == 0 && beam_early_mem[beam_index] != want) begin
        choose_branch(got == want[39:0], got == beam_early_mem[beam_index][39:0],
                      $sformatf("beam sample %0d", beam_index),
                      $sformatf("subband %0d frame %0d data %08h", beam_subband, beam_frame, beam_data),
                      $sformatf("data %08h", want[31:0]),
                      $sformatf("data %08h", beam_early_mem[beam_index][31:0]));
      end
      if (race_branch == 2)
        want = beam_early_mem[beam_index];
    end
    if (got != want[39:0])
      fail($sformatf("beam sample %0d%s: got subband %0d frame %0d data %08h, expected subband %0d frame %0d data %08h",
                     beam_index, segment_label(), beam_subband, beam_frame, beam_data,
                     want[39:36], want[35:32], want[31:0]));
    record_block(beam_subband, beam_frame);

    // A stall inside the last pilot sub-band holds back its correlations, which the loop
    // steps must wait for; the second stall falls on a sub-band change
    if (random_ready && beam_subband == 4'd15 && beam_frame == 4'd3)
      stall_left = 800;
    if (random_ready && beam_subband == 4'd7 && beam_frame == 4'd15)
      stall_left = 400;

    beam_index++;
    beam_total++;
    last_progress = cycle;
  endtask

  task automatic beam_step();
    if (rst_n !== 1'b1) begin
      beam_stalled = 1'b0;
      beam_ready = next_ready();
      return;
    end
    if (beam_stalled && (beam_valid !== 1'b1 || {beam_subband, beam_frame, beam_data} !== beam_held))
      fail("beam sample withdrawn or changed while beam_ready was low");
    beam_ready = next_ready();
    beam_stalled = 1'b0;
    if (beam_valid === 1'b1) begin
      if (beam_ready) begin
        accept_beam();
      end else begin
        beam_stalled = 1'b1;
        beam_held = {beam_subband, beam_frame, beam_data};
      end
    end
  endtask

  // PHASE PORT
  task automatic phase_step();
    logic [36:0] want;
    if (rst_n !== 1'b1) begin
      phase_held = '0;
      return;
    end
    if (phase_valid !== 1'b1) begin
      if ({phase_lock, phase_value} !== phase_held)
        fail($sformatf("phase output changed without phase_valid: lock %b value %08h, held lock %b value %08h",
                       phase_lock, phase_value, phase_held[32], phase_held[31:0]));
      return;
    end

    if (!after_main_reset) begin
      if (phase_index >= phase_before_count)
        fail($sformatf("phase step %0d before the reset is past the end of phase_before.hex",
                       phase_index));
      want = phase_before_mem[phase_index];
    end else begin
      if (phase_index >= phase_count)
        fail($sformatf("unexpected phase step %0d: lock %b value %08h", phase_index, phase_lock,
                       phase_value));
      want = phase_mem[phase_index];
      if (race_writes > 0 && race_branch == 0 && phase_early_mem[phase_index] != want) begin
        choose_branch({phase_lock, phase_value} === want[32:0],
                      {phase_lock, phase_value} === phase_early_mem[phase_index][32:0],
                      $sformatf("phase step %0d", phase_index),
                      $sformatf("lock %b value %08h", phase_lock, phase_value),
                      $sformatf("lock %b value %08h", want[32], want[31:0]),
                      $sformatf("lock %b value %08h", phase_early_mem[phase_index][32],
                                phase_early_mem[phase_index][31:0]));
      end
      if (race_branch == 2)
        want = phase_early_mem[phase_index];
    end
    if ({phase_lock, phase_value} !== want[32:0])
      fail($sformatf("phase step %0d%s: got lock %b value %08h, expected lock %b value %08h",
                     phase_index, segment_label(), phase_lock, phase_value, want[32], want[31:0]));
    if (after_main_reset && step_limit[phase_index] - beam_index < step_slack)
      step_slack = step_limit[phase_index] - beam_index;
    if (race_writes > 0 && phase_index == 16 * race_block - 1)
      race_step_cycle = cycle;
    phase_index++;
    phase_held = {phase_lock, phase_value};
    last_progress = cycle;
    if (phase_total < PHASE_DEPTH) begin
      phase_trace[phase_total] = phase_value;
      lock_trace[phase_total] = phase_lock;
    end
    phase_total++;
  endtask

  // LOOP STEP LATENCY
  // A step follows the correlation that completes its frame. Samples leave the array at
  // most one per period, so a step is late once STEP_MARGIN later samples have arrived.
  task automatic step_latency();
    if (!after_main_reset || rst_n !== 1'b1 || phase_index >= phase_count)
      return;
    if (beam_index > step_limit[phase_index])
      fail($sformatf("loop step %0d (frame %0d) not done when beam sample %0d arrived, its trigger is beam sample %0d",
                     phase_index, phase_index % 16, beam_index - 1, step_mem[phase_index][31:0]));
  endtask

  // CLK LOOP
  always @(negedge clk) begin
    cycle++;
    if (trace_enable)
      print_trace();
    if (setup_done) begin
      if (main_reset_event)
        apply_main_reset();
      if (rst_n === 1'b0 && (snap_ready !== 1'b0 || beam_valid !== 1'b0 || phase_valid !== 1'b0))
        fail("snap_ready, beam_valid or phase_valid high during the main reset");
      if (release_cycle >= 0 && cycle - release_cycle <= 2 && snap_ready !== 1'b0)
        fail("snap_ready high within two cycles of the main reset release");
      beam_step();
      phase_step();
      step_latency();
      snap_step();
      if (!finishing && cycle - last_progress > STALL_CYCLES)
        fail($sformatf("watchdog: no progress for %0d cycles (snapshot %0d of %0d, beam %0d of %0d, phase %0d of %0d)",
                       STALL_CYCLES, snap_index, snap_count, beam_index, beam_count,
                       phase_index, phase_count));
    end
  end

  // RING ACCESS
  task automatic ring_write(input logic [71:0] word);
    if (write_total < RING_DEPTH)
      write_beams[write_total] = beam_total;
    write_total++;
    for (int i = 0; i < 72; i++) begin
      @(negedge ring_clk);
      ring_si = word[i];
      ring_update = 1'b0;
      ring_capture = 1'b0;
    end
    @(negedge ring_clk);
    ring_si = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    shadow_expected = word[47:0];
    if (word[46])
      clear_sticky_used = 1'b1;
  endtask

  // The ring pins are registered, so bit 0 shows RING_LATENCY edges after the capture edge
  task automatic ring_read(output logic [71:0] word);
    @(negedge ring_clk);
    ring_si = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    repeat (RING_LATENCY) @(negedge ring_clk);
    word[0] = ring_so;
    for (int i = 1; i < 72; i++) begin
      @(negedge ring_clk);
      word[i] = ring_so;
    end
  endtask

  task automatic main_reset_pulse();
    @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    main_reset_event = 1'b1;
    #0.1;
    if (snap_ready !== 1'b0 || beam_valid !== 1'b0 || phase_valid !== 1'b0)
      fail("snap_ready, beam_valid or phase_valid did not fall at once with rst_n");
    repeat (4) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    main_resets_done++;
  endtask

  // A held reset falls at these offsets after a ring_clk edge, one for each repetition
  real hold_offsets [6] = '{1.3, 8.9, 16.4, 23.7, 31.2, 38.5};

  // A reset held after the traffic waits for all of its outputs
  task automatic main_reset_hold(input real offset_ns);
    if (traffic_on) begin
      wait (snap_index >= snap_count && beam_index >= beam_count && phase_index >= phase_count);
      cleared_at_end = 1'b1;
    end
    @(posedge ring_clk);
    #(offset_ns);
    rst_n = 1'b0;
    main_reset_held = 1'b1;
    main_reset_event = 1'b1;
    $display("main reset held from %0.1f ns after a ring_clk edge", offset_ns);
    #0.1;
    if (snap_ready !== 1'b0 || beam_valid !== 1'b0 || phase_valid !== 1'b0)
      fail("snap_ready, beam_valid or phase_valid did not fall at once with rst_n");
    repeat (HOLD_RING_CYCLES) @(negedge ring_clk);
  endtask

  task automatic main_reset_release();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    main_reset_held = 1'b0;
    release_cycle = cycle;
  endtask

  // A release with an update lets rst_n rise at these offsets after a ring_clk edge, one for
  // each repetition, all clear of the ring_clk edges
  real release_offsets [4] = '{4.7, 14.2, 25.9, 35.3};

  // The word is shifted in across the release, so that its last bit is sampled on the edge
  // before the update. Edge 1 is the first rising edge after rst_n rises.
  task automatic release_with_update(input logic [71:0] word, input real offset_ns);
    int bit_index;
    string outcome;
    if (!main_reset_held)
      fail("release with an update while rst_n is high");
    update_edge = int'(word[71:64]);
    for (int edge_number = update_edge - 72; edge_number <= update_edge; edge_number++) begin
      bit_index = edge_number - update_edge + 72;
      @(negedge ring_clk);
      ring_capture = 1'b0;
      ring_update = edge_number == update_edge;
      ring_si = bit_index < 48 ? word[bit_index] : 1'b0;
      if (edge_number == 0)
        fork
          release_after_edge(offset_ns);
        join_none
    end
    @(posedge ring_clk);
    if (word[48])
      shadow_expected = word[47:0];
    outcome = word[48] ? "taken" : "ignored";
    $display("main reset released %0.1f ns after a ring_clk edge, update on edge %0d %s",
             offset_ns, update_edge, outcome);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic release_after_edge(input real offset_ns);
    @(posedge ring_clk);
    #(offset_ns);
    rst_n = 1'b1;
    main_reset_held = 1'b0;
    release_cycle = cycle;
  endtask

  // An update followed at once by a ring reset is repeated at these clk offsets
  int quick_offsets [5] = '{0, 1, 2, 4, 6};

  task automatic ring_reset_pulse(input int quick_offset, input bit check_access);
    logic [74:0] shifted;
    if (quick_offset >= 0) begin
      fork
        begin
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        begin
          repeat (RING_LATENCY) @(posedge ring_clk);
          repeat (quick_offset) @(posedge clk);
          #(0.37 * period_ns);
          ring_rst_n = 1'b0;
        end
      join
    end else begin
      @(negedge ring_clk);
      #7.3;
      ring_rst_n = 1'b0;
    end
    ring_si = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    shadow_expected = SHADOW_DEFAULT;
    #0.1;
    if (ring_so !== 1'b0)
      fail("ring_so not 0 during the ring reset");
    repeat (3) @(negedge ring_clk);
    if (ring_so !== 1'b0)
      fail("ring_so not 0 during the ring reset");
    ring_rst_n = 1'b1;
    if (!check_access)
      return;

    // Shift a one on each of the first three edges: only the third may enter the ring, and
    // reaches ring_so 71 shifts later
    for (int edge_number = 1; edge_number <= 75 + RING_LATENCY; edge_number++) begin
      ring_si = edge_number <= 3;
      @(negedge ring_clk);
      if (edge_number > RING_LATENCY)
        shifted[edge_number - 1 - RING_LATENCY] = ring_so;
    end
    ring_si = 1'b0;
    if (shifted[74:71] !== 4'b0100)
      fail($sformatf("ring access after the ring reset: ring_so after edges 72 to 75 (plus %0d) is %b%b%b%b, expected 0010, only the third edge taken",
                     RING_LATENCY, shifted[71], shifted[72], shifted[73], shifted[74]));
  endtask

  // Returns the number of ring.hex lines used
  task automatic ring_operation(input int index, output int used);
    logic [111:0] op;
    logic [71:0] word;
    logic [71:0] readback;
    op = ring_mem[index][111:0];
    word = op[71:0];
    used = 1;
    case (op[79:72])
      OP_WRITE:
        if (index + 1 < ring_count && ring_mem[index+1][79:72] == OP_RING_RESET &&
            ring_mem[index+1][111:80] == op[111:80]) begin
          for (int i = 0; i < 5; i++) begin
            ring_write(word);
            ring_reset_pulse(quick_offsets[i], i == 4);
          end
          used = 2;
        end else begin
          ring_write(word);
          @(negedge ring_clk);
          ring_update = 1'b0;
          repeat (8) @(negedge ring_clk);
        end
      OP_READ: begin
        ring_read(readback);
        if (readback[47:0] !== word[47:0] || readback[51] !== word[51] ||
            readback[49:48] !== word[49:48])
          fail($sformatf("ring read %0d: configuration %012h round_active %b sat_seen %b dup_seen %b, expected %012h round_active %b sat_seen %b dup_seen %b",
                         index, readback[47:0], readback[51], readback[49], readback[48],
                         word[47:0], word[51], word[49], word[48]));
      end
      OP_MAIN_RESET: main_reset_pulse();
      OP_RING_RESET: ring_reset_pulse(-1, 1'b1);
      OP_RESET_HOLD: main_reset_hold(hold_offsets[repetition % $size(hold_offsets)]);
      OP_RESET_RELEASE: main_reset_release();
      OP_READ_ALL: begin
        ring_read(readback);
        if (readback !== word)
          fail($sformatf("ring read %0d%s: configuration %012h status %06h, expected %012h status %06h",
                         index, segment_label(), readback[47:0], readback[71:48], word[47:0],
                         word[71:48]));
      end
      OP_RELEASE_UPDATE:
        release_with_update(word, release_offsets[repetition % $size(release_offsets)]);
      default: ;
    endcase
    last_progress = cycle;
  endtask

  // SETUP AND RING HOST
  initial begin : host
    string start_at;
    int first;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    case_label = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lock_within=%d", lock_within));
    trace_enable = $test$plusargs("trace");
    run_dir = {"tests/cases/", case_name, "/"};
    void'($urandom(seed));

    case (test_name)
      "workload", "reset_main", "reset_ring", "interferer", "config_midblock",
      "ring_handshake", "zero_input", "revision", "saturation": ;
      "backpressure": begin
        random_ready = 1'b1;
        junk_payload = 1'b1;
      end
      "snapshot_faults": junk_payload = 1'b1;
      "phase_step":
        if (lock_within <= 0)
          fail("phase_step needs +lock_within=FRAMES");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, case %s, clk %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);

    // Cases folded into a run follow its own, each in a folder inside the run's folder
    case (test_name)
      "config_midblock": case_folders = '{"", "race", "race_late"};
      "ring_handshake": case_folders = '{"", "held_update", "held_status", "update_window"};
      default: case_folders = '{""};
    endcase

    // +start_at=FOLDER skips the cases ahead of that one, to show what a later case finds
    first = 0;
    if ($value$plusargs("start_at=%s", start_at)) begin
      while (first < case_folders.size() && case_folders[first] != start_at)
        first++;
      if (first == case_folders.size())
        fail($sformatf("no case %s in run %s", start_at, test_name));
    end

    for (int number = first; number < case_folders.size(); number++)
      run_case(case_folders[number]);
    $display("BENCH PASS");
    $finish;
  end

  // CASES IN TURN
  // Every case starts from both resets, released as at power-up, so that it finds the block as
  // a run of its own would
  task automatic run_case(input string folder);
    case_dir = folder == "" ? run_dir : {run_dir, folder, "/"};
    case_label = folder == "" ? test_name : {test_name, "/", folder};
    if (setup_done) begin
      setup_done = 1'b0;
      @(negedge ring_clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_si = 1'b0;
      ring_update = 1'b0;
      ring_capture = 1'b0;
    end
    clear_record();
    load_case();
    repetitions = case_label == "ring_handshake/held_status" ? $size(hold_offsets) : 1;
    if (hold_groups > 1)
      repetitions = hold_groups;
    cycle_limit = cycle + 64'd200000 + longint'(race_writes > 0 ? MAX_RACES : repetitions) *
                  (64'd60 * snap_count + 64'd8000 * ring_count);

    // Ring out of reset first, then the main domain
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    last_progress = cycle;
    setup_done = 1'b1;

    if (race_writes > 0) begin
      race_search();
    end else begin
      for (repetition = 0; repetition < repetitions; repetition++)
        play_case();
    end
    finish_case();
  endtask

  // Bench records as at power-up
  task automatic clear_record();
    traffic_on = 1'b0;
    finishing = 1'b0;
    main_reset_event = 1'b0;
    after_main_reset = 1'b0;
    release_cycle = -1;
    main_resets_done = 0;
    beam_total = 0;
    beam_base = 0;
    repetition = 0;
    main_reset_held = 1'b0;
    cleared_at_end = 1'b0;
    update_edge = 0;

    snap_index = 0;
    idle_left = 0;
    snap_loaded = 1'b0;
    filling = 1'b0;
    fill_frame = 0;
    dup_expected = 1'b0;
    dup_total = 0;
    ready_low_cycles = 0;
    offered_at_release = 1'b0;
    ready_before = 1'b0;
    half_start_cycle = -100;

    beam_index = 0;
    phase_index = 0;
    beam_stalled = 1'b0;
    phase_held = '0;
    step_slack = BEAM_DEPTH;
    stall_left = 0;
    block_total = 0;
    phase_total = 0;

    race_branch = 0;
    race_block = 0;
    race_step_cycle = 0;
    race_frame_start_cycle = 0;
    halves_started = 0;
    race_arrival = 0;
    first_snapshot_cycle = 0;
    race_total = 0;
    race_offset = 0;
    race_tried.delete();
    race_before_beam.delete();
    race_after_boundary.delete();
    ring_stretch_ns = 0.0;

    shadow_expected = SHADOW_DEFAULT;
    clear_sticky_used = 1'b0;
    write_total = 0;
  endtask

  // A repetition sends the stream again from its first snapshot
  task automatic start_repetition();
    traffic_on = 1'b0;
    snap_index = 0;
    snap_loaded = 1'b0;
    cleared_at_end = 1'b0;
    beam_base = beam_total;
  endtask

  // Operations before traffic, then time for the last transfer to reach clk. With several
  // holds before traffic, a repetition plays the lines from its own hold up to the next.
  task automatic play_case();
    int op;
    int used;
    int holds;
    if (repetition > 0) begin
      wait (snap_index >= snap_count && (cleared_at_end ||
            (beam_index >= beam_count && phase_index >= phase_count)));
      start_repetition();
    end
    op = 0;
    holds = 0;
    while (op < ring_count && ring_mem[op][111:80] == 0) begin
      if (ring_mem[op][79:72] == OP_RESET_HOLD)
        holds++;
      if (hold_groups > 1 && (holds > 0 ? holds - 1 : 0) != repetition) begin
        op++;
        continue;
      end
      ring_operation(op, used);
      op += used;
    end
    repeat (20) @(negedge ring_clk);
    last_progress = cycle;
    traffic_on = 1'b1;

    while (op < ring_count) begin
      wait (beam_total - beam_base >= int'(ring_mem[op][111:80]));
      ring_operation(op, used);
      op += used;
    end
  endtask

  // RACE OF A WRITE AGAINST A BLOCK START
  // The search looks for the offset at which the racing word stops reaching the raced block,
  // then runs every offset within RACE_SWEEP cycles of that change, which must keep the
  // outcome of its side
  task automatic race_search();
    int early_offset;
    int late_offset;
    int offset;
    int branch;
    int first_beam;

    // The earliest offset shifts the racing word in right after the waiting word's update
    early_offset = pair_cycles() * ((race_wait_edge + 74 - race_release_edge) / 2);
    race_trial(early_offset, branch, first_beam);
    if (branch != 2)
      fail($sformatf("the racing word, updated about %0d cycles before block %0d's first beam sample, waited a block",
                     first_beam - early_offset, race_block));
    late_offset = first_beam;
    race_trial(late_offset, branch, first_beam);
    if (branch != 1)
      fail($sformatf("the racing word, updated at block %0d's first beam sample, applied from that block",
                     race_block));

    while (late_offset - early_offset > 1) begin
      offset = (early_offset + late_offset) / 2;
      race_trial(offset, branch, first_beam);
      if (branch == 2)
        early_offset = offset;
      else
        late_offset = offset;
    end

    for (offset = early_offset - RACE_SWEEP + 1; offset < late_offset + RACE_SWEEP; offset++)
      if (!race_tried.exists(offset)) begin
        race_trial(offset, branch, first_beam);
        if (branch != (offset <= early_offset ? 2 : 1))
          fail($sformatf("the racing word applied from block %0d at an offset of %0d cycles, against the change between %0d and %0d",
                         race_block + 2 - branch, offset, early_offset, late_offset));
      end
    $display("racing word in block %0d up to an offset of %0d cycles, in block %0d from %0d, %0d races",
             race_block, early_offset, race_block + 1, late_offset, race_total);
    $display("at the change it reached clk %0d and %0d cycles before block %0d's first beam sample, %0d and %0d cycles after the block's earliest boundary",
             race_before_beam[early_offset], race_before_beam[late_offset], race_block,
             race_after_boundary[early_offset], race_after_boundary[late_offset]);
  endtask

  // The main reset release sets the phase of the block schedule, so the traffic follows it
  // at a fixed distance. The release is delayed by whole clk cycles after a ring_clk edge,
  // and the racing update moves in steps of two ring_clk edges, which are nearly a whole
  // number of clk cycles. One step of the offset thus moves the update one cycle against the
  // blocks.
  task automatic race_trial(input int offset, output int branch, output int first_beam);
    int op;
    int used;
    int pairs;
    int delay;
    int update_edge;
    real stretch;
    longint update_cycle;
    longint boundary;
    logic [71:0] waiting;
    logic [71:0] racing;

    if (race_total >= MAX_RACES)
      fail($sformatf("more than %0d races", MAX_RACES));
    race_total++;
    race_offset = offset;
    race_tried[offset] = 1'b1;
    start_repetition();

    op = 0;
    while (ring_mem[op][79:72] != OP_RACE_WRITE) begin
      ring_operation(op, used);
      op += used;
    end
    waiting = ring_mem[op][71:0];
    racing = ring_mem[op + 1][71:0];

    pairs = (offset + pair_cycles() - 1) / pair_cycles();
    delay = pairs * pair_cycles() - offset;
    update_edge = race_release_edge + 2 * pairs;
    if (update_edge - 72 <= race_wait_edge)
      fail($sformatf("an offset of %0d cycles leaves no room to shift the racing word in after the waiting one", offset));

    // Consecutive ring_clk edges lie half a clk period apart in phase, so every edge from
    // here to the racing update keeps a quarter period away from the clk rising edges
    @(posedge ring_clk);
    stretch = RACE_PHASE - clk_phase($realtime + update_edge * RING_PERIOD_NS);
    ring_stretch_ns = (stretch - $floor(stretch)) * period_ns;
    #1.0;
    rst_n = 1'b0;
    main_reset_held = 1'b1;
    main_reset_event = 1'b1;
    #0.1;
    if (snap_ready !== 1'b0 || beam_valid !== 1'b0 || phase_valid !== 1'b0)
      fail("snap_ready, beam_valid or phase_valid did not fall at once with rst_n");

    for (int edge_number = 1; edge_number <= update_edge; edge_number++) begin
      @(negedge ring_clk);
      ring_capture = 1'b0;
      ring_update = edge_number == race_wait_edge || edge_number == update_edge;
      if (edge_number >= race_wait_edge - 72 && edge_number < race_wait_edge)
        ring_si = waiting[edge_number - race_wait_edge + 72];
      else if (edge_number > update_edge - 73 && edge_number < update_edge)
        ring_si = racing[edge_number - update_edge + 72];
      else
        ring_si = 1'b0;
      if (edge_number == race_release_edge)
        fork
          start_race_traffic(delay);
        join_none
    end
    @(posedge ring_clk);
    update_cycle = cycle;
    shadow_expected = racing[47:0];
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_si = 1'b0;

    // The update acts on the next ring_clk edge, a quarter period before a clk rising edge,
    // so the synchronizer never resolves late here. The cycle counter moves on the falling
    // edge, so a rising edge takes the count that follows it.
    @(posedge ring_clk);
    repeat (3) @(posedge clk);
    race_arrival = cycle + 1;
    repeat (8) @(negedge ring_clk);
    last_progress = cycle;

    wait (beam_index >= beam_count && phase_index >= phase_count);
    branch = race_branch;
    first_beam = int'(block_start[race_block] - update_cycle) + offset;

    // The earliest boundary follows the old block's last loop step and comes 4 cycles after
    // the transfer of the frame start, which is one cycle after the bench offers it
    boundary = race_step_cycle + 1 > race_frame_start_cycle + 5 ?
               race_step_cycle + 1 : race_frame_start_cycle + 5;
    race_before_beam[offset] = int'(block_start[race_block] + 1 - race_arrival);
    race_after_boundary[offset] = int'(race_arrival - boundary);
    $display("race %0d: offset %0d, update %0d cycles after the first snapshot and %0d before block %0d's first beam sample, racing word in block %0d",
             race_total, offset, update_cycle - first_snapshot_cycle, block_start[race_block] - update_cycle,
             race_block, race_block + 2 - branch);

    // Where the interface specification fixes the outcome, the race must follow it
    if (race_arrival < boundary && branch != 2)
      fail($sformatf("the racing word reached clk on cycle %0d, before block %0d's earliest boundary on cycle %0d, and waited a block",
                     race_arrival, race_block, boundary));
    if (race_before_beam[offset] <= BOUNDARY_LEAD && branch != 1)
      fail($sformatf("the racing word reached clk %0d cycles before block %0d's first beam sample and applied from that block",
                     race_before_beam[offset], race_block));
  endtask

  task automatic start_race_traffic(input int delay);
    @(posedge ring_clk);
    repeat (delay + 1) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    main_reset_held = 1'b0;
    release_cycle = cycle;
    repeat (race_settle) @(posedge clk);
    #(0.25 * period_ns);
    if (snap_ready !== 1'b1)
      fail($sformatf("snap_ready still low %0d cycles after the main reset release", race_settle));
    traffic_on = 1'b1;
  endtask

  function automatic int pair_cycles();
    return int'(2.0 * RING_PERIOD_NS / period_ns);
  endfunction

  // Where an instant falls in the clk period, 0 at a rising edge
  function automatic real clk_phase(input real at_ns);
    real periods;
    periods = (at_ns - period_ns / 2.0) / period_ns;
    return periods - $floor(periods);
  endfunction

  // END OF A CASE
  task automatic finish_case();
    logic [71:0] status_word;
    wait (traffic_on && snap_index >= snap_count && after_main_reset &&
          (cleared_at_end || (beam_index >= beam_count && phase_index >= phase_count)));
    finishing = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);

    ring_read(status_word);
    check_status(status_word);
    check_test_goals();
    $display("beam samples %0d, phase steps %0d, blocks %0d, cycles with snap_ready low %0d",
             beam_total, phase_total, block_total, ready_low_cycles);
    if (step_slack < BEAM_DEPTH)
      $display("loop steps: at least %0d beam samples to spare", step_slack);
  endtask

  // GLOBAL TIME LIMIT
  initial begin
    wait (setup_done);
    wait (cycle > cycle_limit);
    fail("watchdog: run time limit reached");
  end

  // STATUS AT THE END
  task automatic check_status(input logic [71:0] word);
    if (word[47:0] !== shadow_expected)
      fail($sformatf("final read: configuration %012h, expected %012h", word[47:0], shadow_expected));
    if (word[55:52] !== 4'd0 || word[71:64] !== 8'd0)
      fail($sformatf("final read: reserved status bits set in %06h", word[71:48]));
    if (word[50] !== phase_lock)
      fail($sformatf("final read: status phase_lock %b, port %b", word[50], phase_lock));
    if (word[63:56] !== 8'(block_total))
      fail($sformatf("final read: block_count %0d, expected %0d", word[63:56], 8'(block_total)));
    if (!clear_sticky_used && word[48] !== dup_expected)
      fail($sformatf("final read: dup_seen %b, expected %b", word[48], dup_expected));
    if (word[71:48] !== status_mem[0][23:0])
      fail($sformatf("final read: status %06h, expected %06h from status.hex", word[71:48],
                     status_mem[0][23:0]));
    $display("final read: status %06h, configuration %012h", word[71:48], word[47:0]);
  endtask

  // TEST GOALS
  task automatic check_test_goals();
    case (case_label)
      "workload": report_figures();
      "phase_step": check_lock();
      "zero_input": check_frequency_hold();
      "config_midblock": check_block_overlap();
      "reset_main":
        if (!offered_at_release)
          fail("no snapshot offered in the first cycle after the main reset release");
      "snapshot_faults": begin
        if (dup_total == 0)
          fail("the case never writes a slot twice");
        if (ready_low_cycles == 0)
          fail("snap_ready never fell, although a frame start met a half still being processed");
      end
      default: ;
    endcase
  endtask

  task automatic report_figures();
    longint span;
    int intervals;
    longint block_cycles;
    int full_blocks;
    real update_cycles;

    // Block 0 starts from an empty buffer, so steady state begins at block 1
    span = 0;
    intervals = 0;
    block_cycles = 0;
    full_blocks = 0;
    for (int b = 1; b < block_total && b < MAX_BLOCKS; b++) begin
      if (block_size[b] != 256)
        continue;
      full_blocks++;
      for (int s = 0; s < 16; s++) begin
        span += subband_last[b][s] - subband_first[b][s];
        intervals += subband_samples[b][s] - 1;
      end
      if (b + 1 < block_total && block_start[b+1] - block_start[b] > block_cycles)
        block_cycles = block_start[b+1] - block_start[b];
    end
    if (full_blocks < 2 || block_cycles == 0)
      fail("workload too short to measure the steady state");
    update_cycles = real'(span) / real'(intervals);
    if (span % intervals == 0)
      $display("FIGURE update_cycles %0d", span / intervals);
    else
      $display("FIGURE update_cycles %0.2f", update_cycles);
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE internal_units %0d", abf_pkg::P);
  endtask

  // Every stretch without lock, from the start or after a loss, must end within lock_within steps
  task automatic check_lock();
    int unlocked;
    int longest;
    if (phase_total == 0 || phase_total > PHASE_DEPTH)
      fail("no phase steps to judge the lock");
    unlocked = 0;
    longest = 0;
    for (int i = 0; i < phase_total; i++) begin
      unlocked = lock_trace[i] ? 0 : unlocked + 1;
      if (unlocked > longest)
        longest = unlocked;
      if (unlocked >= lock_within)
        fail($sformatf("phase_lock low for %0d steps up to step %0d, the limit is %0d",
                       unlocked, i + 1, lock_within));
    end
    if (!lock_trace[phase_total - 1])
      fail("phase_lock low at the last step");
    $display("longest stretch without lock: %0d steps", longest);
  endtask

  task automatic check_frequency_hold();
    logic [31:0] step;
    if (phase_total < 33 || phase_total > PHASE_DEPTH)
      fail("zero_input needs at least 33 phase steps");
    step = phase_trace[phase_total - 32] - phase_trace[phase_total - 33];
    for (int i = phase_total - 32; i < phase_total; i++) begin
      if (phase_trace[i] - phase_trace[i-1] !== step)
        fail($sformatf("phase step %0d moves by %0d, the loop held %0d per frame",
                       i + 1, $signed(phase_trace[i] - phase_trace[i-1]), $signed(step)));
      if (lock_trace[i])
        fail($sformatf("phase_lock high at step %0d with zero input", i + 1));
    end
    $display("frequency held at %0d per frame over the last 32 steps", $signed(step));
  endtask

  // A block that waits for a new configuration drains the old one first, so it must take longer
  task automatic check_block_overlap();
    longint interval;
    longint longest_plain;
    longint shortest_waiting;
    int first;
    int next;
    string note;
    bit waiting;
    bit near;
    longest_plain = 0;
    shortest_waiting = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int b = 1; b < block_total && b < MAX_BLOCKS; b++) begin
      if (block_size[b-1] != 256)
        continue;
      interval = block_start[b] - block_start[b-1];
      first = block_first_beam[b-1];
      next = block_first_beam[b];

      // A write started in block b-1 up to the margin waits at block b, one later is undecided
      waiting = 1'b0;
      near = 1'b0;
      for (int w = 0; w < write_total && w < RING_DEPTH; w++) begin
        if (write_beams[w] >= first && write_beams[w] <= next - WRITE_MARGIN)
          waiting = 1'b1;
        else if ((write_beams[w] > next - WRITE_MARGIN && write_beams[w] < next) ||
                 (write_beams[w] > first - WRITE_MARGIN && write_beams[w] < first))
          near = 1'b1;
      end

      note = "";
      if (waiting) begin
        note = ", configuration waiting";
        if (interval < shortest_waiting)
          shortest_waiting = interval;
      end else if (near) begin
        note = ", not judged";
      end else if (interval > longest_plain) begin
        longest_plain = interval;
      end
      $display("block %0d to block %0d: %0d cycles%s", b - 1, b, interval, note);
    end
    if (longest_plain == 0 || shortest_waiting == 64'h7FFF_FFFF_FFFF_FFFF)
      fail("config_midblock needs full blocks both with and without a waiting configuration");
    if (longest_plain >= shortest_waiting)
      fail($sformatf("no overlap kept: a plain block boundary takes %0d cycles, one with a waiting configuration %0d",
                     longest_plain, shortest_waiting));
  endtask

endmodule
