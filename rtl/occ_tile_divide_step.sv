// Carry-save SRT division step

module occ_tile_divide_step #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] residual_sum,
  input  logic [WIDTH-1:0] residual_carry,
  input  logic [WIDTH-3:0] divisor,
  output logic             positive,
  output logic             negative,
  output logic [WIDTH-1:0] next_sum,
  output logic [WIDTH-1:0] next_carry
);

  logic [3:0]       estimate;
  logic [WIDTH-1:0] doubled_sum;
  logic [WIDTH-1:0] doubled_carry;
  logic [WIDTH-1:0] subtrahend;
  logic [WIDTH-2:0] majority;

  // Estimate twice the residual from its top four bits, in units of 2^(WIDTH-3).
  // The divisor is one to two units, and the estimate is less than two units low.
  assign estimate = residual_sum[WIDTH-1:WIDTH-4] + residual_carry[WIDTH-1:WIDTH-4];

  // Select digit +1 at zero or above, 0 at minus one unit, -1 below
  assign positive = !estimate[3];
  assign negative = estimate[3] && estimate != 4'b1111;

  // Subtract the signed multiple from twice the residual
  assign doubled_sum = {residual_sum[WIDTH-2:0], 1'b0};
  assign doubled_carry = {residual_carry[WIDTH-2:0], 1'b0};
  assign subtrahend = positive ? ~{2'b00, divisor} : negative ? {2'b00, divisor} : '0;
  assign next_sum = doubled_sum ^ doubled_carry ^ subtrahend;
  assign majority = (doubled_sum[WIDTH-2:0] & doubled_carry[WIDTH-2:0])
                  | (doubled_sum[WIDTH-2:0] & subtrahend[WIDTH-2:0])
                  | (doubled_carry[WIDTH-2:0] & subtrahend[WIDTH-2:0]);

  // Put the +1 of the negation in the free carry bit
  assign next_carry = {majority, positive};

endmodule
