// Radix-4 Booth digits of a signed multiplier, formed a cycle ahead of its product.
module abf_array_booth_code #(
  parameter int B_WIDTH = 17
) (
  input  logic [B_WIDTH-1:0]                 b,
  output logic [3*((B_WIDTH + 1) / 2)-1:0]   digit    // {negative, two, one} of digit d at 3d
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  always_comb begin
    logic [B_WIDTH+1:0] multiplier;
    multiplier = {b[B_WIDTH-1], b, 1'b0};
    for (int d = 0; d < DIGITS; d++) begin
      digit[3*d] = multiplier[2*d+1] ^ multiplier[2*d];
      digit[3*d+1] = (multiplier[2*d+2] & ~multiplier[2*d+1] & ~multiplier[2*d])
                   | (~multiplier[2*d+2] & multiplier[2*d+1] & multiplier[2*d]);
      digit[3*d+2] = multiplier[2*d+2];
    end
  end

endmodule
