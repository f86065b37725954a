// Complex product of the general butterfly: stage 3 forms the six partial products of the three
// real products, and stage 4 adds them with the rounding constant. The synthesis maps this module on
// its own, because its partial products are the deepest logic of the engine and a flat mapping
// relaxes every shorter path of the engine up to their depth.
module fdeq_fft_product #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    dit,
  input  logic signed [WIDTH:0]   x_sum,
  input  logic signed [WIDTH-1:0] x_i,
  input  logic signed [WIDTH-1:0] x_q,
  input  logic signed [16:0]      c,
  input  logic signed [16:0]      c_plus_s,
  input  logic signed [16:0]      s_minus_c,
  output logic signed [40:0]      product_i,
  output logic signed [40:0]      product_q
);

  logic signed [WIDTH+9:0] k1_high;
  logic signed [WIDTH+9:0] k1_low;
  logic signed [WIDTH+8:0] k2_high;
  logic signed [WIDTH+8:0] k2_low;
  logic signed [WIDTH+8:0] k3_high;
  logic signed [WIDTH+8:0] k3_low;
  logic dit_3;
  logic signed [40:0] rounding;

  // Stage 3: partial products
  always_ff @(posedge clk) begin
    k1_high <= x_sum * $signed(c[16:8]);
    k1_low <= x_sum * $signed({1'b0, c[7:0]});
    k2_high <= x_q * $signed(c_plus_s[16:8]);
    k2_low <= x_q * $signed({1'b0, c_plus_s[7:0]});
    k3_high <= x_i * $signed(s_minus_c[16:8]);
    k3_low <= x_i * $signed({1'b0, s_minus_c[7:0]});
    dit_3 <= dit;
  end

  // Stage 4: products with the rounding constant
  assign rounding = dit_3 ? 41'sd8192 : 41'sd16384;

  always_ff @(posedge clk) begin
    product_i <= ((41'(k1_high) - 41'(k2_high)) <<< 8) + 41'(k1_low) - 41'(k2_low) + rounding;
    product_q <= ((41'(k1_high) + 41'(k3_high)) <<< 8) + 41'(k1_low) + 41'(k3_low) + rounding;
  end

endmodule
