// Radix-4 Booth digits of one two's complement sample
module fdeq_lane_booth_encoder
  import fdeq_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0]   value,
  output logic [SAMPLE_BITS/2-1:0] one,
  output logic [SAMPLE_BITS/2-1:0] two,
  output logic [SAMPLE_BITS/2-1:0] negative
);

  logic [SAMPLE_BITS:0] padded;

  assign padded = {value, 1'b0};

  // Digit k is -2 * high + middle + low
  for (genvar k = 0; k < SAMPLE_BITS / 2; k++) begin : g_digit
    logic low;
    logic middle;
    logic high;
    assign low = padded[2*k];
    assign middle = padded[2*k+1];
    assign high = padded[2*k+2];
    assign one[k] = middle ^ low;
    assign two[k] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[k] = high;
  end

endmodule
