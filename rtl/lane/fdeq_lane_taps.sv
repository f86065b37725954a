// Staging and working taps of the lane's eight bins.
// The tap broadcast is registered at the lane input. The staging set takes the lane's two bins from
// every registered word addressed to it, and a registered apply copies the whole staging set to the
// working set. Both therefore act one edge after the port, and the butterfly bridges that edge by
// taking the staging taps for the beat that arrives with the apply. A reset sets the identity flag
// instead of 1,024 tap bits, and the butterfly uses identity taps until the next apply.
module fdeq_lane_taps
  import fdeq_pkg::*;
(
  input  logic                                          dsp_clk,
  input  logic                                          rst_n,
  input  logic [2:0]                                    lane_id,
  input  logic                                          tap_valid,
  input  logic [5:0]                                    tap_addr,
  input  logic [127:0]                                  tap_data,
  input  logic                                          tap_apply,
  output logic                                          apply,
  output logic                                          identity,
  output logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] staging_taps,
  output logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] working_taps
);

  localparam int BEAT_BINS = LANE_BINS / BEATS;

  // Broadcast register, and the lane index, which is tied at the top and needs no reset
  logic         word_valid;
  logic [5:0]   word_addr;
  logic [127:0] word_data;
  logic [2:0]   lane;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      apply <= 1'b0;
    end else begin
      word_valid <= tap_valid;
      apply <= tap_apply;
    end
  end

  always_ff @(posedge dsp_clk) begin
    word_addr <= tap_addr;
    word_data <= tap_data;
    lane <= lane_id;
  end

  // Word a*16 + j holds bins 4j to 4j+3 of arm a, and lane l takes the words with j mod 4 = l/2.
  logic                                    word_taken;
  logic [1:0]                              word_arm;
  logic [1:0]                              word_beat;
  logic [BEAT_BINS-1:0][1:0][TAP_BITS-1:0] word_bins;

  assign word_taken = word_valid && word_addr[1:0] == lane[2:1];
  assign word_arm = word_addr[5:4];
  assign word_beat = word_addr[3:2];
  assign word_bins = lane[0] ? word_data[127:64] : word_data[63:0];

  // Staging taps
  for (genvar m = 0; m < LANE_BINS; m++) begin : g_bin
    for (genvar a = 0; a < ARMS; a++) begin : g_arm
      logic [1:0][TAP_BITS-1:0] tap;

      always_ff @(posedge dsp_clk) begin
        if (word_taken && word_arm == 2'(a) && word_beat == 2'(m / BEAT_BINS)) begin
          tap <= word_bins[m%BEAT_BINS];
        end
      end

      assign staging_taps[m][a] = tap;
    end
  end

  // Working taps
  always_ff @(posedge dsp_clk) begin
    if (apply) begin
      working_taps <= staging_taps;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      identity <= 1'b1;
    end else if (apply) begin
      identity <= 1'b0;
    end
  end

endmodule
