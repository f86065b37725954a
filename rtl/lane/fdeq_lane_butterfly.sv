// Butterfly of the lane's two bins per beat: Y_p = W_px * X_x + W_py * X_y for both polarizations.
// After the input register we select the taps of the beat's bins and Booth-encode the samples. The
// next stage forms each output's four products and their sum in carry-save form with the rounding
// constant, the stage after it resolves the sum and keeps the rounded bits, and the last stage
// saturates into the output register, five cycles from port to port.
module fdeq_lane_butterfly
  import fdeq_pkg::*;
(
  input  logic                                          dsp_clk,
  input  logic                                          rst_n,
  input  logic                                          bin_in_valid,
  input  logic                                          bin_in_first,
  input  logic [TAG_BITS-1:0]                           bin_in_tag,
  input  logic [63:0]                                   bin_in_data,
  input  logic                                          apply,
  input  logic                                          identity,
  input  logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] staging_taps,
  input  logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] working_taps,
  output logic                                          bin_out_valid,
  output logic                                          bin_out_first,
  output logic [79:0]                                   bin_out_data,
  output logic                                          beat_valid,
  output logic [1:0]                                    beat_index,
  output logic [TAG_BITS-1:0]                           beat_tag,
  output logic [63:0]                                   beat_data
);

  localparam int BEAT_BINS = LANE_BINS / BEATS;
  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int SUM_BITS = TAP_BITS + SAMPLE_BITS + 2;
  localparam int SCALE_BITS = 14;
  localparam int ROUNDED_BITS = SUM_BITS - SCALE_BITS;

  // Sample [i][q][c] is component c (I, Q) of polarization q (x, y) of bin i, as on the port.
  typedef logic [BEAT_BINS-1:0][1:0][1:0][SAMPLE_BITS-1:0] samples_t;
  typedef logic [BEAT_BINS-1:0][1:0][1:0][DIGITS-1:0]      digits_t;
  typedef logic [BEAT_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] beat_taps_t;

  // Input register
  logic                input_valid;
  logic                input_first;
  logic [TAG_BITS-1:0] input_tag;
  samples_t            input_samples;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= bin_in_valid;
      input_first <= bin_in_first;
    end
  end

  always_ff @(posedge dsp_clk) begin
    input_tag <= bin_in_tag;
    input_samples <= bin_in_data;
  end

  // Beat count
  logic [1:0] next_beat;
  logic [1:0] current_beat;

  assign current_beat = input_first ? 2'd0 : next_beat;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      next_beat <= 2'd0;
    end else if (input_valid) begin
      next_beat <= input_first ? 2'd1 : next_beat + 2'd1;
    end
  end

  assign beat_valid = input_valid;
  assign beat_index = current_beat;
  assign beat_tag = input_tag;
  assign beat_data = input_samples;

  // Tap select.
  // The working taps take an apply one edge after the beat that came with it, so that beat reads
  // the staging taps. After a reset every bin uses Wxx = Wyy = 1.0 until the first apply.
  localparam logic [2*ARMS*TAP_BITS-1:0] IDENTITY_TAPS = {
    {TAP_BITS'(0), TAP_BITS'(TAP_ONE)},
    {(2 * (ARMS - 2)){TAP_BITS'(0)}},
    {TAP_BITS'(0), TAP_BITS'(TAP_ONE)}
  };

  beat_taps_t selected_taps;

  for (genvar i = 0; i < BEAT_BINS; i++) begin : g_select
    logic [ARMS-1:0][1:0][TAP_BITS-1:0] applied_taps;
    assign applied_taps = identity ? IDENTITY_TAPS : working_taps[BEAT_BINS*current_beat+i];
    assign selected_taps[i] = apply ? staging_taps[BEAT_BINS*current_beat+i] : applied_taps;
  end

  // Booth encoding
  digits_t sample_one;
  digits_t sample_two;
  digits_t sample_negative;

  for (genvar i = 0; i < BEAT_BINS; i++) begin : g_bin_encode
    for (genvar q = 0; q < 2; q++) begin : g_polarization
      for (genvar c = 0; c < 2; c++) begin : g_component
        fdeq_lane_booth_encoder u_encoder (
          .value    (input_samples[i][q][c]),
          .one      (sample_one[i][q][c]),
          .two      (sample_two[i][q][c]),
          .negative (sample_negative[i][q][c])
        );
      end
    end
  end

  // Multiplier register
  logic       multiply_valid;
  logic       multiply_first;
  beat_taps_t multiply_taps;
  digits_t    multiply_one;
  digits_t    multiply_two;
  digits_t    multiply_negative;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
    end else begin
      multiply_valid <= input_valid;
      multiply_first <= input_first;
    end
  end

  always_ff @(posedge dsp_clk) begin
    multiply_taps <= selected_taps;
    multiply_one <= sample_one;
    multiply_two <= sample_two;
    multiply_negative <= sample_negative;
  end

  // Products and arm sums in carry-save form.
  // Output component c of polarization p takes, for each input polarization q, the tap component k
  // times the sample component k xor c. Only W.Q * X.Q of the I output is subtracted, which we do by
  // flipping the sign of its Booth digits.
  logic [BEAT_BINS-1:0][1:0][1:0][SUM_BITS-1:0] product_sum;
  logic [BEAT_BINS-1:0][1:0][1:0][SUM_BITS-1:0] product_carry;

  for (genvar i = 0; i < BEAT_BINS; i++) begin : g_bin_sum
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      for (genvar c = 0; c < 2; c++) begin : g_component
        logic [3:0][DIGITS-1:0]   one;
        logic [3:0][DIGITS-1:0]   two;
        logic [3:0][DIGITS-1:0]   negative;
        logic [3:0][TAP_BITS-1:0] multiplicand;

        for (genvar q = 0; q < 2; q++) begin : g_input
          for (genvar k = 0; k < 2; k++) begin : g_kind
            localparam int J = 2 * q + k;
            localparam int SAMPLE_COMPONENT = k ^ c;
            localparam bit SUBTRACT = c == 0 && k == 1;
            assign one[J] = multiply_one[i][q][SAMPLE_COMPONENT];
            assign two[J] = multiply_two[i][q][SAMPLE_COMPONENT];
            assign negative[J] = multiply_negative[i][q][SAMPLE_COMPONENT] ^ {DIGITS{SUBTRACT}};
            assign multiplicand[J] = multiply_taps[i][2*p+q][k];
          end
        end

        fdeq_lane_booth_sum #(
          .PRODUCTS          (4),
          .MULTIPLICAND_BITS (TAP_BITS),
          .WIDTH             (SUM_BITS),
          .BIAS              (1 << (SCALE_BITS - 1))
        ) u_sum (
          .one          (one),
          .two          (two),
          .negative     (negative),
          .multiplicand (multiplicand),
          .sum          (product_sum[i][p][c]),
          .carry        (product_carry[i][p][c])
        );
      end
    end
  end

  // Sum register
  logic                                         sum_valid;
  logic                                         sum_first;
  logic [BEAT_BINS-1:0][1:0][1:0][SUM_BITS-1:0] sum_value;
  logic [BEAT_BINS-1:0][1:0][1:0][SUM_BITS-1:0] carry_value;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
      sum_first <= multiply_first;
    end
  end

  always_ff @(posedge dsp_clk) begin
    sum_value <= product_sum;
    carry_value <= product_carry;
  end

  // Carry resolve and rounding shift
  logic [BEAT_BINS-1:0][1:0][1:0][ROUNDED_BITS-1:0] resolved;

  for (genvar i = 0; i < BEAT_BINS; i++) begin : g_bin_resolve
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      for (genvar c = 0; c < 2; c++) begin : g_component
        assign resolved[i][p][c] = ROUNDED_BITS'((sum_value[i][p][c] + carry_value[i][p][c]) >> SCALE_BITS);
      end
    end
  end

  // Rounded register
  logic                                             round_valid;
  logic                                             round_first;
  logic [BEAT_BINS-1:0][1:0][1:0][ROUNDED_BITS-1:0] round_value;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_first <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      round_first <= sum_first;
    end
  end

  always_ff @(posedge dsp_clk) begin
    round_value <= resolved;
  end

  // Saturation
  logic [BEAT_BINS-1:0][1:0][1:0][EQ_BITS-1:0] saturated;

  for (genvar i = 0; i < BEAT_BINS; i++) begin : g_bin_saturate
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      for (genvar c = 0; c < 2; c++) begin : g_component
        logic [ROUNDED_BITS-1:0] value;
        logic                    sign;
        logic                    fits;
        assign value = round_value[i][p][c];
        assign sign = value[ROUNDED_BITS-1];
        assign fits = value[ROUNDED_BITS-1:EQ_BITS-1] == {(ROUNDED_BITS - EQ_BITS + 1){sign}};
        assign saturated[i][p][c] = fits ? value[EQ_BITS-1:0] : {sign, {(EQ_BITS - 1){~sign}}};
      end
    end
  end

  // Output register
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      bin_out_valid <= 1'b0;
      bin_out_first <= 1'b0;
    end else begin
      bin_out_valid <= round_valid;
      bin_out_first <= round_first;
    end
  end

  always_ff @(posedge dsp_clk) begin
    bin_out_data <= saturated;
  end

endmodule
