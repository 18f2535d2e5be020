// Iterative vectoring CORDIC giving the angle and scaled magnitude of a correlation.
module abf_cordic_vector
  import abf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] real_in,
  input  logic [23:0] imag_in,
  output logic        done,
  output logic [15:0] angle,
  output logic [26:0] magnitude
);

  logic       busy;
  logic       adding;                  // the next edge adds the registered operands
  logic       loading;                 // the pre-rotation is being added
  logic [3:0] step;

  logic [26:0] x;
  logic [26:0] y;
  logic [15:0] z;
  logic [26:0] x_operand;
  logic [26:0] y_operand;
  logic        x_carry;
  logic        y_carry;
  logic        negative_y;
  logic        flip;

  assign negative_y = y[26];
  assign flip = real_in[23];

  if (P == 1) begin : paired_cycles
    // Every iteration takes two cycles to keep the shifter and the 27-bit adders apart.
    // The shifted and conditionally inverted operands are registered in the first cycle
    // and added in the second.

    // ITERATION CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        adding <= 1'b0;
        loading <= 1'b0;
        step <= '0;
        done <= 1'b0;
      end else begin
        done <= busy && adding && !loading && step == 4'd15;
        if (start) begin
          busy <= 1'b1;
          adding <= 1'b1;
          loading <= 1'b1;
          step <= '0;
        end else if (busy) begin
          adding <= !adding;
          loading <= 1'b0;
          if (adding && !loading) begin
            step <= step + 4'd1;
            if (step == 4'd15)
              busy <= 1'b0;
          end
        end
      end
    end

    // OPERANDS
    // The pre-rotation into the right half plane adds the conditionally inverted input to
    // x and y, which the start clears.
    logic operand_clk;

    abf_clock_gate operand_gate (
      .clk      (clk),
      .enable   (start || (busy && !adding)),
      .scan_en  (scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (start) begin
        x_operand <= 27'(signed'(real_in)) ^ {27{flip}};
        y_operand <= 27'(signed'(imag_in)) ^ {27{flip}};
        x_carry <= flip;
        y_carry <= flip;
        z <= {flip, 15'd0};
      end else begin
        x_operand <= 27'($signed(y) >>> step) ^ {27{negative_y}};
        y_operand <= 27'($signed(x) >>> step) ^ {27{!negative_y}};
        x_carry <= negative_y;
        y_carry <= !negative_y;
        z <= z + (cordic_atan(step) ^ {16{negative_y}}) + 16'(negative_y);
      end
    end

    // MICRO-ROTATION
    logic sum_clk;

    abf_clock_gate sum_gate (
      .clk      (clk),
      .enable   (start || (busy && adding)),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (start) begin
        x <= '0;
        y <= '0;
      end else begin
        x <= x + x_operand + 27'(x_carry);
        y <= y + y_operand + 27'(y_carry);
      end
    end
  end else begin : single_cycle
    // One iteration per cycle, the shifter and the 27-bit adder in series, as in the
    // rotation CORDIC. The start adds the pre-rotation and iteration 0 in one step.

    // ITERATION CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        step <= '0;
        done <= 1'b0;
      end else begin
        done <= busy && step == 4'd15;
        if (start) begin
          busy <= 1'b1;
          step <= 4'd1;
        end else if (busy) begin
          step <= step + 4'd1;
          if (step == 4'd15)
            busy <= 1'b0;
        end
      end
    end

    // PRE-ROTATION AND ITERATION 0
    // After the pre-rotation y is -Ci or Ci, and iteration 0 turns on its sign, so x and y
    // after it are sums of +-Cr and +-Ci. A sum with both terms negated takes two carries.
    logic        first_positive;
    logic        negate_real_x;
    logic        negate_imag_x;
    logic        negate_real_y;
    logic        negate_imag_y;
    logic [26:0] real_wide;
    logic [26:0] imag_wide;
    logic [26:0] start_x;
    logic [26:0] start_y;

    assign first_positive = flip ? imag_in[23] || imag_in == '0 : !imag_in[23];
    assign negate_real_x = flip;
    assign negate_imag_x = first_positive == flip;
    assign negate_real_y = first_positive != flip;
    assign negate_imag_y = flip;
    assign real_wide = 27'(signed'(real_in));
    assign imag_wide = 27'(signed'(imag_in));
    assign start_x = (real_wide ^ {27{negate_real_x}}) + (imag_wide ^ {27{negate_imag_x}})
                   + 27'(negate_real_x) + 27'(negate_imag_x);
    assign start_y = (real_wide ^ {27{negate_real_y}}) + (imag_wide ^ {27{negate_imag_y}})
                   + 27'(negate_real_y) + 27'(negate_imag_y);

    // MICRO-ROTATION
    logic datapath_clk;

    abf_clock_gate datapath_gate (
      .clk      (clk),
      .enable   (start || busy),
      .scan_en  (scan_en),
      .gated_clk(datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
      if (start) begin
        x <= start_x;
        y <= start_y;
        z <= {flip, 15'd0} + (cordic_atan(4'd0) ^ {16{!first_positive}}) + 16'(!first_positive);
      end else begin
        x <= x + (27'($signed(y) >>> step) ^ {27{negative_y}}) + 27'(negative_y);
        y <= y + (27'($signed(x) >>> step) ^ {27{!negative_y}}) + 27'(!negative_y);
        z <= z + (cordic_atan(step) ^ {16{negative_y}}) + 16'(negative_y);
      end
    end
  end

  assign angle = z;
  assign magnitude = x;

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(start && busy));
  end

endmodule
