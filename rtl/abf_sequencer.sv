// Sequencer: the 36-cycle modulo schedule, snapshot issue, factor swap, block boundaries and output credits.
module abf_sequencer
  import abf_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         clk,
  input  logic         core_clk,              // clk gated by advance
  input  logic         rst_n,
  // read-back stream
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [3:0]   rb_subband,
  input  logic [3:0]   rb_frame,
  input  logic         rb_block_first,
  input  logic         rb_block_last,
  input  logic         rb_subband_last,
  // configuration
  input  block_config_t cfg_word,
  input  logic         cfg_new,
  output logic         cfg_taken,
  output block_config_t cfg_active,
  output logic [1:0]   issue_input_shift,     // input scaling of the snapshot that issues
  // carrier tracker
  output logic         trk_block_start,
  output logic         trk_rotate_request,
  output logic [3:0]   trk_rotate_frame,
  input  logic         trk_rotate_valid,
  input  logic [15:0]  trk_cos,
  input  logic [15:0]  trk_sin,
  input  logic         trk_idle,
  input  logic [CORE_TAG_W-1:0] phase_tag,
  output logic [15:0]  phase_cos,
  output logic [15:0]  phase_sin,
  // output credits
  input  logic [3:0]   fifo_count,
  input  logic         beam_push,             // core clock
  // factor store first visits
  output logic         commit_valid,
  output logic         commit_first,
  output logic [3:0]   commit_subband,
  input  logic         commit_init,
  // stall and issue
  output logic         advance,
  output logic         issue,                 // the committed snapshot enters at the end of this cycle
  output logic [CORE_SLOT_W-1:0] issue_slot,
  // internal unit operation tokens, one per unit
  output logic [P-1:0]      op_valid,
  output logic [P-1:0]      op_weight,
  output logic [P-1:0]      op_load,
  output logic [P-1:0]      op_init,
  output logic [P-1:0]      op_write_back,
  output logic [P-1:0][5:0] op_index,         // index in the unit
  output logic [P-1:0][5:0] op_global,       // index among the 36 terms
  output logic [P-1:0][2:0] op_row,
  output logic [P-1:0][2:0] op_column,
  output logic [P-1:0][CORE_SLOT_W-1:0] op_slot,
  output logic [P-1:0][3:0] op_subband,
  // boundary row start
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic         row_write_back,
  output logic [3:0]   row_subband,
  // diagonal load
  output logic         load_valid,
  output logic [2:0]   load_row,
  output logic         load_init,
  output logic [3:0]   load_subband,
  // combiner product token, P products from row P * product_index on
  output logic         product_valid,
  output logic [2:0]   product_index,
  output logic [CORE_SLOT_W-1:0] product_slot,
  output logic         product_load,
  output logic         product_init,
  output logic [3:0]   product_subband,
  output logic [3:0]   product_frame,
  output logic         product_subband_last,
  output logic         product_block_last,
  output logic [CORE_TAG_W-1:0] product_phase_tag,
  output logic         block_event
);

  localparam int PERIOD = 36 / P;
  localparam int ARRAY_SLOTS = CORE_ARRAY_SLOTS;
  localparam int TAGS = CORE_TAGS;
  localparam int AGES = P == 1 ? 4 : 8;            // periods that a snapshot's operations span
  localparam logic [5:0] LAST_SLOT = 6'(PERIOD - 1);
  localparam logic [5:0] COMMIT_FIRST = 6'd1;
  localparam logic [5:0] COMMIT_LAST = P == 1 ? 6'd22 : 6'd4;  // before the first diagonal load of age -1
  localparam logic [5:0] DEROTATE_SLOT = P == 1 ? 6'd2 : 6'd1; // the combiner takes Cos and Sin here

  typedef struct packed {
    logic       valid;
    logic [3:0] subband;
    logic [3:0] frame;
    logic       first;                             // loads the sub-band's terms
    logic       last;                              // writes the sub-band's terms back
    logic       init;                              // first visit: the initial triangle
    logic       block_first;
    logic       block_last;
    logic [CORE_SLOT_W-1:0] slot;                  // innovation array slot
    logic [CORE_TAG_W-1:0]  tag;                   // cos and sin entry
  } snapshot_t;

  // SCHEDULE TABLES
  // Each event is a pair (age, item): age a is the snapshot issued a periods ago, and
  // age -1 the committed one, which issues at the end of this period. Ages are stored plus one.
  function automatic logic [15:0] internal_slot(input logic [5:0] slot, input int unit);
    // {age + 1, term in the unit, term}
    logic [31:0] entry;
    if (P == 1) begin
      case (slot)
        6'd0:  entry = {16'd0, 4'd3, 6'd25, 6'd25};
        6'd1:  entry = {16'd0, 4'd1, 6'd1, 6'd1};
        6'd2:  entry = {16'd0, 4'd1, 6'd2, 6'd2};
        6'd3:  entry = {16'd0, 4'd1, 6'd3, 6'd3};
        6'd4:  entry = {16'd0, 4'd1, 6'd4, 6'd4};
        6'd5:  entry = {16'd0, 4'd1, 6'd5, 6'd5};
        6'd6:  entry = {16'd0, 4'd1, 6'd6, 6'd6};
        6'd7:  entry = {16'd0, 4'd1, 6'd0, 6'd0};
        6'd8:  entry = {16'd0, 4'd2, 6'd19, 6'd19};
        6'd9:  entry = {16'd0, 4'd2, 6'd20, 6'd20};
        6'd10: entry = {16'd0, 4'd2, 6'd18, 6'd18};
        6'd11: entry = {16'd0, 4'd2, 6'd21, 6'd21};
        6'd12: entry = {16'd0, 4'd4, 6'd29, 6'd29};
        6'd13: entry = {16'd0, 4'd3, 6'd27, 6'd27};
        6'd14: entry = {16'd0, 4'd4, 6'd30, 6'd30};
        6'd15: entry = {16'd0, 4'd4, 6'd31, 6'd31};
        6'd16: entry = {16'd0, 4'd4, 6'd28, 6'd28};
        6'd17: entry = {16'd0, 4'd1, 6'd8, 6'd8};
        6'd18: entry = {16'd0, 4'd1, 6'd9, 6'd9};
        6'd19: entry = {16'd0, 4'd1, 6'd10, 6'd10};
        6'd20: entry = {16'd0, 4'd1, 6'd7, 6'd7};
        6'd21: entry = {16'd0, 4'd1, 6'd11, 6'd11};
        6'd22: entry = {16'd0, 4'd1, 6'd12, 6'd12};
        6'd23: entry = {16'd0, 4'd2, 6'd22, 6'd22};
        6'd24: entry = {16'd0, 4'd2, 6'd23, 6'd23};
        6'd25: entry = {16'd0, 4'd2, 6'd24, 6'd24};
        6'd26: entry = {16'd0, 4'd4, 6'd32, 6'd32};
        6'd27: entry = {16'd0, 4'd4, 6'd33, 6'd33};
        6'd28: entry = {16'd0, 4'd4, 6'd34, 6'd34};
        6'd29: entry = {16'd0, 4'd4, 6'd35, 6'd35};
        6'd30: entry = {16'd0, 4'd1, 6'd14, 6'd14};
        6'd31: entry = {16'd0, 4'd1, 6'd15, 6'd15};
        6'd32: entry = {16'd0, 4'd1, 6'd16, 6'd16};
        6'd33: entry = {16'd0, 4'd1, 6'd13, 6'd13};
        6'd34: entry = {16'd0, 4'd1, 6'd17, 6'd17};
        default: entry = {16'd0, 4'd2, 6'd26, 6'd26};
      endcase
    end else begin
      // {unit 0, unit 1}
      case (slot)
        6'd0:  entry = {4'd3, 6'd9, 6'd17, 4'd2, 6'd6, 6'd12};
        6'd1:  entry = {4'd3, 6'd6, 6'd13, 4'd1, 6'd0, 6'd1};
        6'd2:  entry = {4'd1, 6'd1, 6'd2, 4'd1, 6'd1, 6'd3};
        6'd3:  entry = {4'd1, 6'd2, 6'd4, 4'd2, 6'd3, 6'd7};
        6'd4:  entry = {4'd1, 6'd3, 6'd6, 4'd1, 6'd2, 6'd5};
        6'd5:  entry = {4'd1, 6'd0, 6'd0, 4'd8, 6'd14, 6'd28};
        6'd6:  entry = {4'd8, 6'd14, 6'd29, 4'd8, 6'd15, 6'd30};
        6'd7:  entry = {4'd8, 6'd15, 6'd31, 4'd5, 6'd13, 6'd26};
        6'd8:  entry = {4'd8, 6'd16, 6'd32, 4'd8, 6'd16, 6'd33};
        6'd9:  entry = {4'd4, 6'd12, 6'd24, 4'd4, 6'd11, 6'd23};
        6'd10: entry = {4'd8, 6'd17, 6'd34, 4'd8, 6'd17, 6'd35};
        6'd11: entry = {4'd6, 6'd13, 6'd27, 4'd3, 6'd9, 6'd19};
        6'd12: entry = {4'd3, 6'd10, 6'd21, 4'd3, 6'd10, 6'd20};
        6'd13: entry = {4'd2, 6'd7, 6'd14, 4'd5, 6'd12, 6'd25};
        6'd14: entry = {4'd2, 6'd8, 6'd16, 4'd2, 6'd7, 6'd15};
        6'd15: entry = {4'd4, 6'd11, 6'd22, 4'd1, 6'd4, 6'd8};
        6'd16: entry = {4'd1, 6'd4, 6'd9, 4'd1, 6'd5, 6'd10};
        default: entry = {4'd1, 6'd5, 6'd11, 4'd3, 6'd8, 6'd18};
      endcase
    end
    return P == 1 || unit == 1 ? entry[15:0] : entry[31:16];
  endfunction

  function automatic logic [7:0] row_slot(input logic [5:0] slot);
    // {valid, age + 1, row}
    if (P == 1) begin
      case (slot)
        6'd35: return {1'b1, 4'd0, 3'd0};
        6'd15: return {1'b1, 4'd1, 3'd1};
        6'd28: return {1'b1, 4'd1, 3'd2};
        6'd5:  return {1'b1, 4'd2, 3'd3};
        6'd18: return {1'b1, 4'd2, 3'd4};
        6'd31: return {1'b1, 4'd2, 3'd5};
        6'd8:  return {1'b1, 4'd3, 3'd6};
        6'd21: return {1'b1, 4'd3, 3'd7};
        default: return '0;
      endcase
    end
    case (slot)
      6'd17: return {1'b1, 4'd0, 3'd0};
      6'd13: return {1'b1, 4'd1, 3'd1};
      6'd11: return {1'b1, 4'd2, 3'd2};
      6'd9:  return {1'b1, 4'd3, 3'd3};
      6'd7:  return {1'b1, 4'd4, 3'd4};
      6'd5:  return {1'b1, 4'd5, 3'd5};
      6'd3:  return {1'b1, 4'd6, 3'd6};
      6'd1:  return {1'b1, 4'd7, 3'd7};
      default: return '0;
    endcase
  endfunction

  function automatic logic [7:0] load_slot(input logic [5:0] slot);
    // {valid, age + 1, row}
    if (P == 1) begin
      case (slot)
        6'd24: return {1'b1, 4'd0, 3'd0};
        6'd26: return {1'b1, 4'd0, 3'd1};
        6'd1:  return {1'b1, 4'd1, 3'd2};
        6'd14: return {1'b1, 4'd1, 3'd3};
        6'd34: return {1'b1, 4'd1, 3'd4};
        6'd13: return {1'b1, 4'd2, 3'd5};
        6'd16: return {1'b1, 4'd2, 3'd6};
        6'd2:  return {1'b1, 4'd3, 3'd7};
        default: return '0;
      endcase
    end
    case (slot)
      6'd6:  return {1'b1, 4'd0, 3'd0};
      6'd2:  return {1'b1, 4'd1, 3'd1};
      6'd4:  return {1'b1, 4'd1, 3'd2};
      6'd15: return {1'b1, 4'd2, 3'd3};
      6'd14: return {1'b1, 4'd2, 3'd4};
      6'd12: return {1'b1, 4'd4, 3'd5};
      6'd0:  return {1'b1, 4'd5, 3'd6};
      6'd16: return {1'b1, 4'd5, 3'd7};
      default: return '0;
    endcase
  endfunction

  function automatic logic [7:0] product_slot_entry(input logic [5:0] slot);
    // {valid, age + 1, first row / P}
    if (P == 1) begin
      case (slot)
        6'd18: return {1'b1, 4'd3, 3'd0};
        6'd20: return {1'b1, 4'd3, 3'd1};
        6'd21: return {1'b1, 4'd3, 3'd2};
        6'd23: return {1'b1, 4'd3, 3'd3};
        6'd28: return {1'b1, 4'd3, 3'd4};
        6'd29: return {1'b1, 4'd3, 3'd5};
        6'd30: return {1'b1, 4'd3, 3'd6};
        6'd31: return {1'b1, 4'd3, 3'd7};
        default: return '0;
      endcase
    end
    case (slot)
      6'd9:  return {1'b1, 4'd7, 3'd0};
      6'd10: return {1'b1, 4'd7, 3'd1};
      6'd11: return {1'b1, 4'd7, 3'd2};
      6'd12: return {1'b1, 4'd7, 3'd3};
      default: return '0;
    endcase
  endfunction

  // Term t < 28 is U_ij in row-major order, t >= 28 is W_(t-28)
  function automatic logic [6:0] term_position(input logic [5:0] term);
    // {weight, row, column}
    logic [6:0] position;
    int         index;
    position = {1'b1, 3'(term - 6'd28), 3'd0};
    index = 0;
    for (int i = 0; i < 7; i++)
      for (int j = i + 1; j < 8; j++) begin
        if (index == int'(term))
          position = {1'b0, 3'(i), 3'(j)};
        index++;
      end
    return position;
  endfunction

  // SLOT COUNTER AND HISTORY
  logic [5:0]  slot;
  snapshot_t [AGES-1:0] history;
  snapshot_t   committed;
  logic [CORE_SLOT_W-1:0] next_array_slot;
  logic [CORE_TAG_W-1:0]  next_tag;
  logic        next_first;
  logic        first;                               // the committing snapshot loads its sub-band
  logic [3:0]  previous_subband;                    // sub-band of the latest committed snapshot
  logic        previous_valid;
  logic [3:0]  outstanding;                         // issued snapshots whose beam is not yet pushed
  logic        drained;
  logic        commit;

  // With P > 1 the first snapshot of a sub-band follows an idle period. The factor store
  // then serves the reads of one snapshot and the writes of one other at a time, so a
  // snapshot that swaps waits while another that reads, or another that writes, is still
  // in the wavefront. Only sub-bands of fewer than eight snapshots meet this wait.
  logic reading;
  logic writing;

  always_comb begin
    reading = 1'b0;
    writing = 1'b0;
    for (int a = 0; a < AGES; a++) begin
      reading = reading || (history[a].valid && history[a].first);
      writing = writing || (history[a].valid && history[a].last);
    end
  end

  assign issue = slot == LAST_SLOT && committed.valid
               && !(committed.block_first && trk_rotate_request)
               && !(P > 1 && committed.first && history[0].valid)
               && !(P > 1 && ((committed.first && reading) || (committed.last && writing)));
  assign issue_slot = next_array_slot;

  // The shift is taken a cycle ahead of the issue, for its fanout. A block's configuration
  // is loaded when its first snapshot commits, at least 13 cycles before that snapshot issues.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_input_shift <= 2'd1;
    else
      issue_input_shift <= cfg_active.input_shift;
  end

  always_comb begin
    drained = !committed.valid;
    for (int a = 0; a < AGES; a++)
      drained = drained && !history[a].valid;
  end

  assign commit = !committed.valid && rb_valid && slot >= COMMIT_FIRST && slot <= COMMIT_LAST
               && outstanding + fifo_count < 4'(FIFO_DEPTH)
               && !(rb_block_first && cfg_new && !(drained && trk_idle));

  // A block that starts with the sub-band that ended the previous one carries on without a
  // swap. Its first snapshot would otherwise read W0 and W4 to W7 for the combiner from the
  // factor store before the old block's last snapshot has written them back.
  assign first = next_first && !(previous_valid && rb_subband == previous_subband);

  assign commit_valid = commit;
  assign commit_first = first;
  assign commit_subband = rb_subband;

  // NEXT STATE
  // The event decode below works on the next state, so that every token leaves from a flop.
  logic [5:0]           slot_following;
  snapshot_t [AGES-1:0] history_following;
  snapshot_t            committed_following;

  always_comb begin
    slot_following = slot == LAST_SLOT ? '0 : slot + 6'd1;
    history_following = history;
    if (slot == LAST_SLOT) begin
      history_following[0] = issue ? committed : '0;
      for (int a = 1; a < AGES; a++)
        history_following[a] = history[a-1];
    end
    committed_following = committed;
    if (issue) begin
      committed_following.valid = 1'b0;
    end else if (commit) begin
      committed_following.valid = 1'b1;
      committed_following.subband = rb_subband;
      committed_following.frame = rb_frame;
      committed_following.first = first;
      committed_following.last = rb_subband_last;
      committed_following.init = commit_init;
      committed_following.block_first = rb_block_first;
      committed_following.block_last = rb_block_last;
      committed_following.slot = next_array_slot;
      committed_following.tag = next_tag;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      history <= '0;
      committed <= '0;
      next_array_slot <= '0;
      next_tag <= '0;
      next_first <= 1'b1;
      previous_subband <= '0;
      previous_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      slot <= slot_following;
      history <= history_following;
      committed <= committed_following;
      if (issue) begin
        next_array_slot <= next_array_slot == CORE_SLOT_W'(ARRAY_SLOTS - 1) ? '0 : next_array_slot + 1'b1;
        next_tag <= next_tag + 1'b1;
      end else if (commit) begin
        next_first <= rb_subband_last;
        previous_subband <= rb_subband;
        previous_valid <= 1'b1;
      end
      outstanding <= outstanding + 4'(issue) - 4'(beam_push);
    end
  end

  // EVENT DECODE
  // Each event takes only the fields it needs from its snapshot.
  localparam int AGE_W = $clog2(AGES);

  /* verilator lint_off UNUSEDSIGNAL */
  snapshot_t  row_snapshot;
  snapshot_t  load_snapshot;
  snapshot_t  product_snapshot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] row_entry;
  logic [7:0] load_entry;
  logic [7:0] product_entry;
  logic       row_issue;                             // the row token is row 0 of the issuing snapshot

  for (genvar unit = 0; unit < P; unit++) begin : unit_event
    logic [15:0] entry;
    logic [6:0]  position;
    /* verilator lint_off UNUSEDSIGNAL */
    snapshot_t   snapshot;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry = internal_slot(slot_following, unit);
    assign snapshot = entry[15:12] == 4'd0 ? committed_following : history_following[AGE_W'(entry[15:12] - 4'd1)];
    assign position = term_position(entry[5:0]);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_valid[unit] <= 1'b0;
        op_index[unit] <= '0;
        op_global[unit] <= '0;
        op_weight[unit] <= 1'b0;
        op_row[unit] <= '0;
        op_column[unit] <= '0;
        op_load[unit] <= 1'b0;
        op_init[unit] <= 1'b0;
        op_write_back[unit] <= 1'b0;
        op_slot[unit] <= '0;
        op_subband[unit] <= '0;
      end else begin
        op_valid[unit] <= snapshot.valid;
        op_index[unit] <= entry[11:6];
        op_global[unit] <= entry[5:0];
        op_weight[unit] <= position[6];
        op_row[unit] <= position[5:3];
        op_column[unit] <= position[2:0];
        op_load[unit] <= snapshot.first;
        op_init[unit] <= snapshot.init;
        op_write_back[unit] <= snapshot.last;
        op_slot[unit] <= snapshot.slot;
        op_subband[unit] <= snapshot.subband;
      end
    end
  end

  assign row_entry = row_slot(slot_following);
  assign load_entry = load_slot(slot_following);
  assign product_entry = product_slot_entry(slot_following);
  assign row_snapshot = row_entry[6:3] == 4'd0 ? committed_following : history_following[AGE_W'(row_entry[6:3] - 4'd1)];
  assign load_snapshot = load_entry[6:3] == 4'd0 ? committed_following : history_following[AGE_W'(load_entry[6:3] - 4'd1)];
  assign product_snapshot = product_entry[6:3] == 4'd0 ? committed_following
                                                        : history_following[AGE_W'(product_entry[6:3] - 4'd1)];

  logic row_token;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_token <= 1'b0;
      row_issue <= 1'b0;
      row_index <= '0;
      row_write_back <= 1'b0;
      row_subband <= '0;
      load_valid <= 1'b0;
      load_row <= '0;
      load_init <= 1'b0;
      load_subband <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
      product_slot <= '0;
      product_load <= 1'b0;
      product_init <= 1'b0;
      product_subband <= '0;
      product_frame <= '0;
      product_subband_last <= 1'b0;
      product_block_last <= 1'b0;
      product_phase_tag <= '0;
    end else begin
      row_token <= row_entry[7] && (row_entry[6:3] == 4'd0 || row_snapshot.valid);
      row_issue <= row_entry[6:3] == 4'd0;
      row_index <= row_entry[2:0];
      row_write_back <= row_snapshot.last;
      row_subband <= row_snapshot.subband;
      load_valid <= load_entry[7] && load_snapshot.valid && load_snapshot.first;
      load_row <= load_entry[2:0];
      load_init <= load_snapshot.init;
      load_subband <= load_snapshot.subband;
      product_valid <= product_entry[7] && product_snapshot.valid;
      product_index <= product_entry[2:0];
      product_slot <= product_snapshot.slot;
      product_load <= product_snapshot.first;
      product_init <= product_snapshot.init;
      product_subband <= product_snapshot.subband;
      product_frame <= product_snapshot.frame;
      product_subband_last <= product_snapshot.last;
      product_block_last <= product_snapshot.block_last;
      product_phase_tag <= product_snapshot.tag;
    end
  end

  // Row 0 starts with the issue itself, which is decided in its own cycle
  assign row_valid = row_token && (!row_issue || issue);

  // READ AND BLOCK START
  // A block's first snapshot is read when it issues, so the tracker's block start follows
  // the read, and rotation requests of the old block are all answered.
  assign rb_ready = issue && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_block_start <= 1'b0;
      block_event <= 1'b0;
    end else begin
      trk_block_start <= rb_ready && committed.block_first;
      block_event <= rb_ready && committed.block_first;
    end
  end

  // CONFIGURATION
  // A waiting word is taken, and released in the crossing, in the cycle in which the block's
  // first snapshot commits. That snapshot commits only once the old block has left the array
  // and the tracker, so nothing of the old block reads the new word. A word captured in that
  // cycle or later waits for the next block.
  assign cfg_taken = commit && rb_block_first && cfg_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_active <= block_fields(CONFIG_DEFAULT);
    else if (cfg_taken)
      cfg_active <= cfg_word;
  end

  // ROTATION REQUESTS
  // One request at a time, in issue order. The answers wait in one entry per tag.
  logic [CORE_TAG_W:0]   issued_count;
  logic [CORE_TAG_W:0]   answered_count;
  logic [CORE_TAG_W-1:0] answered_tag;
  logic [3:0]      request_frame [TAGS];
  logic [15:0]     cos_entry [TAGS];
  logic [15:0]     sin_entry [TAGS];
  logic [TAGS-1:0] phase_ready;

  // Counts run one bit wider than the tags
  assign answered_tag = answered_count[CORE_TAG_W-1:0];

  assign trk_rotate_request = issued_count != answered_count;
  assign trk_rotate_frame = request_frame[answered_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_count <= '0;
      answered_count <= '0;
      phase_ready <= '0;
    end else begin
      if (rb_ready) begin
        issued_count <= issued_count + 1'b1;
        phase_ready[committed.tag] <= 1'b0;
      end
      if (trk_rotate_valid) begin
        answered_count <= answered_count + 1'b1;
        phase_ready[answered_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_ready)
      request_frame[committed.tag] <= committed.frame;
    if (trk_rotate_valid) begin
      cos_entry[answered_tag] <= trk_cos;
      sin_entry[answered_tag] <= trk_sin;
    end
  end

  assign phase_cos = cos_entry[phase_tag];
  assign phase_sin = sin_entry[phase_tag];

  // STALL
  // The whole core holds while the oldest snapshot's derotation waits for its Cos and Sin.
  logic [5:0] slot_next;
  logic [CORE_TAG_W-1:0] wait_tag;
  logic       ready_next;

  assign slot_next = advance ? (slot == LAST_SLOT ? '0 : slot + 6'd1) : slot;
  assign wait_tag = history[AGES-1].tag;
  assign ready_next = phase_ready[wait_tag] || (trk_rotate_valid && answered_tag == wait_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b1;
    else
      advance <= !(slot_next == DEROTATE_SLOT && history[AGES-1].valid && !ready_next);
  end

  // INVARIANTS
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!running) !(trk_rotate_valid && !trk_rotate_request));
  assert property (@(posedge clk) disable iff (!running) !(rb_ready && !rb_valid));

endmodule
