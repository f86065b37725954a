// Sum of signed products in carry-save form, from Booth-encoded samples.
// Each product contributes one partial product per Booth digit and a row of its negate bits, and
// sum + carry equals the sum of the products plus BIAS, modulo 2^WIDTH. We invert the sign bit of
// every partial product instead of extending it and fold the difference into one constant row,
// which keeps the rows narrow.
module fdeq_lane_booth_sum
  import fdeq_pkg::*;
#(
  parameter int PRODUCTS = 4,
  parameter int MULTIPLICAND_BITS = 16,
  parameter int WIDTH = 26,
  parameter int BIAS = 0
) (
  input  logic [PRODUCTS-1:0][SAMPLE_BITS/2-1:0]   one,
  input  logic [PRODUCTS-1:0][SAMPLE_BITS/2-1:0]   two,
  input  logic [PRODUCTS-1:0][SAMPLE_BITS/2-1:0]   negative,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_BITS-1:0] multiplicand,
  output logic [WIDTH-1:0]                         sum,
  output logic [WIDTH-1:0]                         carry
);

  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int SELECT_BITS = MULTIPLICAND_BITS + 1;
  localparam int ROWS = PRODUCTS * DIGITS + PRODUCTS + 1;

  // Bias less the weight of every inverted sign bit
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = WIDTH'(BIAS);
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(PRODUCTS) << (MULTIPLICAND_BITS + 2 * k));
    end
    return total;
  endfunction

  function automatic logic [WIDTH-1:0] spread(logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row[2*k] = bits[k];
    end
    return row;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Partial products
  for (genvar j = 0; j < PRODUCTS; j++) begin : g_product
    logic [SELECT_BITS-1:0] single;
    logic [SELECT_BITS-1:0] double;

    assign single = {multiplicand[j][MULTIPLICAND_BITS-1], multiplicand[j]};
    assign double = {multiplicand[j], 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [SELECT_BITS-1:0] selected;
      logic [SELECT_BITS-1:0] partial;
      assign selected = ({SELECT_BITS{one[j][k]}} & single) | ({SELECT_BITS{two[j][k]}} & double);
      assign partial = selected ^ {SELECT_BITS{negative[j][k]}};
      assign rows[j*DIGITS+k] = WIDTH'({~partial[SELECT_BITS-1], partial[SELECT_BITS-2:0]}) << (2 * k);
    end

    assign rows[PRODUCTS*DIGITS+j] = spread(negative[j]);
  end

  assign rows[ROWS-1] = offset();

  fdeq_lane_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
