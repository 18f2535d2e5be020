// Shared sizes, configuration and status words of the abf block.
package abf_pkg;

  // SIZING
  localparam int P = 1;                       // internal rotation units
  localparam int ANTENNAS = 8;
  localparam int SUBBANDS = 16;
  localparam int FRAMES = 16;
  localparam int TERMS_PER_UNIT = 36 / P;     // off-diagonal terms and weights per internal unit
  localparam int FACTOR_WORDS = 15;           // factor-store addresses per sub-band

  // WORD LENGTHS
  localparam int SAMPLE_W = 12;               // antenna input component
  localparam int X_W = 16;                    // innovation component
  localparam int TERM_W = 24;                 // stored term component
  localparam int LIKE_W = 16;                 // likelihood weight
  localparam int MANT_W = 16;                 // reciprocal mantissa
  localparam int Y_W = 16;                    // beam sample and reference component
  localparam int PHASE_W = 32;                // phase and frequency words
  localparam int ACC_W = 24;                  // pilot correlation accumulator component
  localparam int RING_W = 72;
  localparam int CONFIG_W = 48;
  localparam int STATUS_W = 24;

  localparam logic [TERM_W-1:0] DIAG_INIT = 24'd256;
  localparam logic [15:0] PILOT_REAL_BITS = 16'h8D2B;
  localparam logic [15:0] PILOT_IMAG_BITS = 16'h4E71;
  localparam logic [15:0] CORDIC_GAIN_INV = 16'd19898;
  localparam logic [15:0] LOCK_WINDOW = 16'd2048;
  localparam int LOCK_FRAMES = 8;

  // CONFIGURATION WORD (ring bits 47:0)
  typedef struct packed {
    logic       reserved_47;
    logic       clear_sticky;
    logic       round_enable;
    logic [9:0] reserved_44_35;
    logic [7:0] corr_threshold;
    logic [3:0] ki_shift;
    logic [2:0] kp_shift;
    logic [15:0] pilot_mask;
    logic [1:0] input_shift;
    logic [1:0] forget_shift;
  } config_t;

  // reserved, clear_sticky, round_enable, reserved, corr_threshold, ki_shift, kp_shift, pilot_mask, input_shift, forget_shift
  localparam config_t CONFIG_DEFAULT = {1'b0, 1'b0, 1'b0, 10'd0, 8'd16, 4'd6, 3'd2, 16'h8421, 2'd1, 2'd2};

  // BLOCK CONFIGURATION (ring bits 34:0)
  // The fields that take effect at the first read of a block, the only ones that leave the
  // configuration crossing
  typedef struct packed {
    logic [7:0] corr_threshold;
    logic [3:0] ki_shift;
    logic [2:0] kp_shift;
    logic [15:0] pilot_mask;
    logic [1:0] input_shift;
    logic [1:0] forget_shift;
  } block_config_t;

  function automatic block_config_t block_fields(input config_t word);
    block_fields.corr_threshold = word.corr_threshold;
    block_fields.ki_shift = word.ki_shift;
    block_fields.kp_shift = word.kp_shift;
    block_fields.pilot_mask = word.pilot_mask;
    block_fields.input_shift = word.input_shift;
    block_fields.forget_shift = word.forget_shift;
  endfunction

  // STATUS WORD (ring bits 71:48)
  typedef struct packed {
    logic [7:0] reserved_71_64;
    logic [7:0] block_count;
    logic [3:0] reserved_55_52;
    logic       round_active;
    logic       phase_lock;
    logic       sat_seen;
    logic       dup_seen;
  } status_t;

  // FORGETTING SHIFT
  function automatic logic [3:0] forget_k(input logic [1:0] field);
    case (field)
      2'd0: forget_k = 4'd4;
      2'd1: forget_k = 4'd5;
      2'd2: forget_k = 4'd6;
      default: forget_k = 4'd8;
    endcase
  endfunction

  // PILOT SYMBOL, 1 MEANS -1
  function automatic logic [1:0] pilot_signs(input logic [3:0] subband, input logic [3:0] frame);
    logic [3:0] index;
    index = 4'(5 * subband + 3 * frame);
    pilot_signs = {PILOT_REAL_BITS[index], PILOT_IMAG_BITS[index]};
  endfunction

  // CORDIC ANGLES, 2^-16 TURN
  function automatic logic [15:0] cordic_atan(input logic [3:0] step);
    case (step)
      4'd0: cordic_atan = 16'd8192;
      4'd1: cordic_atan = 16'd4836;
      4'd2: cordic_atan = 16'd2555;
      4'd3: cordic_atan = 16'd1297;
      4'd4: cordic_atan = 16'd651;
      4'd5: cordic_atan = 16'd326;
      4'd6: cordic_atan = 16'd163;
      4'd7: cordic_atan = 16'd81;
      4'd8: cordic_atan = 16'd41;
      4'd9: cordic_atan = 16'd20;
      4'd10: cordic_atan = 16'd10;
      4'd11: cordic_atan = 16'd5;
      4'd12: cordic_atan = 16'd3;
      4'd13: cordic_atan = 16'd1;
      4'd14: cordic_atan = 16'd1;
      default: cordic_atan = 16'd0;
    endcase
  endfunction

  // CORE
  localparam int CORE_ARRAY_SLOTS = P == 1 ? 3 : 7;  // snapshots between issue and their last product
  localparam int CORE_TAGS = P == 1 ? 4 : 8;         // snapshots between issue and their derotation
  localparam int CORE_SLOT_W = $clog2(CORE_ARRAY_SLOTS);
  localparam int CORE_TAG_W = $clog2(CORE_TAGS);

endpackage
