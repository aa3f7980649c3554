// Radix-4 Booth multiplier

module cr_multiplier #(
  parameter int A_W = 9,
  parameter int B_W = 10,
  parameter int P_W = A_W + B_W
) (
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic signed [P_W-1:0] product
);

  // b is recoded into digits -2 to 2, so that a, which may arrive late, only
  // passes a select and the carry-save sum of the partial products
  localparam int DIGITS = (B_W + 1) / 2;

  logic [2*DIGITS:0] recoded;
  logic [2:0] window;
  logic signed [A_W:0] magnitude;
  logic signed [A_W:0] selected;
  logic negative;
  logic [P_W-1:0] partial [DIGITS];
  logic [P_W-1:0] corrections;
  logic [P_W-1:0] offset;

  always_comb begin
    recoded = {(2*DIGITS+1){b[B_W-1]}};
    recoded[B_W:1] = b;
    recoded[0] = 1'b0;
    corrections = '0;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = recoded[2*digit +: 3];
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A_W+1)'(a);
        3'b011, 3'b100: magnitude = (A_W+1)'(a) <<< 1;
        default: magnitude = '0;
      endcase
      negative = window[2] & ~(window[1] & window[0]);

      // Negate as the complement plus a correction bit at the digit's column
      if (negative) begin
        selected = ~magnitude;
      end else begin
        selected = magnitude;
      end
      corrections[2*digit] = negative;

      // Replace the sign extension by an inverted sign bit and one constant
      partial[digit] = P_W'({~selected[A_W], selected[A_W-1:0]}) << (2 * digit);
      offset = offset - (P_W'(1) << (A_W + 2 * digit));
    end

    product = signed'(offset + corrections);
    for (int digit = 0; digit < DIGITS; digit++) begin
      product = product + signed'(partial[digit]);
    end
  end

endmodule
