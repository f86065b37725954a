// The register block answers the register port on cfg_clk. Local registers, STATUS and the
// snapshot window are served here, and every access that needs the dsp domain is handed to
// fdeq_dsp_control by a four-phase request and acknowledge. We load the handover fields with the
// request and hold them until the dsp side reports idle, so each side samples the other's fields
// only while its synchronized request or acknowledge is high.
module fdeq_reg_block
  import fdeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_in_reset_cfg,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // handover to the dsp domain
  output logic         handover_req,
  output logic         handover_write,
  output logic [4:0]   handover_index,
  output logic [31:0]  handover_wdata,
  output logic [95:0]  handover_tap_data,
  output logic [5:0]   handover_tap_addr,
  output logic         handover_closed,
  input  logic         handover_ack,
  input  logic         handover_busy,
  input  logic [31:0]  handover_rdata,
  input  logic         handover_refused,

  // dsp status levels, synchronized here
  input  logic         status_busy,
  input  logic         status_working_valid,
  input  logic         status_start_valid,
  input  logic         status_last_good_valid,
  input  logic         status_snapshot_valid,
  input  logic         status_lanes_gated,

  // snapshot RAM read ports
  output logic         snap_ren,
  output logic [5:0]   snap_raddr,
  input  logic [63:0]  snap_rdata_lo,
  input  logic [63:0]  snap_rdata_hi
);

  localparam logic [31:0] ID_VALUE = 32'h4644_0000 | 32'(BLOCK_BINS);

  localparam logic [4:0] INDEX_TAP_DATA3 = 5'h09;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH_WAIT,
    HANDOVER,
    SNAP_READ,
    SNAP_SETTLE,
    SNAP_CHECK,
    SNAP_DATA,
    ACK
  } access_state_t;

  access_state_t state;

  logic        ack_sync;
  logic        busy_sync;
  logic        sync_busy;
  logic        sync_working_valid;
  logic        sync_start_valid;
  logic        sync_last_good_valid;
  logic        sync_snapshot_valid;
  logic        sync_lanes_gated;

  logic [5:0]  tap_write_addr;
  logic [31:0] tap_write_data [4];
  logic        access_write;
  logic [4:0]  access_index;
  logic [1:0]  access_word;
  logic [31:0] access_wdata;
  logic        snapshot_valid_before;
  logic        access_dropped;
  logic        command_refused;

  // Synchronizers
  fdeq_sync_bit u_sync_ack (
    .clk (clk),
    .d   (handover_ack),
    .q   (ack_sync)
  );

  fdeq_sync_bit u_sync_handover_busy (
    .clk (clk),
    .d   (handover_busy),
    .q   (busy_sync)
  );

  fdeq_sync_bit u_sync_busy (
    .clk (clk),
    .d   (status_busy),
    .q   (sync_busy)
  );

  fdeq_sync_bit u_sync_working_valid (
    .clk (clk),
    .d   (status_working_valid),
    .q   (sync_working_valid)
  );

  fdeq_sync_bit u_sync_start_valid (
    .clk (clk),
    .d   (status_start_valid),
    .q   (sync_start_valid)
  );

  fdeq_sync_bit u_sync_last_good_valid (
    .clk (clk),
    .d   (status_last_good_valid),
    .q   (sync_last_good_valid)
  );

  fdeq_sync_bit u_sync_snapshot_valid (
    .clk (clk),
    .d   (status_snapshot_valid),
    .q   (sync_snapshot_valid)
  );

  fdeq_sync_bit u_sync_lanes_gated (
    .clk (clk),
    .d   (status_lanes_gated),
    .q   (sync_lanes_gated)
  );

  // Address decode
  logic addr_id;
  logic addr_control;
  logic addr_lane_enable;
  logic addr_command;
  logic addr_status;
  logic addr_tap_addr;
  logic addr_tap_data;
  logic addr_tap_data3;
  logic addr_counter;
  logic addr_snapshot;
  logic needs_dsp;
  logic snapshot_read;

  assign addr_id = reg_addr == 16'h0000;
  assign addr_control = reg_addr == 16'h0001;
  assign addr_lane_enable = reg_addr == 16'h0002;
  assign addr_command = reg_addr == 16'h0003;
  assign addr_status = reg_addr == 16'h0004;
  assign addr_tap_addr = reg_addr == 16'h0005;
  assign addr_tap_data = reg_addr[15:4] == 12'h000 && reg_addr[3:0] >= 4'h6 && reg_addr[3:0] <= 4'h9;
  assign addr_tap_data3 = reg_addr == 16'h0009;
  assign addr_counter = reg_addr[15:4] == 12'h001 && reg_addr[3:0] <= 4'h9;
  assign addr_snapshot = reg_addr[15:8] == 8'h04;

  // A write to a read-only dsp register has no effect, so it stays local
  assign needs_dsp = addr_control
                  || addr_lane_enable
                  || reg_write && (addr_command || addr_tap_data3)
                  || !reg_write && addr_counter;
  assign snapshot_read = !reg_write && addr_snapshot;

  // Local read data
  logic [1:0]  tap_data_select;
  logic [31:0] status_word;
  logic [31:0] local_rdata;

  assign tap_data_select = 2'(reg_addr[2:0] - 3'd6);

  always_comb begin
    status_word = '0;
    status_word[0] = sync_busy;
    status_word[1] = sync_working_valid;
    status_word[2] = sync_start_valid;
    status_word[3] = sync_last_good_valid;
    status_word[4] = sync_snapshot_valid;
    status_word[5] = dsp_in_reset_cfg;
    status_word[6] = access_dropped;
    status_word[7] = command_refused;
    status_word[8] = sync_lanes_gated;
  end

  always_comb begin
    local_rdata = '0;
    if (addr_id) begin
      local_rdata = ID_VALUE;
    end
    if (addr_status) begin
      local_rdata = status_word;
    end
    if (addr_tap_addr) begin
      local_rdata = 32'(tap_write_addr);
    end
    if (addr_tap_data) begin
      local_rdata = tap_write_data[tap_data_select];
    end
  end

  // Snapshot word select
  logic [31:0] snapshot_rdata;

  always_comb begin
    case (access_word)
      2'd0:    snapshot_rdata = snap_rdata_lo[31:0];
      2'd1:    snapshot_rdata = snap_rdata_lo[63:32];
      2'd2:    snapshot_rdata = snap_rdata_hi[31:0];
      default: snapshot_rdata = snap_rdata_hi[63:32];
    endcase
  end

  // Access decisions
  logic new_request;
  logic complete_local;
  logic start_snapshot;
  logic dsp_pending;
  logic drop;
  logic launch;
  logic abandon;
  logic handover_done;
  logic ack_next;
  logic tap_word_done;

  // A request is presented until its acknowledge, so one that is gone while it waits to launch was
  // cut off by a cfg reset that has not yet taken effect here. It is abandoned, because the port
  // then carries whatever an idle host drives.
  assign new_request = state == IDLE && reg_req;
  assign complete_local = new_request && !needs_dsp && !snapshot_read;
  assign start_snapshot = new_request && snapshot_read;
  assign abandon = state == LAUNCH_WAIT && !reg_req;
  assign dsp_pending = new_request && needs_dsp || state == LAUNCH_WAIT && reg_req;
  assign drop = (dsp_pending || state == HANDOVER) && dsp_in_reset_cfg;
  assign launch = dsp_pending && !dsp_in_reset_cfg && !ack_sync && !busy_sync;
  assign handover_done = state == HANDOVER && !dsp_in_reset_cfg && ack_sync;
  assign ack_next = complete_local || drop || handover_done || state == SNAP_DATA;
  assign tap_word_done = handover_done && handover_write && handover_index == INDEX_TAP_DATA3;

  // Access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      handover_req <= 1'b0;
      snap_ren <= 1'b0;
    end else begin
      reg_ack <= ack_next;
      snap_ren <= start_snapshot;

      if (launch) begin
        handover_req <= 1'b1;
      end else if (drop || handover_done) begin
        handover_req <= 1'b0;
      end

      if (ack_next) begin
        state <= ACK;
      end else if (start_snapshot) begin
        state <= SNAP_READ;
      end else if (state == SNAP_READ) begin
        state <= SNAP_SETTLE;
      end else if (state == SNAP_SETTLE) begin
        state <= SNAP_CHECK;
      end else if (state == SNAP_CHECK) begin
        state <= SNAP_DATA;
      end else if (launch) begin
        state <= HANDOVER;
      end else if (dsp_pending) begin
        state <= LAUNCH_WAIT;
      end else if (state == ACK || abandon) begin
        state <= IDLE;
      end
    end
  end

  // Request fields, held from the first cycle of a request for every later step
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_write <= reg_write;
      access_index <= reg_addr[4:0];
      access_word <= reg_addr[1:0];
      access_wdata <= reg_wdata;
    end
  end

  // Snapshot read check.
  // The dsp side clears snapshot_valid at least three dsp cycles before a snapshot writes a word
  // and sets it after the last write. A RAM read is used only if the synchronized flag was 1 in
  // samples taken before the read and one cfg cycle after it, so that no write can have met it.
  always_ff @(posedge clk) begin
    if (state == SNAP_SETTLE) begin
      snapshot_valid_before <= sync_snapshot_valid;
    end
  end

  // Read data, 0 for a write and between acknowledges
  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (complete_local && !reg_write) begin
      reg_rdata <= local_rdata;
    end
    if (handover_done && !access_write) begin
      reg_rdata <= handover_rdata;
    end
    // The snapshot RAM holds no defined data until the first snapshot ends, so it reads as 0
    if (state == SNAP_DATA && snapshot_valid_before && sync_snapshot_valid) begin
      reg_rdata <= snapshot_rdata;
    end
  end

  // The dsp side waits for this view of its reset to come and go before it takes requests again
  assign handover_closed = dsp_in_reset_cfg;

  // Handover fields, held from the request until the dsp side is idle again
  always_ff @(posedge clk) begin
    if (launch) begin
      handover_write <= new_request ? reg_write : access_write;
      handover_index <= new_request ? reg_addr[4:0] : access_index;
      handover_wdata <= new_request ? reg_wdata : access_wdata;
      handover_tap_data <= {tap_write_data[2], tap_write_data[1], tap_write_data[0]};
      handover_tap_addr <= tap_write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start_snapshot) begin
      snap_raddr <= reg_addr[7:2];
    end
  end

  // Tap word registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write_addr <= '0;
      for (int i = 0; i < 4; i++) begin
        tap_write_data[i] <= '0;
      end
    end else begin
      if (complete_local && reg_write && addr_tap_addr) begin
        tap_write_addr <= reg_wdata[5:0];
      end
      if (tap_word_done) begin
        tap_write_addr <= tap_write_addr + 6'd1;
      end

      if (complete_local && reg_write && addr_tap_data) begin
        tap_write_data[tap_data_select] <= reg_wdata;
      end
      if (tap_word_done) begin
        tap_write_data[3] <= handover_wdata;
      end
    end
  end

  // Sticky status bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_dropped <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      if (complete_local && reg_write && addr_status && reg_wdata[6]) begin
        access_dropped <= 1'b0;
      end
      if (drop) begin
        access_dropped <= 1'b1;
      end

      if (complete_local && reg_write && addr_status && reg_wdata[7]) begin
        command_refused <= 1'b0;
      end
      if (handover_done && handover_refused) begin
        command_refused <= 1'b1;
      end
    end
  end

endmodule
