// Lane partition: bins 2l and 2l+1 of every beat
module fdeq_lane
  import fdeq_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         rst_n,

  // identity of this copy, tied at the top
  input  logic [2:0]   ctl_lane_id,
  input  logic         ctl_acc_clear,
  input  logic         ctl_readout_active,
  input  logic         ctl_readout_priority,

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

  // Taps
  logic                                              apply;
  logic                                              identity;
  logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] staging_taps;
  logic [LANE_BINS-1:0][ARMS-1:0][1:0][TAP_BITS-1:0] working_taps;

  fdeq_lane_taps u_taps (
    .dsp_clk      (dsp_clk),
    .rst_n        (rst_n),
    .lane_id      (ctl_lane_id),
    .tap_valid    (tap_valid),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_apply    (tap_apply),
    .apply        (apply),
    .identity     (identity),
    .staging_taps (staging_taps),
    .working_taps (working_taps)
  );

  // Butterfly
  logic          beat_valid;
  logic [1:0]    beat_index;
  logic [7:0]    beat_tag;
  logic [63:0]   beat_data;

  fdeq_lane_butterfly u_butterfly (
    .dsp_clk       (dsp_clk),
    .rst_n         (rst_n),
    .bin_in_valid  (bin_in_valid),
    .bin_in_first  (bin_in_first),
    .bin_in_tag    (bin_in_tag),
    .bin_in_data   (bin_in_data),
    .apply         (apply),
    .identity      (identity),
    .staging_taps  (staging_taps),
    .working_taps  (working_taps),
    .bin_out_valid (bin_out_valid),
    .bin_out_first (bin_out_first),
    .bin_out_data  (bin_out_data),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_tag      (beat_tag),
    .beat_data     (beat_data)
  );

  // X/E buffer
  logic                        clear;
  logic                        arrival_valid;
  logic [1:0]                  arrival_entry;
  logic [7:0]                  arrival_tag;
  logic                        arrival_parity;
  logic [XE_ENTRIES-1:0]       entry_busy;
  logic [XE_ENTRIES-1:0]       entry_ready;
  logic [XE_ENTRIES-1:0]       entry_parity;
  logic [XE_ENTRIES-1:0]       entry_release;
  logic [XE_ENTRIES-1:0][LANE_BINS-1:0] read_select_a;
  logic [XE_ENTRIES-1:0][LANE_BINS-1:0] read_select_b;
  logic [1:0]                  read_arm;
  logic [1:0][SAMPLE_BITS-1:0] sample_a;
  logic [1:0][SAMPLE_BITS-1:0] error_a;
  logic [1:0][SAMPLE_BITS-1:0] sample_b;
  logic [1:0][SAMPLE_BITS-1:0] error_b;

  fdeq_lane_xe_buffer #(
    .ENTRIES (XE_ENTRIES)
  ) u_xe_buffer (
    .dsp_clk        (dsp_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .err_in_valid   (err_in_valid),
    .err_in_first   (err_in_first),
    .err_in_tag     (err_in_tag),
    .err_in_parity  (err_in_parity),
    .err_in_data    (err_in_data),
    .err_in_flush   (err_in_flush),
    .held_wen       (held_wen),
    .held_waddr     (held_waddr),
    .held_wdata     (held_wdata),
    .held_ren       (held_ren),
    .held_raddr     (held_raddr),
    .held_rdata     (held_rdata),
    .arrival_valid  (arrival_valid),
    .arrival_entry  (arrival_entry),
    .arrival_tag    (arrival_tag),
    .arrival_parity (arrival_parity),
    .entry_busy     (entry_busy),
    .entry_ready    (entry_ready),
    .entry_parity   (entry_parity),
    .entry_release  (entry_release),
    .read_select_a  (read_select_a),
    .read_select_b  (read_select_b),
    .read_arm       (read_arm),
    .sample_a       (sample_a),
    .error_a        (error_a),
    .sample_b       (sample_b),
    .error_b        (error_b),
    .sts_xe_drop    (sts_xe_drop),
    .sts_xe_level   (sts_xe_level)
  );

  // Correlator
  logic                     readout_streaming;
  logic                     readout_parity;
  logic                     request_parity;
  logic                     readout_issue;
  logic [5:0]               readout_address;
  logic                     port_busy;
  logic [1:0]               parity_busy;
  logic                     readout_written;
  logic [1:0][ACC_BITS-1:0] acc_data;

  fdeq_lane_correlator #(
    .ENTRIES (XE_ENTRIES)
  ) u_correlator (
    .dsp_clk           (dsp_clk),
    .rst_n             (rst_n),
    .ctl_acc_clear     (ctl_acc_clear),
    .ctl_readout_active (ctl_readout_active),
    .ctl_readout_priority (ctl_readout_priority),
    .err_in_flush      (err_in_flush),
    .clear             (clear),
    .arrival_valid     (arrival_valid),
    .arrival_entry     (arrival_entry),
    .arrival_tag       (arrival_tag),
    .arrival_parity    (arrival_parity),
    .entry_busy        (entry_busy),
    .entry_ready       (entry_ready),
    .entry_parity      (entry_parity),
    .entry_release     (entry_release),
    .read_select_a     (read_select_a),
    .read_select_b     (read_select_b),
    .read_arm          (read_arm),
    .sample_a          (sample_a),
    .error_a           (error_a),
    .sample_b          (sample_b),
    .error_b           (error_b),
    .readout_streaming (readout_streaming),
    .readout_parity    (readout_parity),
    .request_parity    (request_parity),
    .readout_issue     (readout_issue),
    .readout_address   (readout_address),
    .port_busy         (port_busy),
    .parity_busy       (parity_busy),
    .readout_written   (readout_written),
    .acc_data          (acc_data),
    .acc_wen           (acc_wen),
    .acc_waddr         (acc_waddr),
    .acc_wdata         (acc_wdata),
    .acc_ren           (acc_ren),
    .acc_raddr         (acc_raddr),
    .acc_rdata         (acc_rdata)
  );

  // Gradient read-out
  fdeq_lane_readout u_readout (
    .dsp_clk        (dsp_clk),
    .rst_n          (rst_n),
    .grad_rd_req    (grad_rd_req),
    .grad_rd_parity (grad_rd_parity),
    .port_busy      (port_busy),
    .parity_busy    (parity_busy),
    .word_written   (readout_written),
    .acc_data       (acc_data),
    .streaming      (readout_streaming),
    .parity         (readout_parity),
    .request_parity (request_parity),
    .issue          (readout_issue),
    .issue_address  (readout_address),
    .grad_rd_valid  (grad_rd_valid),
    .grad_rd_data   (grad_rd_data)
  );

  // The flow stitches the scan chains, so test_mode and scan_enable have no load in the RTL.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_enable, scan_in};
  assign scan_out = '0;

endmodule
