// Top of the equalizer. The input unit feeds the eight lanes, whose equalized bins leave through the
// output unit, and the error unit feeds their correlators. The gradient engine reads the lanes'
// finished buffers, and the tap unit turns the constrained gradient into new taps and broadcasts
// them. Every lane runs on its own gated clock together with its two SRAMs.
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

  // Clocks and resets
  logic         dsp_root_clk;
  logic         cfg_root_clk;
  logic [7:0]   lane_clk;
  logic         dsp_reset_n;
  logic         cfg_reset_n;
  logic         dsp_in_reset_cfg;

  // Input distribution
  logic         dist_valid;
  logic         dist_first;
  logic [7:0]   dist_tag;
  logic [511:0] dist_data;
  logic [7:0]   cur_tag;
  logic         cur_parity;
  logic         in_started;
  logic         apply_ok;

  // Error distribution and window close
  logic         lane_err_valid;
  logic         lane_err_first;
  logic [7:0]   lane_err_tag;
  logic         lane_err_parity;
  logic [511:0] lane_err_data;
  logic         lane_err_flush;
  logic         win_close;
  logic         win_close_parity;
  logic         win_close_used;
  logic         win_close_tainted;
  logic         win_close_late;
  logic [1:0]   win_recent;
  logic         count_unsampled;
  logic         count_late;
  logic         count_full;
  logic         count_reset;
  logic         count_short;
  logic         count_tag_skip;

  // Lane ports
  logic [79:0]  lane_out_data [8];
  logic [7:0]   held_wen;
  logic [5:0]   held_waddr [8];
  logic [63:0]  held_wdata [8];
  logic [7:0]   held_ren;
  logic [5:0]   held_raddr [8];
  logic [63:0]  held_rdata [8];
  logic [7:0]   acc_wen;
  logic [5:0]   acc_waddr [8];
  logic [63:0]  acc_wdata [8];
  logic [7:0]   acc_ren;
  logic [5:0]   acc_raddr [8];
  logic [63:0]  acc_rdata [8];
  logic [7:0]   grad_rd_req;
  logic         grad_rd_parity;
  logic         readout_active;
  logic         readout_priority;
  logic [7:0]   grad_rd_valid;
  logic [63:0]  grad_rd_data [8];
  logic [7:0]   sts_xe_drop;
  logic [1:0]   sts_xe_level [8];

  // Gradient engine and tap unit
  logic         upd_req;
  logic         upd_grant;
  logic         upd_allowed;
  logic [31:0]  upd_close_time;
  logic [31:0]  applied_close_time;
  logic [31:0]  cycle_count;
  logic         cgrad_valid;
  logic [5:0]   cgrad_addr;
  logic [175:0] cgrad_data;
  logic         cgrad_last;
  logic         engine_busy;
  logic         window_skipped;
  logic         tap_valid;
  logic [5:0]   tap_addr;
  logic [127:0] tap_data;
  logic         tap_apply;
  logic         snap_wen;
  logic [5:0]   snap_waddr;
  logic [127:0] snap_wdata;
  logic         snap_ren;
  logic [5:0]   snap_raddr;
  logic [63:0]  snap_rdata_lo;
  logic [63:0]  snap_rdata_hi;

  // Control and status
  logic         adapt_enable;
  logic [3:0]   step_shift;
  logic [4:0]   grad_shift;
  logic [7:0]   lane_clock_enable;
  logic [7:0]   lane_enable;
  logic [7:0]   lane_acc_clear;
  logic         lane_turned_on;
  logic         cmd_valid;
  logic [2:0]   cmd_code;
  logic         cmd_accepted;
  logic         cmd_refused;
  logic         cmd_busy;
  logic         host_wr_valid;
  logic [5:0]   host_wr_addr;
  logic [127:0] host_wr_data;
  logic         host_wr_done;
  logic         working_valid;
  logic         start_valid;
  logic         last_good_valid;
  logic         snapshot_valid;
  logic         gate_change_ok;
  logic         update_applied;
  logic         status_busy;
  logic         status_working_valid;
  logic         status_start_valid;
  logic         status_last_good_valid;
  logic         status_snapshot_valid;
  logic         status_lanes_gated;

  // Register handover
  logic         handover_req;
  logic         handover_write;
  logic [4:0]   handover_index;
  logic [31:0]  handover_wdata;
  logic [95:0]  handover_tap_data;
  logic [5:0]   handover_tap_addr;
  logic         handover_closed;
  logic         handover_ack;
  logic         handover_busy;
  logic [31:0]  handover_rdata;
  logic         handover_refused;

  // The flow stitches the scan chains, so the RTL leaves them open at the top
  assign scan_out = '0;

  fdeq_clock_reset u_clock_reset (
    .dsp_clk_pin       (dsp_clk),
    .cfg_clk_pin       (cfg_clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .dsp_rst_n_pin     (dsp_rst_n),
    .cfg_rst_n_pin     (cfg_rst_n),
    .lane_clock_enable (lane_clock_enable),
    .dsp_clk           (dsp_root_clk),
    .cfg_clk           (cfg_root_clk),
    .lane_clk          (lane_clk),
    .dsp_rst_n         (dsp_reset_n),
    .cfg_rst_n         (cfg_reset_n),
    .dsp_in_reset_cfg  (dsp_in_reset_cfg)
  );

  fdeq_input_unit u_input (
    .clk        (dsp_root_clk),
    .rst_n      (dsp_reset_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .lane_valid (dist_valid),
    .lane_first (dist_first),
    .lane_tag   (dist_tag),
    .lane_data  (dist_data),
    .cur_tag    (cur_tag),
    .cur_parity (cur_parity),
    .in_started (in_started),
    .apply_ok   (apply_ok)
  );

  fdeq_error_unit u_error (
    .clk              (dsp_root_clk),
    .rst_n            (dsp_reset_n),
    .err_valid        (err_valid),
    .err_first        (err_first),
    .err_tag          (err_tag),
    .err_data         (err_data),
    .cur_tag          (cur_tag),
    .cur_parity       (cur_parity),
    .in_started       (in_started),
    .in_beat          (dist_valid),
    .lanes_off        (~&lane_enable),
    .lane_xe_drop     (sts_xe_drop),
    .lane_err_valid   (lane_err_valid),
    .lane_err_first   (lane_err_first),
    .lane_err_tag     (lane_err_tag),
    .lane_err_parity  (lane_err_parity),
    .lane_err_data    (lane_err_data),
    .lane_err_flush   (lane_err_flush),
    .win_close        (win_close),
    .win_close_parity (win_close_parity),
    .win_close_used   (win_close_used),
    .win_close_tainted (win_close_tainted),
    .win_close_late   (win_close_late),
    .win_recent       (win_recent),
    .count_unsampled  (count_unsampled),
    .count_late       (count_late),
    .count_full       (count_full),
    .count_reset      (count_reset),
    .count_short      (count_short),
    .count_tag_skip   (count_tag_skip)
  );

  fdeq_output_unit u_output (
    .clk           (dsp_root_clk),
    .rst_n         (dsp_reset_n),
    .lane_valid    (dist_valid),
    .lane_first    (dist_first),
    .lane_tag      (dist_tag),
    .lane_out_data (lane_out_data),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_tag        (eq_tag),
    .eq_data       (eq_data)
  );

  fdeq_grad_engine u_engine (
    .clk              (dsp_root_clk),
    .rst_n            (dsp_reset_n),
    .test_enable      (test_mode),
    .win_close        (win_close),
    .win_close_parity (win_close_parity),
    .win_close_used   (win_close_used),
    .win_close_tainted (win_close_tainted),
    .win_close_late   (win_close_late),
    .win_recent       (win_recent),
    .cycle_count      (cycle_count),
    .grad_shift       (grad_shift),
    .lane_enable      (lane_enable),
    .rd_valid         (grad_rd_valid),
    .rd_data          (grad_rd_data),
    .upd_allowed      (upd_allowed),
    .upd_grant        (upd_grant),
    .rd_req           (grad_rd_req),
    .rd_parity        (grad_rd_parity),
    .readout_active   (readout_active),
    .readout_priority (readout_priority),
    .upd_req          (upd_req),
    .upd_close_time   (upd_close_time),
    .cgrad_valid      (cgrad_valid),
    .cgrad_addr       (cgrad_addr),
    .cgrad_data       (cgrad_data),
    .cgrad_last       (cgrad_last),
    .engine_busy      (engine_busy),
    .window_skipped   (window_skipped)
  );

  fdeq_tap_unit u_tap (
    .clk             (dsp_root_clk),
    .rst_n           (dsp_reset_n),
    .test_enable     (test_mode),
    .cgrad_valid     (cgrad_valid),
    .cgrad_addr      (cgrad_addr),
    .cgrad_data      (cgrad_data),
    .cgrad_last      (cgrad_last),
    .upd_req         (upd_req),
    .upd_close_time  (upd_close_time),
    .engine_busy     (engine_busy),
    .upd_grant       (upd_grant),
    .upd_allowed     (upd_allowed),
    .step_shift      (step_shift),
    .adapt_enable    (adapt_enable),
    .lane_enable     (lane_enable),
    .lane_turned_on  (lane_turned_on),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .host_wr_valid   (host_wr_valid),
    .host_wr_addr    (host_wr_addr),
    .host_wr_data    (host_wr_data),
    .cmd_accepted    (cmd_accepted),
    .cmd_refused     (cmd_refused),
    .host_wr_done    (host_wr_done),
    .cmd_busy        (cmd_busy),
    .working_valid   (working_valid),
    .start_valid     (start_valid),
    .last_good_valid (last_good_valid),
    .snapshot_valid  (snapshot_valid),
    .gate_change_ok  (gate_change_ok),
    .update_applied  (update_applied),
    .applied_close_time (applied_close_time),
    .apply_ok        (apply_ok),
    .tap_valid       (tap_valid),
    .tap_addr        (tap_addr),
    .tap_data        (tap_data),
    .tap_apply       (tap_apply),
    .snap_wen        (snap_wen),
    .snap_waddr      (snap_waddr),
    .snap_wdata      (snap_wdata)
  );

  fdeq_dsp_control u_control (
    .clk                    (dsp_root_clk),
    .rst_n                  (dsp_reset_n),
    .handover_req           (handover_req),
    .handover_write         (handover_write),
    .handover_index         (handover_index),
    .handover_wdata         (handover_wdata),
    .handover_tap_data      (handover_tap_data),
    .handover_tap_addr      (handover_tap_addr),
    .handover_closed        (handover_closed),
    .handover_ack           (handover_ack),
    .handover_busy          (handover_busy),
    .handover_rdata         (handover_rdata),
    .handover_refused       (handover_refused),
    .count_unsampled        (count_unsampled),
    .count_late             (count_late),
    .count_full             (count_full),
    .count_reset            (count_reset),
    .count_short            (count_short),
    .count_tag_skip         (count_tag_skip),
    .window_skipped         (window_skipped),
    .update_applied         (update_applied),
    .applied_close_time     (applied_close_time),
    .cycle_count            (cycle_count),
    .lane_xe_level          (sts_xe_level),
    .cmd_accepted           (cmd_accepted),
    .cmd_refused            (cmd_refused),
    .host_wr_done           (host_wr_done),
    .gate_change_ok         (gate_change_ok),
    .cmd_busy               (cmd_busy),
    .working_valid          (working_valid),
    .start_valid            (start_valid),
    .last_good_valid        (last_good_valid),
    .snapshot_valid         (snapshot_valid),
    .cmd_valid              (cmd_valid),
    .cmd_code               (cmd_code),
    .host_wr_valid          (host_wr_valid),
    .host_wr_addr           (host_wr_addr),
    .host_wr_data           (host_wr_data),
    .adapt_enable           (adapt_enable),
    .step_shift             (step_shift),
    .grad_shift             (grad_shift),
    .lane_clock_enable      (lane_clock_enable),
    .lane_enable            (lane_enable),
    .lane_acc_clear         (lane_acc_clear),
    .lane_turned_on         (lane_turned_on),
    .status_busy            (status_busy),
    .status_working_valid   (status_working_valid),
    .status_start_valid     (status_start_valid),
    .status_last_good_valid (status_last_good_valid),
    .status_snapshot_valid  (status_snapshot_valid),
    .status_lanes_gated     (status_lanes_gated)
  );

  fdeq_reg_block u_registers (
    .clk                    (cfg_root_clk),
    .rst_n                  (cfg_reset_n),
    .dsp_in_reset_cfg       (dsp_in_reset_cfg),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .handover_req           (handover_req),
    .handover_write         (handover_write),
    .handover_index         (handover_index),
    .handover_wdata         (handover_wdata),
    .handover_tap_data      (handover_tap_data),
    .handover_tap_addr      (handover_tap_addr),
    .handover_closed        (handover_closed),
    .handover_ack           (handover_ack),
    .handover_busy          (handover_busy),
    .handover_rdata         (handover_rdata),
    .handover_refused       (handover_refused),
    .status_busy            (status_busy),
    .status_working_valid   (status_working_valid),
    .status_start_valid     (status_start_valid),
    .status_last_good_valid (status_last_good_valid),
    .status_snapshot_valid  (status_snapshot_valid),
    .status_lanes_gated     (status_lanes_gated),
    .snap_ren               (snap_ren),
    .snap_raddr             (snap_raddr),
    .snap_rdata_lo          (snap_rdata_lo),
    .snap_rdata_hi          (snap_rdata_hi)
  );

  // Snapshot RAMs, written on the dsp clock and read on the cfg clock
  fdeq_rf64x64 u_snap_lo (
    .wclk  (dsp_root_clk),
    .wen   (snap_wen),
    .waddr (snap_waddr),
    .wdata (snap_wdata[63:0]),
    .wmask ({64{1'b1}}),
    .rclk  (cfg_root_clk),
    .ren   (snap_ren),
    .raddr (snap_raddr),
    .rdata (snap_rdata_lo)
  );

  fdeq_rf64x64 u_snap_hi (
    .wclk  (dsp_root_clk),
    .wen   (snap_wen),
    .waddr (snap_waddr),
    .wdata (snap_wdata[127:64]),
    .wmask ({64{1'b1}}),
    .rclk  (cfg_root_clk),
    .ren   (snap_ren),
    .raddr (snap_raddr),
    .rdata (snap_rdata_hi)
  );

  // Lane 0, bins 0 and 1 of every beat
  fdeq_lane u_lane0 (
    .dsp_clk        (lane_clk[0]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd0),
    .ctl_acc_clear  (lane_acc_clear[0]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[63:0]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[0]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[63:0]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[0]),
    .held_waddr     (held_waddr[0]),
    .held_wdata     (held_wdata[0]),
    .held_ren       (held_ren[0]),
    .held_raddr     (held_raddr[0]),
    .held_rdata     (held_rdata[0]),
    .acc_wen        (acc_wen[0]),
    .acc_waddr      (acc_waddr[0]),
    .acc_wdata      (acc_wdata[0]),
    .acc_ren        (acc_ren[0]),
    .acc_raddr      (acc_raddr[0]),
    .acc_rdata      (acc_rdata[0]),
    .grad_rd_req    (grad_rd_req[0]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[0]),
    .grad_rd_data   (grad_rd_data[0]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[0]),
    .sts_xe_level   (sts_xe_level[0]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[1:0]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held0 (
    .wclk  (lane_clk[0]),
    .wen   (held_wen[0]),
    .waddr (held_waddr[0]),
    .wdata (held_wdata[0]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[0]),
    .ren   (held_ren[0]),
    .raddr (held_raddr[0]),
    .rdata (held_rdata[0])
  );

  fdeq_rf64x64 u_acc0 (
    .wclk  (lane_clk[0]),
    .wen   (acc_wen[0]),
    .waddr (acc_waddr[0]),
    .wdata (acc_wdata[0]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[0]),
    .ren   (acc_ren[0]),
    .raddr (acc_raddr[0]),
    .rdata (acc_rdata[0])
  );

  // Lane 1, bins 2 and 3 of every beat
  fdeq_lane u_lane1 (
    .dsp_clk        (lane_clk[1]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd1),
    .ctl_acc_clear  (lane_acc_clear[1]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[127:64]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[1]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[127:64]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[1]),
    .held_waddr     (held_waddr[1]),
    .held_wdata     (held_wdata[1]),
    .held_ren       (held_ren[1]),
    .held_raddr     (held_raddr[1]),
    .held_rdata     (held_rdata[1]),
    .acc_wen        (acc_wen[1]),
    .acc_waddr      (acc_waddr[1]),
    .acc_wdata      (acc_wdata[1]),
    .acc_ren        (acc_ren[1]),
    .acc_raddr      (acc_raddr[1]),
    .acc_rdata      (acc_rdata[1]),
    .grad_rd_req    (grad_rd_req[1]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[1]),
    .grad_rd_data   (grad_rd_data[1]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[1]),
    .sts_xe_level   (sts_xe_level[1]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[3:2]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held1 (
    .wclk  (lane_clk[1]),
    .wen   (held_wen[1]),
    .waddr (held_waddr[1]),
    .wdata (held_wdata[1]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[1]),
    .ren   (held_ren[1]),
    .raddr (held_raddr[1]),
    .rdata (held_rdata[1])
  );

  fdeq_rf64x64 u_acc1 (
    .wclk  (lane_clk[1]),
    .wen   (acc_wen[1]),
    .waddr (acc_waddr[1]),
    .wdata (acc_wdata[1]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[1]),
    .ren   (acc_ren[1]),
    .raddr (acc_raddr[1]),
    .rdata (acc_rdata[1])
  );

  // Lane 2, bins 4 and 5 of every beat
  fdeq_lane u_lane2 (
    .dsp_clk        (lane_clk[2]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd2),
    .ctl_acc_clear  (lane_acc_clear[2]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[191:128]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[2]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[191:128]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[2]),
    .held_waddr     (held_waddr[2]),
    .held_wdata     (held_wdata[2]),
    .held_ren       (held_ren[2]),
    .held_raddr     (held_raddr[2]),
    .held_rdata     (held_rdata[2]),
    .acc_wen        (acc_wen[2]),
    .acc_waddr      (acc_waddr[2]),
    .acc_wdata      (acc_wdata[2]),
    .acc_ren        (acc_ren[2]),
    .acc_raddr      (acc_raddr[2]),
    .acc_rdata      (acc_rdata[2]),
    .grad_rd_req    (grad_rd_req[2]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[2]),
    .grad_rd_data   (grad_rd_data[2]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[2]),
    .sts_xe_level   (sts_xe_level[2]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[5:4]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held2 (
    .wclk  (lane_clk[2]),
    .wen   (held_wen[2]),
    .waddr (held_waddr[2]),
    .wdata (held_wdata[2]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[2]),
    .ren   (held_ren[2]),
    .raddr (held_raddr[2]),
    .rdata (held_rdata[2])
  );

  fdeq_rf64x64 u_acc2 (
    .wclk  (lane_clk[2]),
    .wen   (acc_wen[2]),
    .waddr (acc_waddr[2]),
    .wdata (acc_wdata[2]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[2]),
    .ren   (acc_ren[2]),
    .raddr (acc_raddr[2]),
    .rdata (acc_rdata[2])
  );

  // Lane 3, bins 6 and 7 of every beat
  fdeq_lane u_lane3 (
    .dsp_clk        (lane_clk[3]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd3),
    .ctl_acc_clear  (lane_acc_clear[3]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[255:192]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[3]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[255:192]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[3]),
    .held_waddr     (held_waddr[3]),
    .held_wdata     (held_wdata[3]),
    .held_ren       (held_ren[3]),
    .held_raddr     (held_raddr[3]),
    .held_rdata     (held_rdata[3]),
    .acc_wen        (acc_wen[3]),
    .acc_waddr      (acc_waddr[3]),
    .acc_wdata      (acc_wdata[3]),
    .acc_ren        (acc_ren[3]),
    .acc_raddr      (acc_raddr[3]),
    .acc_rdata      (acc_rdata[3]),
    .grad_rd_req    (grad_rd_req[3]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[3]),
    .grad_rd_data   (grad_rd_data[3]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[3]),
    .sts_xe_level   (sts_xe_level[3]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[7:6]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held3 (
    .wclk  (lane_clk[3]),
    .wen   (held_wen[3]),
    .waddr (held_waddr[3]),
    .wdata (held_wdata[3]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[3]),
    .ren   (held_ren[3]),
    .raddr (held_raddr[3]),
    .rdata (held_rdata[3])
  );

  fdeq_rf64x64 u_acc3 (
    .wclk  (lane_clk[3]),
    .wen   (acc_wen[3]),
    .waddr (acc_waddr[3]),
    .wdata (acc_wdata[3]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[3]),
    .ren   (acc_ren[3]),
    .raddr (acc_raddr[3]),
    .rdata (acc_rdata[3])
  );

  // Lane 4, bins 8 and 9 of every beat
  fdeq_lane u_lane4 (
    .dsp_clk        (lane_clk[4]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd4),
    .ctl_acc_clear  (lane_acc_clear[4]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[319:256]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[4]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[319:256]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[4]),
    .held_waddr     (held_waddr[4]),
    .held_wdata     (held_wdata[4]),
    .held_ren       (held_ren[4]),
    .held_raddr     (held_raddr[4]),
    .held_rdata     (held_rdata[4]),
    .acc_wen        (acc_wen[4]),
    .acc_waddr      (acc_waddr[4]),
    .acc_wdata      (acc_wdata[4]),
    .acc_ren        (acc_ren[4]),
    .acc_raddr      (acc_raddr[4]),
    .acc_rdata      (acc_rdata[4]),
    .grad_rd_req    (grad_rd_req[4]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[4]),
    .grad_rd_data   (grad_rd_data[4]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[4]),
    .sts_xe_level   (sts_xe_level[4]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[9:8]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held4 (
    .wclk  (lane_clk[4]),
    .wen   (held_wen[4]),
    .waddr (held_waddr[4]),
    .wdata (held_wdata[4]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[4]),
    .ren   (held_ren[4]),
    .raddr (held_raddr[4]),
    .rdata (held_rdata[4])
  );

  fdeq_rf64x64 u_acc4 (
    .wclk  (lane_clk[4]),
    .wen   (acc_wen[4]),
    .waddr (acc_waddr[4]),
    .wdata (acc_wdata[4]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[4]),
    .ren   (acc_ren[4]),
    .raddr (acc_raddr[4]),
    .rdata (acc_rdata[4])
  );

  // Lane 5, bins 10 and 11 of every beat
  fdeq_lane u_lane5 (
    .dsp_clk        (lane_clk[5]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd5),
    .ctl_acc_clear  (lane_acc_clear[5]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[383:320]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[5]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[383:320]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[5]),
    .held_waddr     (held_waddr[5]),
    .held_wdata     (held_wdata[5]),
    .held_ren       (held_ren[5]),
    .held_raddr     (held_raddr[5]),
    .held_rdata     (held_rdata[5]),
    .acc_wen        (acc_wen[5]),
    .acc_waddr      (acc_waddr[5]),
    .acc_wdata      (acc_wdata[5]),
    .acc_ren        (acc_ren[5]),
    .acc_raddr      (acc_raddr[5]),
    .acc_rdata      (acc_rdata[5]),
    .grad_rd_req    (grad_rd_req[5]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[5]),
    .grad_rd_data   (grad_rd_data[5]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[5]),
    .sts_xe_level   (sts_xe_level[5]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[11:10]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held5 (
    .wclk  (lane_clk[5]),
    .wen   (held_wen[5]),
    .waddr (held_waddr[5]),
    .wdata (held_wdata[5]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[5]),
    .ren   (held_ren[5]),
    .raddr (held_raddr[5]),
    .rdata (held_rdata[5])
  );

  fdeq_rf64x64 u_acc5 (
    .wclk  (lane_clk[5]),
    .wen   (acc_wen[5]),
    .waddr (acc_waddr[5]),
    .wdata (acc_wdata[5]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[5]),
    .ren   (acc_ren[5]),
    .raddr (acc_raddr[5]),
    .rdata (acc_rdata[5])
  );

  // Lane 6, bins 12 and 13 of every beat
  fdeq_lane u_lane6 (
    .dsp_clk        (lane_clk[6]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd6),
    .ctl_acc_clear  (lane_acc_clear[6]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[447:384]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[6]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[447:384]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[6]),
    .held_waddr     (held_waddr[6]),
    .held_wdata     (held_wdata[6]),
    .held_ren       (held_ren[6]),
    .held_raddr     (held_raddr[6]),
    .held_rdata     (held_rdata[6]),
    .acc_wen        (acc_wen[6]),
    .acc_waddr      (acc_waddr[6]),
    .acc_wdata      (acc_wdata[6]),
    .acc_ren        (acc_ren[6]),
    .acc_raddr      (acc_raddr[6]),
    .acc_rdata      (acc_rdata[6]),
    .grad_rd_req    (grad_rd_req[6]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[6]),
    .grad_rd_data   (grad_rd_data[6]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[6]),
    .sts_xe_level   (sts_xe_level[6]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[13:12]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held6 (
    .wclk  (lane_clk[6]),
    .wen   (held_wen[6]),
    .waddr (held_waddr[6]),
    .wdata (held_wdata[6]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[6]),
    .ren   (held_ren[6]),
    .raddr (held_raddr[6]),
    .rdata (held_rdata[6])
  );

  fdeq_rf64x64 u_acc6 (
    .wclk  (lane_clk[6]),
    .wen   (acc_wen[6]),
    .waddr (acc_waddr[6]),
    .wdata (acc_wdata[6]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[6]),
    .ren   (acc_ren[6]),
    .raddr (acc_raddr[6]),
    .rdata (acc_rdata[6])
  );

  // Lane 7, bins 14 and 15 of every beat
  fdeq_lane u_lane7 (
    .dsp_clk        (lane_clk[7]),
    .rst_n          (dsp_reset_n),
    .ctl_lane_id    (3'd7),
    .ctl_acc_clear  (lane_acc_clear[7]),
    .ctl_readout_active (readout_active),
    .ctl_readout_priority (readout_priority),
    .bin_in_valid   (dist_valid),
    .bin_in_first   (dist_first),
    .bin_in_tag     (dist_tag),
    .bin_in_data    (dist_data[511:448]),
    .bin_out_valid  (),
    .bin_out_first  (),
    .bin_out_data   (lane_out_data[7]),
    .err_in_valid   (lane_err_valid),
    .err_in_first   (lane_err_first),
    .err_in_tag     (lane_err_tag),
    .err_in_parity  (lane_err_parity),
    .err_in_data    (lane_err_data[511:448]),
    .err_in_flush   (lane_err_flush),
    .held_wen       (held_wen[7]),
    .held_waddr     (held_waddr[7]),
    .held_wdata     (held_wdata[7]),
    .held_ren       (held_ren[7]),
    .held_raddr     (held_raddr[7]),
    .held_rdata     (held_rdata[7]),
    .acc_wen        (acc_wen[7]),
    .acc_waddr      (acc_waddr[7]),
    .acc_wdata      (acc_wdata[7]),
    .acc_ren        (acc_ren[7]),
    .acc_raddr      (acc_raddr[7]),
    .acc_rdata      (acc_rdata[7]),
    .grad_rd_req    (grad_rd_req[7]),
    .grad_rd_parity (grad_rd_parity),
    .grad_rd_valid  (grad_rd_valid[7]),
    .grad_rd_data   (grad_rd_data[7]),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data),
    .tap_apply      (tap_apply),
    .sts_xe_drop    (sts_xe_drop[7]),
    .sts_xe_level   (sts_xe_level[7]),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[15:14]),
    .scan_out       ()
  );

  fdeq_rf64x64 u_held7 (
    .wclk  (lane_clk[7]),
    .wen   (held_wen[7]),
    .waddr (held_waddr[7]),
    .wdata (held_wdata[7]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[7]),
    .ren   (held_ren[7]),
    .raddr (held_raddr[7]),
    .rdata (held_rdata[7])
  );

  fdeq_rf64x64 u_acc7 (
    .wclk  (lane_clk[7]),
    .wen   (acc_wen[7]),
    .waddr (acc_waddr[7]),
    .wdata (acc_wdata[7]),
    .wmask ({64{1'b1}}),
    .rclk  (lane_clk[7]),
    .ren   (acc_ren[7]),
    .raddr (acc_raddr[7]),
    .rdata (acc_rdata[7])
  );

endmodule
