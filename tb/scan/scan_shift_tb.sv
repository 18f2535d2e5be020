// Shift test of the nine scan chains of the abf netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int PATTERN_BITS = 256;     // compared on every chain after its flush
  localparam int MAX_SHIFTS = 16384;
  localparam realtime HALF_PERIOD = 20.0;
  localparam realtime RING_OFFSET = 13.0;
  localparam logic [15:0] HEAD = 16'b0011_0100_1011_1000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic snap_valid = 1'b0;
  logic [191:0] snap_data = '0;
  logic [3:0] snap_subband = '0;
  logic snap_frame_start = 1'b0;
  logic beam_ready = 1'b0;
  logic ring_si = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  wire snap_ready, beam_valid, phase_valid, phase_lock, ring_so;
  wire [31:0] beam_data, phase_value;
  wire [3:0] beam_subband, beam_frame;

  int length [CHAINS];
  bit invert [CHAINS];
  int shifts = 0;
  logic pattern [CHAINS][0:MAX_SHIFTS];
  logic observed [CHAINS][0:MAX_SHIFTS];

  // DEVICE
  // Shift mode holds the resets released, since scan_mode takes them straight from the pins.
  abf dut (
    .clk(clk), .rst_n(1'b1), .snap_valid(snap_valid), .snap_ready(snap_ready),
    .snap_data(snap_data), .snap_subband(snap_subband), .snap_frame_start(snap_frame_start),
    .beam_valid(beam_valid), .beam_ready(beam_ready), .beam_data(beam_data),
    .beam_subband(beam_subband), .beam_frame(beam_frame), .phase_valid(phase_valid),
    .phase_value(phase_value), .phase_lock(phase_lock), .ring_clk(ring_clk),
    .ring_rst_n(1'b1), .ring_si(ring_si), .ring_so(ring_so),
    .ring_capture(ring_capture), .ring_update(ring_update), .scan_en(1'b1),
    .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    #HALF_PERIOD;
    forever #HALF_PERIOD clk = ~clk;
  end

  initial begin
    #(HALF_PERIOD + RING_OFFSET);
    forever #HALF_PERIOD ring_clk = ~ring_clk;
  end

  // PATTERNS
  // A fixed head with 0011, lone ones and lone zeros, then a PRBS-15 seeded per chain, so that
  // a chain that is one flop off or crossed with another never matches.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] state;
      state = 15'(1 + 2731 * chain);
      for (int index = 0; index <= shifts; index++) begin
        if (index < 16) begin
          pattern[chain][index] = HEAD[15 - index];
        end else begin
          pattern[chain][index] = state[14];
          state = {state[13:0], state[14] ^ state[13]};
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge of the chain's own clock, so
  // observed[n] holds scan_out after n rising edges.
  task automatic shift_main();
    for (int chain = 0; chain < RING_CHAIN; chain++) begin
      scan_in[chain] = pattern[chain][0];
      observed[chain][0] = scan_out[chain];
    end
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < RING_CHAIN; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
        scan_in[chain] = pattern[chain][edge_count];
      end
      // Functional inputs toggle throughout, and must not reach the chains
      snap_valid = 1'($urandom);
      snap_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      snap_subband = 4'($urandom);
      snap_frame_start = 1'($urandom);
      beam_ready = 1'($urandom);
    end
  endtask

  task automatic shift_ring();
    scan_in[RING_CHAIN] = pattern[RING_CHAIN][0];
    observed[RING_CHAIN][0] = scan_out[RING_CHAIN];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge ring_clk);
      observed[RING_CHAIN][edge_count] = scan_out[RING_CHAIN];
      scan_in[RING_CHAIN] = pattern[RING_CHAIN][edge_count];
      ring_si = 1'($urandom);
      ring_capture = 1'($urandom);
      ring_update = 1'($urandom);
    end
  endtask

  // CHECKS
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int index = delay; index <= shifts; index++)
      if (observed[chain][index] !== (pattern[chain][index - delay] ^ invert[chain]))
        count++;
    return count;
  endfunction

  function automatic bit check_chain(int chain);
    int count;
    int first;
    if (length[chain] <= 0) begin
      $display("SCAN FAIL: chain %0d has no traced length and was not checked", chain);
      return 0;
    end
    count = mismatches(chain, length[chain]);
    if (count == 0) begin
      $display("SCAN chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain],
               shifts - length[chain] + 1);
      return 1;
    end
    first = length[chain];
    while (observed[chain][first] === (pattern[chain][first - length[chain]] ^ invert[chain]))
      first++;
    $display("SCAN FAIL: scan_out[%0d] differs in %0d of %0d bits, first after %0d shifts (expected %b, got %b)",
             chain, count, shifts - length[chain] + 1, first,
             pattern[chain][first - length[chain]] ^ invert[chain], observed[chain][first]);
    for (int delay = 0; delay <= shifts - PATTERN_BITS / 2; delay++)
      if (mismatches(chain, delay) == 0) begin
        $display("SCAN FAIL: chain %0d shifts through %0d flops, the netlist trace gives %0d",
                 chain, delay, length[chain]);
        break;
      end
    return 0;
  endfunction

  initial begin
    int passed;
    string path;
    int file;
    int chain;
    int flops;
    int inverting;

    // Traced chains, one line each: chain, flops, 1 if the chain inverts
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      invert[index] = 1'b0;
    end
    file = 0;
    if ($value$plusargs("chains=%s", path))
      file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: no chain file, give +chains=PATH");
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverting) == 3)
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        invert[chain] = inverting != 0;
        if (flops > shifts)
          shifts = flops;
      end
    $fclose(file);
    shifts += PATTERN_BITS;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts do not fit the bench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end
    make_patterns();

    fork
      shift_main();
      shift_ring();
    join

    passed = 0;
    for (int index = 0; index < CHAINS; index++)
      passed += check_chain(index);
    if (passed == CHAINS)
      $display("SCAN PASS: %0d chains, %0d shifts at %0.0f ns", CHAINS, shifts, 2 * HALF_PERIOD);
    else
      $display("SCAN FAIL: %0d of %0d chains failed", CHAINS - passed, CHAINS);
    $finish;
  end

endmodule
