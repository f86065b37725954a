// Lane partition: bins 2l and 2l+1 of every beat. Port list only; the body is
// filled in by the lane units.
module fdeq_lane
  import fdeq_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         rst_n,

  // identity of this copy, tied at the top
  input  logic [2:0]   ctl_lane_id,
  input  logic         ctl_acc_clear,

  // input bins
  input  logic         bin_in_valid,
  input  logic         bin_in_first,
  input  logic [7:0]   bin_in_tag,
  input  logic [63:0]  bin_in_data,

  // equalized bins
  output logic         bin_out_valid,
  output logic         bin_out_first,
  output logic [79:0]  bin_out_data,

  // sampled error bins
  input  logic         err_in_valid,
  input  logic         err_in_first,
  input  logic [7:0]   err_in_tag,
  input  logic         err_in_parity,
  input  logic [63:0]  err_in_data,
  input  logic         err_in_flush,

  // held-input SRAM
  output logic         held_wen,
  output logic [5:0]   held_waddr,
  output logic [63:0]  held_wdata,
  output logic         held_ren,
  output logic [5:0]   held_raddr,
  input  logic [63:0]  held_rdata,

  // accumulator SRAM
  output logic         acc_wen,
  output logic [5:0]   acc_waddr,
  output logic [63:0]  acc_wdata,
  output logic         acc_ren,
  output logic [5:0]   acc_raddr,
  input  logic [63:0]  acc_rdata,

  // gradient read-out
  input  logic         grad_rd_req,
  input  logic         grad_rd_parity,
  output logic         grad_rd_valid,
  output logic [63:0]  grad_rd_data,

  // tap broadcast
  input  logic         tap_valid,
  input  logic [5:0]   tap_addr,
  input  logic [127:0] tap_data,
  input  logic         tap_apply,

  // status
  output logic         sts_xe_drop,
  output logic [1:0]   sts_xe_level,

  // scan
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
