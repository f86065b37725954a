// Twiddle table: c[e] = round(2^14 cos(2 pi e/64)), s[e] = round(2^14 sin(2 pi e/64))
module fdeq_fft_twiddle (
  input  logic [4:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [31:0] entry;

  always_comb begin
    case (index)
      5'd0:  entry = {16'sd16384,     16'sd0};
      5'd1:  entry = {16'sd16305,  16'sd1606};
      5'd2:  entry = {16'sd16069,  16'sd3196};
      5'd3:  entry = {16'sd15679,  16'sd4756};
      5'd4:  entry = {16'sd15137,  16'sd6270};
      5'd5:  entry = {16'sd14449,  16'sd7723};
      5'd6:  entry = {16'sd13623,  16'sd9102};
      5'd7:  entry = {16'sd12665, 16'sd10394};
      5'd8:  entry = {16'sd11585, 16'sd11585};
      5'd9:  entry = {16'sd10394, 16'sd12665};
      5'd10: entry = { 16'sd9102, 16'sd13623};
      5'd11: entry = { 16'sd7723, 16'sd14449};
      5'd12: entry = { 16'sd6270, 16'sd15137};
      5'd13: entry = { 16'sd4756, 16'sd15679};
      5'd14: entry = { 16'sd3196, 16'sd16069};
      5'd15: entry = { 16'sd1606, 16'sd16305};
      5'd16: entry = {    16'sd0, 16'sd16384};
      5'd17: entry = {-16'sd1606, 16'sd16305};
      5'd18: entry = {-16'sd3196, 16'sd16069};
      5'd19: entry = {-16'sd4756, 16'sd15679};
      5'd20: entry = {-16'sd6270, 16'sd15137};
      5'd21: entry = {-16'sd7723, 16'sd14449};
      5'd22: entry = {-16'sd9102, 16'sd13623};
      5'd23: entry = {-16'sd10394, 16'sd12665};
      5'd24: entry = {-16'sd11585, 16'sd11585};
      5'd25: entry = {-16'sd12665, 16'sd10394};
      5'd26: entry = {-16'sd13623,  16'sd9102};
      5'd27: entry = {-16'sd14449,  16'sd7723};
      5'd28: entry = {-16'sd15137,  16'sd6270};
      5'd29: entry = {-16'sd15679,  16'sd4756};
      5'd30: entry = {-16'sd16069,  16'sd3196};
      5'd31: entry = {-16'sd16305,  16'sd1606};
      default: entry = '0;
    endcase
  end

  assign cosine = entry[31:16];
  assign sine = entry[15:0];

endmodule
