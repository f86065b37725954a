// Shared state of the testbench: stimulus records, expected taps, windows and counters
package fdeq_tb_state;
  import fdeq_tb_reference::*;

  localparam int EQ_LATENCY = 9;
  localparam int UPDATE_BOUND = 800;
  localparam int LATE_BLOCKS = 120;

  // Acceptance of an input beat or block
  localparam int ACCEPT_NO = 0;
  localparam int ACCEPT_MAYBE = 1;
  localparam int ACCEPT_SURE = 2;

  // dsp domain as seen from a driver cycle
  localparam int DOMAIN_RUNNING = 0;
  localparam int DOMAIN_UNSURE = 1;
  localparam int DOMAIN_RESET = 2;

  // Counters in register order from 0x0010
  localparam int COUNT_UNSAMPLED = 0;
  localparam int COUNT_LATE = 1;
  localparam int COUNT_FULL = 2;
  localparam int COUNT_RESET = 3;
  localparam int COUNT_SHORT = 4;
  localparam int COUNT_TAG_SKIPS = 5;
  localparam int COUNT_UPDATES = 6;
  localparam int COUNT_SKIPPED = 7;
  localparam int COUNTERS = 8;

  // Lane clocks as far as the host knows: on, off, or changing since the last write
  localparam int LANES_ON = 0;
  localparam int LANES_CHANGING = 1;
  localparam int LANES_OFF = 2;
  int lane_state = LANES_ON;

  // Expected tap changes
  localparam int CHANGE_UPDATE = 0;
  localparam int CHANGE_SET = 1;
  localparam int CHANGE_LATER = 2;
  localparam int MODE_MUST = 0;
  localparam int MODE_MAY = 1;
  localparam int MODE_MUST_NOT = 2;

  // Time and verdict
  int cycle = 0;
  int cfg_cycle = 0;
  int failures = 0;
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (test %s, dsp cycle %0d, %0t ps)", message, test_name, cycle, $time);
  endfunction

  // Pseudo-random numbers, xorshift32
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'($unsigned(limit)));
  endfunction

  // dsp reset pin, in driver cycles
  int epoch = 0;
  int reset_fall = 0;
  int reset_rise = 1 << 30;
  bit reset_low = 1;

  function automatic int dsp_domain(int c);
    if (c < reset_fall) return DOMAIN_RUNNING;
    if (c < reset_fall + 4) return DOMAIN_UNSURE;
    if (reset_low || c < reset_rise) return DOMAIN_RESET;
    if (c <= reset_rise + 6) return DOMAIN_UNSURE;
    return DOMAIN_RUNNING;
  endfunction

  // 0 outside, 1 unsure, 2 inside the window in which error blocks are dropped after a release
  function automatic int reset_drop_window(int c);
    if (reset_low || c < reset_rise) return 0;
    if (c <= reset_rise + 7) return 1;
    if (c <= reset_rise + 500) return 2;
    if (c <= reset_rise + 530) return 1;
    return 0;
  endfunction

  // Channel and stimulus
  int channel_re [ARMS][BINS];
  int channel_im [ARMS][BINS];
  bit source_on = 0;
  int source_gap_percent = 0;
  int source_level = 20;
  // Beats 1 to 3 of a block wait until this cycle, so the input stands still inside a block
  int source_hold_until = -1;
  // Beat 0 of the next block waits until this cycle, so the input pauses between blocks
  int source_idle_until = -1;

  // Input blocks by id
  localparam int BLOCK_RING = 1024;
  int next_id = 0;
  int last_start_id = -1;
  int block_start [BLOCK_RING];
  int block_epoch [BLOCK_RING];
  int block_accept [BLOCK_RING];
  int block_output [BLOCK_RING];
  int block_tag [BLOCK_RING];
  logic [31:0] block_x [BLOCK_RING][BINS];
  logic [31:0] block_s [BLOCK_RING][BINS];
  logic [39:0] block_y [BLOCK_RING][BINS];
  logic [31:0] block_e [BLOCK_RING][BINS];
  int epoch_base_id = -1;

  // Input beats by driver cycle
  int ring_cycle [64];
  int ring_id [64];
  int ring_beat [64];
  int ring_accept [64];

  function automatic int block_sequence(int id);
    if (epoch_base_id < 0 || block_epoch[id % BLOCK_RING] != epoch || id < epoch_base_id) return -1;
    return id - epoch_base_id;
  endfunction

  // Tap sets
  arm_bins_t taps_now;
  arm_bins_t identity;
  arm_bins_t host_start;
  arm_bins_t last_good;
  arm_bins_t snapshot_old;
  arm_bins_t snapshot_new;
  bit working_valid = 0;
  bit start_valid = 0;
  bit last_good_valid = 0;
  bit snapshot_valid = 0;
  logic [7:0] lane_check = 8'hFF;
  logic [7:0] lane_enable = 8'hFF;
  bit adapt_on = 0;
  int step_shift = 0;
  int grad_shift = 0;
  int state_change_cycle = -100000;

  // Lanes turned on again, checked against the taps they held when turned off until they switch
  logic [7:0] lane_back = 8'h00;
  int lane_back_from = 0;
  arm_bins_t taps_back;
  int back_old_blocks [8];
  bit back_switched [8];

  // Expected tap changes, oldest first
  localparam int CHANGE_SLOTS = 8;
  int change_count = 0;
  int change_kind [CHANGE_SLOTS];
  int change_mode [CHANGE_SLOTS];
  int change_deadline [CHANGE_SLOTS];
  int change_window_end [CHANGE_SLOTS];
  int change_step [CHANGE_SLOTS];
  int change_log [CHANGE_SLOTS];
  bit change_held [CHANGE_SLOTS];
  arm_bins_t change_value [CHANGE_SLOTS];
  int switches = 0;
  int update_switches = 0;
  int loop_cycles_last = -1;
  int loop_cycles_max = -1;
  int update_end_last = -1;
  int ambiguous_since = -1;

  // Blocks of one window that the lanes may drop while they space their jobs for a read-out. Each
  // keeps its own gradient, and the window's update is taken at the ports before it is known, then
  // found from the snapshot (the taps are unknown until then).
  localparam int RISK_BLOCKS = 48;
  int risk_window = -1;
  int risk_until = -1;
  int risk_count = 0;
  int risk_id [RISK_BLOCKS];
  int risk_log [RISK_BLOCKS];
  int risk_sent [RISK_BLOCKS];
  arm_bins_t risk_gradient [RISK_BLOCKS];
  arm_bins_t risk_base;
  int risk_grad_shift = 0;
  int risk_step_shift = 0;
  bit taps_unknown = 0;
  int later_switch_id = -1;
  arm_bins_t later_old;

  // Windows of the current epoch, four slots by window number
  int window_key [4];
  bit window_used [4];
  bit window_unsure [4];
  int window_sure_blocks [4];
  int window_full_blocks [4];
  int window_full_id [4];
  int window_full_log [4];
  bit window_gated [4];
  bit window_maybe_gated [4];
  bit window_ended [4];
  arm_bins_t window_acc [4];
  int next_window_to_end = 0;
  int windows_ended = 0;
  int last_window_end = -1;
  bit last_window_end_exact = 0;

  // Closes as the engine sees them: whether it reads the window out and transforms it
  int window_close [4];
  bit window_read [4];
  bit window_transform [4];
  bit window_priority_shown [4];

  // Error blocks of each window that may set win_recent: the first that may skip a tag or cut a
  // block short, the first young one at or after it, and whether the window's first block surely
  // did both
  int window_first_error [4];
  bit window_first_young [4];
  int window_shed_from [4];
  int window_young_from [4];

  // Read-out with priority, from the specification's budgets. A read-out whose close waits for the
  // engine runs with priority, and so does that of a window whose tag 248 is more than 100 blocks
  // old at its end, from the point where an error block of the next window starts at most 92 blocks
  // old once that window has had a block that skips a tag or cuts a block short. A pause of the
  // input alone makes blocks young but gives no priority. The lanes then start no job of the next
  // window until the read-out ends. The read-out takes
  // at most 275 cycles from the engine taking it when it has priority from the start (371
  // otherwise), the transforms and apply at most 393 more, and the three blocks that the X/E buffers
  // hold at its end leave within 72 cycles.
  localparam int PRIORITY_AGE = 100;
  localparam int YOUNG_AGE = 92;
  localparam int READOUT_CYCLES = 371;
  localparam int PRIORITY_READOUT_CYCLES = 275;
  localparam int TRANSFORM_CYCLES = 393;
  localparam int BACKLOG_CYCLES = 72;
  // The close and the lanes' flag registers come a few cycles after the window end at the ports
  localparam int CLOSE_DELAY = 8;

  // Counter events
  localparam int LOG_SIZE = 65536;
  int log_count = 0;
  int log_counter [LOG_SIZE];
  int log_first [LOG_SIZE];
  int log_last [LOG_SIZE];
  bit log_sure [LOG_SIZE];
  int log_epoch [LOG_SIZE];

  function automatic void log_event(int counter, int first, int last, bit sure);
    if (log_count >= LOG_SIZE) begin
      fail("bench: counter log full");
      return;
    end
    log_counter[log_count] = counter;
    log_first[log_count] = first;
    log_last[log_count] = last;
    log_sure[log_count] = sure;
    log_epoch[log_count] = epoch;
    log_count++;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNT_UNSAMPLED: return "ERR_UNSAMPLED";
      COUNT_LATE: return "ERR_LATE";
      COUNT_FULL: return "ERR_FULL";
      COUNT_RESET: return "ERR_RESET";
      COUNT_SHORT: return "ERR_SHORT";
      COUNT_TAG_SKIPS: return "TAG_SKIPS";
      COUNT_UPDATES: return "UPDATES";
      COUNT_SKIPPED: return "WINDOWS_SKIPPED";
      default: return "sum of the ERR_ counters";
    endcase
  endfunction

  // A counter read sampled somewhere between issue and ack, both in dsp cycles
  function automatic void check_counter(int counter, logic [31:0] value, int issue, int ack);
    int low;
    int high;
    low = 0;
    high = 0;
    for (int i = 0; i < log_count; i++) begin
      /*verilator unroll_disable*/
      if (log_counter[i] == counter && log_epoch[i] == epoch) begin
        if (log_sure[i] && log_last[i] <= issue) low++;
        if (log_first[i] <= ack) high++;
      end
    end
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(counter), value, low, high));
    end else begin
      $display("%s = %0d (expected %0d to %0d)", counter_name(counter), value, low, high);
    end
  endfunction

  // Blocks whose equalized output is complete, for the neighbor
  int schedule_ids [$];

  // Figures
  int eq_beats = 0;
  int last_eq_cycle = 0;
  int first_input_cycle = -1;
  int first_input_epoch = -1;
  int measured_latency = -1;
  int step_peak = 0;

  // Neighbor controls
  int error_delay = 64;
  int mute_from = -1;
  int mute_to = -1;
  int stall_until = -1;
  bit error_pattern = 0;
  bit send_late = 0;
  int previous_tag = -1;

  // Planned answers: from block number answer_from on, only the listed blocks are answered, each
  // no earlier than its delay after its input and at least answer_spacing cycles after the last
  int answer_from = -1;
  int answer_delay [int];
  bit answer_blank [int];
  int answer_spacing = 0;

  function automatic void plan_answers(int window, int first_tag, int last_tag, int step, int delay);
    for (int tag = first_tag; tag <= last_tag; tag += step) answer_delay[256 * window + tag] = delay;
  endfunction

  // Blocks that the lanes may drop as ERR_FULL carry zero error bins, so the gradient is known
  function automatic void plan_blank_answers(int window, int first_tag, int last_tag, int step, int delay);
    plan_answers(window, first_tag, last_tag, step, delay);
    for (int tag = first_tag; tag <= last_tag; tag += step) answer_blank[256 * window + tag] = 1;
  endfunction

  function automatic bit blank_answer(int number);
    return answer_from >= 0 && number >= answer_from && answer_blank.exists(number);
  endfunction

  function automatic void end_plan();
    answer_from = -1;
    answer_delay.delete();
    answer_blank.delete();
    answer_spacing = 0;
  endfunction

  function automatic bit muted(int c);
    return c >= mute_from && c < mute_to;
  endfunction

  // Window bookkeeping
  function automatic int window_slot(int window);
    int slot;
    int key;
    slot = window & 3;
    key = epoch * 65536 + window;
    if (window_key[slot] != key) begin
      if (window_key[slot] >= 0 && !window_ended[slot] && (window_key[slot] >> 16) == epoch) begin
        fail($sformatf("bench: window %0d reused its slot before it ended", window_key[slot] & 65535));
      end
      window_key[slot] = key;
      window_used[slot] = 0;
      window_unsure[slot] = 0;
      window_sure_blocks[slot] = 0;
      window_full_blocks[slot] = 0;
      window_full_id[slot] = -1;
      window_full_log[slot] = -1;
      window_gated[slot] = 0;
      window_maybe_gated[slot] = 0;
      window_ended[slot] = 0;
      window_close[slot] = -1;
      window_read[slot] = 0;
      window_transform[slot] = 0;
      window_priority_shown[slot] = 0;
      window_first_error[slot] = -1;
      window_first_young[slot] = 0;
      window_shed_from[slot] = -1;
      window_young_from[slot] = -1;
      clear_arm_bins(window_acc[slot]);
    end
    return slot;
  endfunction

  function automatic bit update_allowed();
    return adapt_on && working_valid && lane_enable == 8'hFF;
  endfunction

  function automatic void push_change(int kind, int mode, int deadline, int window_end, int step,
                                      arm_bins_t value);
    if (change_count >= CHANGE_SLOTS) begin
      fail("bench: too many expected tap changes");
      return;
    end
    change_kind[change_count] = kind;
    change_mode[change_count] = mode;
    change_deadline[change_count] = deadline;
    change_window_end[change_count] = window_end;
    change_step[change_count] = step;
    change_value[change_count] = value;
    change_log[change_count] = -1;
    change_held[change_count] = 0;
    change_count++;
  endfunction

  function automatic void remove_change(int index);
    for (int i = index; i + 1 < change_count; i++) begin
      /*verilator unroll_disable*/
      change_kind[i] = change_kind[i + 1];
      change_mode[i] = change_mode[i + 1];
      change_deadline[i] = change_deadline[i + 1];
      change_window_end[i] = change_window_end[i + 1];
      change_step[i] = change_step[i + 1];
      change_value[i] = change_value[i + 1];
      change_log[i] = change_log[i + 1];
      change_held[i] = change_held[i + 1];
    end
    change_count--;
  endfunction

  // Adaptation state moved; decisions still open that the new state turns around may go either way
  function automatic void note_state_change();
    state_change_cycle = cycle;
    for (int i = 0; i < change_count; i++) begin
      /*verilator unroll_disable*/
      if (change_kind[i] == CHANGE_UPDATE && change_mode[i] != (update_allowed() ? MODE_MUST : MODE_MUST_NOT)) begin
        change_mode[i] = MODE_MAY;
        if (change_log[i] >= 0) log_sure[change_log[i]] = 0;
        if (change_deadline[i] < cycle + UPDATE_BOUND + 200) change_deadline[i] = cycle + UPDATE_BOUND + 200;
      end
    end
  endfunction

  function automatic int max_magnitude(int peak, int value);
    if (value > peak) return value;
    if (-value > peak) return -value;
    return peak;
  endfunction

  function automatic void end_window(int window, int end_cycle, bit exact);
    int slot;
    int mode;
    arm_bins_t constrained;
    slot = window_slot(window);
    if (window_ended[slot]) return;
    window_ended[slot] = 1;
    windows_ended++;
    last_window_end = end_cycle;
    last_window_end_exact = exact;
    window_close[slot] = end_cycle;
    window_read[slot] = window_used[slot];
    if (!window_used[slot]) begin
      $display("window %0d ends at cycle %0d with no error block used", window, end_cycle);
      log_event(COUNT_SKIPPED, end_cycle, end_cycle + UPDATE_BOUND + 100, 1);
      return;
    end
    mode = update_allowed() ? MODE_MUST : MODE_MUST_NOT;
    if (end_cycle - state_change_cycle < 200) mode = MODE_MAY;
    // A window that took input blocks while a lane was off is skipped
    if (window_maybe_gated[slot] && mode == MODE_MUST) mode = MODE_MAY;
    if (window_gated[slot]) mode = MODE_MUST_NOT;
    if (mode == MODE_MUST) $display("window %0d ends at cycle %0d (exact %0b), update due", window, end_cycle, exact);
    if (mode == MODE_MAY) $display("window %0d ends at cycle %0d (exact %0b), update optional", window, end_cycle, exact);
    if (mode == MODE_MUST_NOT) $display("window %0d ends at cycle %0d (exact %0b), update not allowed", window, end_cycle, exact);
    window_transform[slot] = mode != MODE_MUST_NOT;
    if (window_unsure[slot]) begin
      if (mode != MODE_MUST_NOT) fail($sformatf("bench: window %0d has an unknown gradient and may update", window));
      log_event(COUNT_SKIPPED, end_cycle, end_cycle + UPDATE_BOUND + 100, 1);
      return;
    end
    constrain_gradient(window_acc[slot], grad_shift, constrained);
    if (window == risk_window && risk_count > 0) begin
      if (mode != MODE_MUST) fail($sformatf("bench: window %0d has blocks to settle and its update is not due", window));
      risk_base = window_acc[slot];
      risk_grad_shift = grad_shift;
      risk_step_shift = step_shift;
      push_change(CHANGE_LATER, MODE_MUST, end_cycle + UPDATE_BOUND + (exact ? 40 : 600), exact ? end_cycle : -1,
                  step_shift, constrained);
      return;
    end
    if (mode == MODE_MUST) begin
      for (int a = 0; a < ARMS; a++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < BINS; k++) begin
          /*verilator unroll_disable*/
          step_peak = max_magnitude(step_peak, constrained.re[a][k] >>> step_shift);
          step_peak = max_magnitude(step_peak, constrained.im[a][k] >>> step_shift);
        end
      end
    end
    push_change(CHANGE_UPDATE, mode, end_cycle + UPDATE_BOUND + (exact ? 40 : 600), exact ? end_cycle : -1, step_shift,
                constrained);
    if (mode != MODE_MUST) begin
      change_log[change_count - 1] = log_count;
      log_event(COUNT_SKIPPED, end_cycle, end_cycle + UPDATE_BOUND + 100, mode == MODE_MUST_NOT);
    end
  endfunction

  // A sampled block of the window at risk, with the gradient it adds in every lane that keeps it
  function automatic void add_risk_block(int window, int id, int log_index, int sent);
    if (window != risk_window || risk_count >= RISK_BLOCKS) begin
      fail($sformatf("bench: block %0d of window %0d cannot be settled later (window %0d, %0d blocks)", id, window,
                     risk_window, risk_count));
      return;
    end
    risk_id[risk_count] = id;
    risk_log[risk_count] = log_index;
    risk_sent[risk_count] = sent;
    clear_arm_bins(risk_gradient[risk_count]);
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      if (lane_enable[(k % 16) / 2]) correlate_bin(risk_gradient[risk_count], k, block_x[id % BLOCK_RING][k], block_e[id % BLOCK_RING][k]);
    end
    risk_count++;
  endfunction

  // A block that may have met full X/E buffers, once ERR_FULL has told whether it was dropped. A dropped
  // block is used by no lane, so the window's gradient is that of its other blocks.
  function automatic void settle_full_block(int window, bit used);
    int slot;
    int id;
    slot = window_slot(window);
    if (window_ended[slot] || window_full_blocks[slot] != 1) begin
      fail($sformatf("bench: window %0d has %0d blocks to settle", window, window_full_blocks[slot]));
      return;
    end
    id = window_full_id[slot];

    // The drop was logged as possible, under ERR_FULL and the sum of the ERR_ counters
    for (int i = window_full_log[slot]; i < window_full_log[slot] + 2; i++) begin
      if (used) log_counter[i] = -1;
      else log_sure[i] = 1;
    end

    if (used) begin
      window_sure_blocks[slot]++;
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (lane_enable[(k % 16) / 2]) correlate_bin(window_acc[slot], k, block_x[id % BLOCK_RING][k], block_e[id % BLOCK_RING][k]);
      end
    end
    window_used[slot] = window_sure_blocks[slot] > 0;
    window_unsure[slot] = 0;
    window_full_blocks[slot] = 0;
  endfunction

  // An input block entered; its window is marked if a lane was or may have been off
  function automatic void note_input_block(int block_number);
    int slot;
    if (block_number < 0 || lane_state == LANES_ON) return;
    slot = window_slot(block_number / 256);
    if (lane_state == LANES_OFF) window_gated[slot] = 1;
    else window_maybe_gated[slot] = 1;
  endfunction

  // Updates that wait for input held inside a block are not held to the bound
  function automatic void hold_pending_updates(int extra);
    for (int i = 0; i < change_count; i++) begin
      /*verilator unroll_disable*/
      if (change_kind[i] == CHANGE_UPDATE && !change_held[i]) begin
        change_held[i] = 1;
        change_deadline[i] += extra;
      end
    end
  endfunction

  // Close every window of the epoch up to and including the given one
  function automatic void end_windows_through(int window, int end_cycle, bit exact);
    while (next_window_to_end <= window) begin
      end_window(next_window_to_end, end_cycle, exact && next_window_to_end == window);
      next_window_to_end++;
    end
  endfunction

  // Block number of the newest input beat 0 before cycle c
  function automatic int input_number_before(int c);
    int id;
    id = last_start_id;
    while (id >= 0 && block_start[id % BLOCK_RING] >= c) id--;
    if (id < 0) return -1;
    return block_sequence(id);
  endfunction

  // Latest cycles at which the engine takes a window that ends at the given cycle and is done with it,
  // when it is done with the window before by free_before
  function automatic void engine_run(input int close, input int free_before, input bit priority_sure, input bit transform,
                                     output int take, output int free);
    take = (close < free_before ? free_before : close) + CLOSE_DELAY;
    free = take + (priority_sure ? PRIORITY_READOUT_CYCLES : READOUT_CYCLES) + (transform ? TRANSFORM_CYCLES : 0);
  endfunction

  // A block of the window starts at cycle c and may skip a tag or cut a block short. Blocks of
  // windows that have ended are left out, because their slots may hold later windows.
  function automatic void note_shed(int window, int c);
    int slot;
    if (window < next_window_to_end) return;
    slot = window_slot(window);
    if (window_shed_from[slot] < 0) window_shed_from[slot] = c;
  endfunction

  // An error block of the window starts at cycle c, age blocks old, after note_shed for the same
  // block. The documents give the age rule for ERR_LATE alone, so a block is young for sure one block
  // inside the limit and may be young one block outside it. A skipped tag is known for sure, a cut
  // only as possible.
  function automatic void note_error_age(int window, int c, int age, bit skip);
    int slot;
    slot = window_slot(window);
    if (window_first_error[slot] < 0) begin
      window_first_error[slot] = c;
      window_first_young[slot] = age < YOUNG_AGE && skip;
    end
    if (window_young_from[slot] < 0 && window_shed_from[slot] >= 0 && age <= YOUNG_AGE + 1) window_young_from[slot] = c;
  endfunction

  // Cycles from and to which a sampled block of the window can meet full X/E buffers because the
  // window before is read out with priority; from > to when it cannot. The block asking starts at
  // cycle c, age blocks old, with skip if it surely skips a tag and cut if it may cut a block short,
  // and counts among the window's blocks itself, because the neighbor asks before the block is
  // classified. The engine's runs of the three windows before are followed to find whether the close
  // waited for the engine.
  function automatic void priority_risk_span(input int window, input int c, input int age, input bit skip, input bit cut,
                                             output int risk_from, output int risk_to);
    int free;
    free = -1;
    risk_from = 0;
    risk_to = -1;
    for (int w = window - 3; w < window; w++) begin
      int slot;
      int next_slot;
      int tag_248;
      int take;
      int readout_end;
      int young_from;
      int shed_from;
      bit first_young;
      bit late;
      bit late_sure;
      bit waited;
      bit whole;
      /*verilator unroll_disable*/
      slot = w & 3;
      if (w < 0 || window_key[slot] != epoch * 65536 + w || !window_ended[slot] || !window_read[slot]) continue;

      // Age at the end against the input beats 0 of earlier cycles; one in the end cycle itself may count
      tag_248 = 256 * w + 248;
      late_sure = input_number_before(window_close[slot]) - tag_248 > PRIORITY_AGE;
      late = input_number_before(window_close[slot] + 1) - tag_248 > PRIORITY_AGE;
      waited = window_close[slot] < free;

      // Young blocks of the window after, from its first skip or cut on
      next_slot = (w + 1) & 3;
      young_from = -1;
      shed_from = -1;
      first_young = 0;
      if (window_key[next_slot] == epoch * 65536 + w + 1) shed_from = window_shed_from[next_slot];
      if (window_key[next_slot] == epoch * 65536 + w + 1 && window_first_error[next_slot] >= 0) begin
        young_from = window_young_from[next_slot];
        first_young = window_first_young[next_slot];
      end else if (w + 1 == window) begin
        first_young = age < YOUNG_AGE && skip;
      end
      if (w + 1 == window && age <= YOUNG_AGE + 1 && (skip || cut || shed_from >= 0) && (young_from < 0 || c < young_from)) begin
        young_from = c;
      end

      // A late read-out has priority throughout when the first block of the window after is young
      whole = late_sure && first_young;
      engine_run(window_close[slot], free, whole, window_transform[slot], take, free);
      if (w != window - 1) continue;

      if (waited) begin
        risk_from = window_close[slot] + 1;
        risk_to = take + PRIORITY_READOUT_CYCLES + BACKLOG_CYCLES;
      end
      readout_end = take + (whole ? PRIORITY_READOUT_CYCLES : READOUT_CYCLES);
      if (late && young_from >= 0 && young_from <= readout_end) begin
        if (!waited) risk_from = young_from > window_close[slot] ? young_from : window_close[slot] + 1;
        if (readout_end + BACKLOG_CYCLES > risk_to) risk_to = readout_end + BACKLOG_CYCLES;
      end
      if (risk_from <= risk_to && !window_priority_shown[slot]) begin
        string cause;
        window_priority_shown[slot] = 1;
        cause = $sformatf("tag 248 %0d blocks old", input_number_before(window_close[slot] + 1) - tag_248);
        if (late && young_from >= 0) cause = {cause, $sformatf(", young block of window %0d at cycle %0d", window, young_from)};
        if (waited) cause = {cause, ", engine may be busy"};
        $display("window %0d ends at cycle %0d (%s): read-out with priority, blocks of window %0d at risk from cycle %0d to %0d",
                 w, window_close[slot], cause, window, risk_from, risk_to);
      end
    end
  endfunction

  // A sampled block of the window, age blocks old, whose beat 0 comes at cycle c may meet a read-out
  // with priority
  function automatic bit meets_priority_readout(int window, int c, int age, bit skip, bit cut);
    int slot;
    int risk_from;
    int risk_to;
    if (window < 1) return 0;
    slot = (window - 1) & 3;
    if (window_key[slot] != epoch * 65536 + window - 1 || !window_ended[slot]) return 0;
    priority_risk_span(window, c, age, skip, cut, risk_from, risk_to);
    return c > window_close[slot] && c >= risk_from && c <= risk_to;
  endfunction

  // dsp reset takes hold: everything of the old epoch is abandoned
  function automatic void dsp_reset_taken();
    epoch++;
    epoch_base_id = -1;
    change_count = 0;
    taps_now = identity;
    working_valid = 0;
    start_valid = 0;
    last_good_valid = 0;
    snapshot_valid = 0;
    adapt_on = 0;
    step_shift = 0;
    grad_shift = 0;
    lane_enable = 8'hFF;
    lane_state = LANES_ON;
    lane_check = 8'hFF;
    lane_back = 8'h00;
    next_window_to_end = 0;
    previous_tag = -1;
    ambiguous_since = -1;
    risk_window = -1;
    risk_count = 0;
    taps_unknown = 0;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      window_key[i] = -1;
      window_ended[i] = 1;
    end
  endfunction

  function automatic bit same_taps(arm_bins_t a, arm_bins_t b);
    for (int arm = 0; arm < ARMS; arm++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (a.re[arm][k] != b.re[arm][k] || a.im[arm][k] != b.im[arm][k]) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void initialize();
    identity_taps(identity);
    taps_now = identity;
    host_start = identity;
    last_good = identity;
    snapshot_old = identity;
    snapshot_new = identity;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      window_key[i] = -1;
      window_ended[i] = 1;
    end
    for (int i = 0; i < 64; i++) begin
      /*verilator unroll_disable*/
      ring_cycle[i] = -1;
      ring_id[i] = -1;
      ring_beat[i] = 0;
      ring_accept[i] = ACCEPT_NO;
    end
    for (int i = 0; i < BLOCK_RING; i++) begin
      /*verilator unroll_disable*/
      block_start[i] = -1;
      block_epoch[i] = -1;
      block_accept[i] = ACCEPT_NO;
      block_output[i] = 0;
      block_tag[i] = -1;
    end

    // A smooth 2x2 channel, 1.0 = 2^14
    for (int k = 0; k < BINS; k++) begin
      real phase;
      /*verilator unroll_disable*/
      phase = 2.0 * 3.14159265358979 * k / 64.0;
      channel_re[0][k] = int'(16384.0 * (0.86 + 0.08 * $cos(phase)));
      channel_im[0][k] = int'(16384.0 * (0.10 * $sin(phase)));
      channel_re[1][k] = int'(16384.0 * (0.17 * $cos(3.0 * phase + 0.7)));
      channel_im[1][k] = int'(16384.0 * (0.17 * $sin(3.0 * phase + 0.7)));
      channel_re[2][k] = int'(16384.0 * (-0.12 * $sin(2.0 * phase)));
      channel_im[2][k] = int'(16384.0 * (0.14 * $cos(2.0 * phase - 0.4)));
      channel_re[3][k] = int'(16384.0 * (0.80 - 0.06 * $sin(phase)));
      channel_im[3][k] = int'(16384.0 * (-0.09 * $cos(phase)));
    end
  endfunction

endpackage
