module readout_word_check (
  input logic       dsp_clk,
  input logic       rst_n,
  input logic       waiting,
  input logic       streaming,
  input logic [4:0] word
);
  logic started = 1'b0;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (!(waiting && streaming));
      assert (streaming || word == 5'd0);
    end
  end
endmodule

bind fdeq_lane_readout readout_word_check u_check (
  .dsp_clk   (dsp_clk),
  .rst_n     (rst_n),
  .waiting   (waiting),
  .streaming (streaming),
  .word      (word)
);
