// Top of the equalizer. Port list only; the body is filled in by the top units.
module fdeq
  import fdeq_pkg::*;
(
  // clocks and resets
  input  logic         dsp_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         dsp_rst_n,
  input  logic         cfg_rst_n,

  // input bins
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [511:0] in_data,

  // equalized bins
  output logic         eq_valid,
  output logic         eq_first,
  output logic [7:0]   eq_tag,
  output logic [639:0] eq_data,

  // error bins
  input  logic         err_valid,
  input  logic         err_first,
  input  logic [7:0]   err_tag,
  input  logic [511:0] err_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
