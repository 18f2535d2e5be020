module late_round (
  input  [23:0] increment,
  input  [1:0]  shift_select,
  output [25:0] value
);
  localparam [23:0] SATURATED = 24'h7FFFFF;

  reg [23:0] shifted;
  always @* begin
    case (shift_select)
      2'd0: shifted = SATURATED >> 4;
      2'd1: shifted = SATURATED >> 5;
      2'd2: shifted = SATURATED >> 6;
      default: shifted = SATURATED >> 8;
    endcase
  end

  // Carry-in 0: the rounding of a positive saturated diagonal adds nothing back
  wire [23:0] forget = ~shifted;
  assign value = {{2{SATURATED[23]}}, SATURATED} + {{2{forget[23]}}, forget}
               + {{2{increment[23]}}, increment};
endmodule
