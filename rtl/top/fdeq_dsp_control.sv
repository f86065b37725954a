// The dsp side of the register handover. It holds CONTROL and LANE_CLOCK_ENABLE, runs commands
// and host tap writes through the tap unit, and keeps the event counters that the register port
// reads. An access is taken when the synchronized request rises, executed, and acknowledged with
// a level that stays high until the request falls.
module fdeq_dsp_control (
  input  logic         clk,
  input  logic         rst_n,

  // handover from the register block
  input  logic         handover_req,
  input  logic         handover_write,
  input  logic [4:0]   handover_index,
  input  logic [31:0]  handover_wdata,
  input  logic [95:0]  handover_tap_data,
  input  logic [5:0]   handover_tap_addr,
  input  logic         handover_closed,
  output logic         handover_ack,
  output logic         handover_busy,
  output logic [31:0]  handover_rdata,
  output logic         handover_refused,

  // events
  input  logic         count_unsampled,
  input  logic         count_late,
  input  logic         count_full,
  input  logic         count_reset,
  input  logic         count_short,
  input  logic         count_tag_skip,
  input  logic         window_skipped,
  input  logic         update_applied,
  input  logic [31:0]  applied_close_time,
  output logic [31:0]  cycle_count,
  input  logic [1:0]   lane_xe_level [8],

  // tap unit
  input  logic         cmd_accepted,
  input  logic         cmd_refused,
  input  logic         host_wr_done,
  input  logic         gate_change_ok,
  input  logic         cmd_busy,
  input  logic         working_valid,
  input  logic         start_valid,
  input  logic         last_good_valid,
  input  logic         snapshot_valid,
  output logic         cmd_valid,
  output logic [2:0]   cmd_code,
  output logic         host_wr_valid,
  output logic [5:0]   host_wr_addr,
  output logic [127:0] host_wr_data,

  // configuration
  output logic         adapt_enable,
  output logic [3:0]   step_shift,
  output logic [4:0]   grad_shift,
  output logic [7:0]   lane_clock_enable,
  output logic [7:0]   lane_enable,
  output logic [7:0]   lane_acc_clear,
  output logic         lane_turned_on,

  // status levels for the register block
  output logic         status_busy,
  output logic         status_working_valid,
  output logic         status_start_valid,
  output logic         status_last_good_valid,
  output logic         status_snapshot_valid,
  output logic         status_lanes_gated
);

  localparam logic [4:0] INDEX_CONTROL = 5'h01;
  localparam logic [4:0] INDEX_LANE_CLOCK_ENABLE = 5'h02;
  localparam logic [4:0] INDEX_COMMAND = 5'h03;
  localparam logic [4:0] INDEX_TAP_DATA3 = 5'h09;
  localparam logic [4:0] INDEX_XE_HIGH_WATER = 5'h18;
  localparam logic [4:0] INDEX_UPDATE_CYCLES = 5'h19;

  localparam int EVENTS = 8;

  typedef enum logic [2:0] {
    CLOSED,
    IDLE,
    EXECUTE,
    WAIT_COMMAND,
    WAIT_HOST,
    FINISH
  } access_state_t;

  access_state_t state;

  logic         req_sync;
  logic         access_write;
  logic [4:0]   access_index;
  logic [20:0]  access_wdata;
  logic [7:0]   lane_request;
  logic [31:0]  event_count [EVENTS];
  logic [1:0]   xe_high_water;
  logic [31:0]  update_cycles;

  logic         closed_sync;
  logic         closed_seen;

  fdeq_sync_bit u_sync_req (
    .clk (clk),
    .d   (handover_req),
    .q   (req_sync)
  );

  fdeq_sync_bit u_sync_closed (
    .clk (clk),
    .d   (handover_closed),
    .q   (closed_sync)
  );

  // Reset view of the cfg side
  // A short dsp reset can end before the cfg side sees it, and the cfg side then drops a request
  // that we would still take. We therefore take no request after a dsp reset until the cfg view
  // of it has risen and fallen, because the cfg side holds its request low while that view is
  // high. The flag has no reset so that it also records the view during the reset.
  always_ff @(posedge clk) begin
    closed_seen <= closed_sync || closed_seen && state == CLOSED;
  end

  // Access decisions
  logic       capture;
  logic       command_write;
  logic       command_known;
  logic       command_issue;
  logic       host_write;
  logic       accept_now;
  logic       refuse_now;
  logic       done;

  assign capture = state == IDLE && req_sync;
  assign command_write = state == EXECUTE && access_write && access_index == INDEX_COMMAND;
  assign command_known = access_wdata[2:0] >= 3'd1 && access_wdata[2:0] <= 3'd4;
  assign command_issue = command_write && command_known;
  assign host_write = state == EXECUTE && access_write && access_index == INDEX_TAP_DATA3;
  assign accept_now = state == WAIT_COMMAND && cmd_accepted;
  assign refuse_now = state == WAIT_COMMAND && cmd_refused || command_write && !command_known;

  always_comb begin
    done = 1'b0;
    if (state == EXECUTE) begin
      done = !command_issue && !host_write;
    end
    if (state == WAIT_COMMAND) begin
      done = cmd_accepted || cmd_refused;
    end
    if (state == WAIT_HOST) begin
      done = host_wr_done;
    end
  end

  // Access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      handover_ack <= 1'b0;
      handover_busy <= 1'b0;
      cmd_valid <= 1'b0;
      host_wr_valid <= 1'b0;
    end else begin
      cmd_valid <= command_issue;
      host_wr_valid <= host_write;

      case (state)
        CLOSED: begin
          if (closed_seen && !closed_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (capture) begin
            handover_busy <= 1'b1;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (command_issue) begin
            state <= WAIT_COMMAND;
          end else if (host_write) begin
            state <= WAIT_HOST;
          end
        end
        FINISH: begin
          if (!req_sync) begin
            handover_ack <= 1'b0;
            handover_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (done) begin
        handover_ack <= 1'b1;
        state <= FINISH;
      end
    end
  end

  // The refusal crosses with the acknowledge, so it has no reset and changes only here
  always_ff @(posedge clk) begin
    if (done) begin
      handover_refused <= refuse_now;
    end
  end

  // Captured access, sampled once while the cfg side holds it
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= handover_write;
      access_index <= handover_index;
      access_wdata <= handover_wdata[20:0];
      host_wr_addr <= handover_tap_addr;
      host_wr_data <= {handover_wdata, handover_tap_data};
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      cmd_code <= access_wdata[2:0];
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      handover_rdata <= '0;
      if (access_index == INDEX_CONTROL) begin
        handover_rdata[0] <= adapt_enable;
        handover_rdata[11:8] <= step_shift;
        handover_rdata[20:16] <= grad_shift;
      end
      if (access_index == INDEX_LANE_CLOCK_ENABLE) begin
        handover_rdata[7:0] <= lane_request;
      end
      if (access_index[4:3] == 2'b10) begin
        handover_rdata <= event_count[access_index[2:0]];
      end
      if (access_index == INDEX_XE_HIGH_WATER) begin
        handover_rdata[1:0] <= xe_high_water;
      end
      if (access_index == INDEX_UPDATE_CYCLES) begin
        handover_rdata <= update_cycles;
      end
    end
  end

  // CONTROL and LANE_CLOCK_ENABLE
  logic register_write;

  assign register_write = state == EXECUTE && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 1'b0;
      step_shift <= '0;
      grad_shift <= '0;
      lane_request <= 8'hFF;
    end else begin
      if (register_write && access_index == INDEX_CONTROL) begin
        adapt_enable <= access_wdata[0];
        step_shift <= access_wdata[11:8];
        grad_shift <= access_wdata[20:16];
      end
      if (register_write && access_index == INDEX_LANE_CLOCK_ENABLE) begin
        lane_request <= access_wdata[7:0];
      end
    end
  end

  // Lane clock enables
  // We clear the lanes and rebroadcast one cycle after a clock enable rises, so that the pulse
  // meets a running lane clock behind the gate's latch. Every lane is cleared, not only the ones
  // turned on, because the others may still hold blocks of the skipped windows and must pair and
  // drop the next window's blocks exactly as the cleared ones do.
  logic [7:0] lane_applied;
  logic [7:0] lane_rising;
  logic       gate_apply;

  assign gate_apply = gate_change_ok && lane_request != lane_applied && lane_rising == '0 && !lane_turned_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_applied <= 8'hFF;
      lane_rising <= '0;
      lane_acc_clear <= '0;
      lane_turned_on <= 1'b0;
    end else begin
      if (gate_apply) begin
        lane_applied <= lane_request;
      end
      lane_rising <= gate_apply ? lane_request & ~lane_applied : 8'h00;
      lane_acc_clear <= {8{lane_rising != '0}};
      lane_turned_on <= lane_rising != '0;
    end
  end

  assign lane_clock_enable = lane_applied;
  assign lane_enable = lane_applied;

  // Event counters
  logic [EVENTS-1:0] event_pulse;

  assign event_pulse[0] = count_unsampled;
  assign event_pulse[1] = count_late;
  assign event_pulse[2] = count_full;
  assign event_pulse[3] = count_reset;
  assign event_pulse[4] = count_short;
  assign event_pulse[5] = count_tag_skip;
  assign event_pulse[6] = update_applied;
  assign event_pulse[7] = window_skipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < EVENTS; i++) begin
        event_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        if (event_pulse[i]) begin
          event_count[i] <= event_count[i] + 32'd1;
        end
      end
    end
  end

  // X/E buffer high-water mark
  // The lane levels are registered first because they come from the far lanes.
  logic [1:0] xe_level [8];
  logic [1:0] xe_level_max;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      xe_level[l] <= lane_xe_level[l];
    end
  end

  always_comb begin
    xe_level_max = '0;
    for (int l = 0; l < 8; l++) begin
      if (xe_level[l] > xe_level_max) begin
        xe_level_max = xe_level[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xe_high_water <= '0;
    end else if (xe_level_max > xe_high_water) begin
      xe_high_water <= xe_level_max;
    end
  end

  // Update loop time
  // Each window's close time travels with it through the engine and the tap unit, so an update
  // that applies after the next window has closed is still timed from its own close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      update_cycles <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (update_applied) begin
        update_cycles <= cycle_count - applied_close_time;
      end
    end
  end

  // Status levels
  // A command's busy is raised with its acknowledge and held until the tap unit reports it,
  // so that the first STATUS read after the acknowledge already shows it. The ack and busy
  // synchronizers can resolve one cfg cycle apart, and the next STATUS read samples later.
  logic command_starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_starting <= 1'b0;
      status_busy <= 1'b0;
      status_working_valid <= 1'b0;
      status_start_valid <= 1'b0;
      status_last_good_valid <= 1'b0;
      status_snapshot_valid <= 1'b0;
      status_lanes_gated <= 1'b0;
    end else begin
      command_starting <= (accept_now || command_starting) && !cmd_busy;
      status_busy <= cmd_busy || command_starting || accept_now;
      status_working_valid <= working_valid;
      status_start_valid <= start_valid;
      status_last_good_valid <= last_good_valid;
      status_snapshot_valid <= snapshot_valid;
      status_lanes_gated <= lane_applied != 8'hFF;
    end
  end

endmodule
