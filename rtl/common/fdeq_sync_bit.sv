// Two-flop synchronizer for one level
module fdeq_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so that the output follows the input while the domain is in reset
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
