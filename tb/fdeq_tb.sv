`timescale 1ns/1ps
// Self-checking top testbench of fdeq
module fdeq_tb;
  import fdeq_tb_reference::*;
  import fdeq_tb_state::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_LANE_CLOCK_ENABLE = 16'h0002;
  localparam logic [15:0] REG_COMMAND = 16'h0003;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TAP_WRITE_ADDR = 16'h0005;
  localparam logic [15:0] REG_TAP_WRITE_DATA0 = 16'h0006;
  localparam logic [15:0] REG_TAP_WRITE_DATA3 = 16'h0009;
  localparam logic [15:0] REG_ERR_UNSAMPLED = 16'h0010;
  localparam logic [15:0] REG_UPDATES = 16'h0016;
  localparam logic [15:0] REG_WINDOWS_SKIPPED = 16'h0017;
  localparam logic [15:0] REG_XE_HIGH_WATER = 16'h0018;
  localparam logic [15:0] REG_UPDATE_CYCLES = 16'h0019;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0400;
  localparam logic [31:0] ID_VALUE = 32'h4644_0040;

  localparam int LOAD_START = 1;
  localparam int SAVE = 2;
  localparam int RESTORE = 3;
  localparam int SNAPSHOT = 4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_WORKING_VALID = 1;
  localparam int STATUS_START_VALID = 2;
  localparam int STATUS_LAST_GOOD_VALID = 3;
  localparam int STATUS_SNAPSHOT_VALID = 4;
  localparam int STATUS_DSP_IN_RESET = 5;
  localparam int STATUS_ACCESS_DROPPED = 6;
  localparam int STATUS_COMMAND_REFUSED = 7;
  localparam int STATUS_LANES_GATED = 8;

  localparam int NEVER = 1 << 30;

  // Clocks, resets and ports
  logic dsp_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic dsp_rst_n = 0;
  logic cfg_rst_n = 0;
  logic in_valid;
  logic in_first;
  logic [511:0] in_data;
  logic eq_valid;
  logic eq_first;
  logic [7:0] eq_tag;
  logic [639:0] eq_data;
  logic err_valid;
  logic err_first;
  logic [7:0] err_tag;
  logic [511:0] err_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_enable = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fdeq dut (
    .dsp_clk     (dsp_clk),
    .cfg_clk     (cfg_clk),
    .scan_clk    (scan_clk),
    .dsp_rst_n   (dsp_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .eq_valid    (eq_valid),
    .eq_first    (eq_first),
    .eq_tag      (eq_tag),
    .eq_data     (eq_data),
    .err_valid   (err_valid),
    .err_first   (err_first),
    .err_tag     (err_tag),
    .err_data    (err_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  fdeq_tb_source u_source (
    .dsp_clk  (dsp_clk),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_data  (in_data)
  );

  fdeq_tb_neighbor u_neighbor (
    .dsp_clk   (dsp_clk),
    .err_valid (err_valid),
    .err_first (err_first),
    .err_tag   (err_tag),
    .err_data  (err_data)
  );

  fdeq_tb_monitor u_monitor (
    .dsp_clk  (dsp_clk),
    .eq_valid (eq_valid),
    .eq_first (eq_first),
    .eq_tag   (eq_tag),
    .eq_data  (eq_data)
  );

  fdeq_tb_host u_host (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Clocks: dsp_clk from +period_ns, cfg_clk 5 ns at an unrelated phase
  real period_ns = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #1.7;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  always @(posedge dsp_clk) cycle <= cycle + 1;

  // Latest rising edges in ps, to place a register request against the dsp timeline
  longint dsp_edge_ps = 0;
  int dsp_edge_cycle = 0;
  longint cfg_edge_ps = 0;
  int cfg_edges = 0;

  always @(posedge dsp_clk) begin
    dsp_edge_ps = longint'($realtime * 1000.0);
    dsp_edge_cycle = cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edge_ps = longint'($realtime * 1000.0);
    cfg_edges++;
  end

  // Host-side copies of cfg registers
  int tap_write_address = 0;
  logic [31:0] tap_write_data [4];
  bit access_dropped = 0;
  bit command_refused = 0;
  int command_round_trip = 40;

  // Register access
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    u_host.access(0, address, '0, 400, 0);
    value = u_host.read_data;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    u_host.access(1, address, value, 400, 0);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
    end
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // Adaptation settings; the dsp side takes them somewhere between issue and acknowledge
  task automatic write_control(input bit adapt, input int step, input int gradient_shift);
    adapt_on = adapt;
    step_shift = step;
    grad_shift = gradient_shift;
    note_state_change();
    write_register(REG_CONTROL, {11'b0, 5'(gradient_shift), 4'b0, 4'(step), 7'b0, adapt});
    note_state_change();
  endtask

  task automatic write_lane_enable(input logic [7:0] value);
    lane_enable = value;
    lane_state = LANES_CHANGING;
    note_state_change();
    write_register(REG_LANE_CLOCK_ENABLE, {24'b0, value});
    note_state_change();
  endtask

  // STATUS against the bench's view, after the synchronizers have settled
  task automatic check_status(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    wait_cfg(8);
    read_register(REG_STATUS, value);
    expected = '0;
    expected[STATUS_WORKING_VALID] = working_valid;
    expected[STATUS_START_VALID] = start_valid;
    expected[STATUS_LAST_GOOD_VALID] = last_good_valid;
    expected[STATUS_SNAPSHOT_VALID] = snapshot_valid;
    expected[STATUS_DSP_IN_RESET] = reset_low;
    expected[STATUS_ACCESS_DROPPED] = access_dropped;
    expected[STATUS_COMMAND_REFUSED] = command_refused;
    expected[STATUS_LANES_GATED] = lane_enable != 8'hFF;
    if (value[8:0] !== expected[8:0]) begin
      fail($sformatf("%s: STATUS reads 0x%03h, expected 0x%03h", what, value[8:0], expected[8:0]));
    end
  endtask

  // STATUS.lanes_gated follows the value applied, which waits for any read-out, update or command
  task automatic wait_lanes_gated(input bit gated, input string what);
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      read_register(REG_STATUS, value);
      if (value[STATUS_LANES_GATED] == gated) begin
        if (gated && lane_enable != 8'hFF) lane_state = LANES_OFF;
        if (!gated && lane_enable == 8'hFF) lane_state = LANES_ON;
        return;
      end
    end
    fail($sformatf("%s: STATUS.lanes_gated stays %0b", what, !gated));
  endtask

  task automatic clear_sticky();
    write_register(REG_STATUS, 32'h0000_00C0);
    access_dropped = 0;
    command_refused = 0;
  endtask

  // Host start set, word by word; only the data registers that change are written
  task automatic write_start_word(input int word, input logic [127:0] value);
    if (tap_write_address != word) begin
      write_register(REG_TAP_WRITE_ADDR, 32'(word));
      tap_write_address = word;
    end
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      if (i == 3 || tap_write_data[i] !== value[32 * i +: 32]) begin
        write_register(REG_TAP_WRITE_DATA0 + 16'(i), value[32 * i +: 32]);
        tap_write_data[i] = value[32 * i +: 32];
      end
    end
    set_tap_word(host_start, word, value);
    if (word == 0) start_valid = 0;
    if (word == 63) start_valid = 1;
    tap_write_address = (tap_write_address + 1) % 64;
  endtask

  task automatic load_start_set(input arm_bins_t taps);
    for (int word = 0; word < SET_WORDS; word++) begin
      /*verilator unroll_disable*/
      write_start_word(word, tap_word(taps, word));
    end
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      /*verilator unroll_disable*/
      read_register(REG_STATUS, value);
      if (!value[STATUS_BUSY]) return;
    end
    fail($sformatf("%s: STATUS.busy stays 1", what));
  endtask

  // A command, expected accepted or refused from the bench's flags; with may_refuse either is right
  int command_switches = 0;

  task automatic command(input int code, input bit may_refuse, input string what);
    logic [31:0] value;
    bit accept;
    bit refused;
    string verdict;
    int issue;
    accept = 0;
    case (code)
      LOAD_START: accept = start_valid;
      SAVE: accept = working_valid;
      RESTORE: accept = last_good_valid;
      SNAPSHOT: accept = working_valid;
      default: accept = 0;
    endcase

    // The set that SAVE or SNAPSHOT copies: the one in force, or the one due to replace it
    snapshot_old = taps_now;
    snapshot_new = taps_now;
    for (int i = 0; i < change_count; i++) begin
      if (change_mode[i] == MODE_MUST_NOT) continue;
      if (change_kind[i] == CHANGE_SET) snapshot_new = change_value[i];
      else update_taps(taps_now, change_value[i], change_step[i], snapshot_new);
      if (code == SAVE && change_kind[i] == CHANGE_UPDATE) fail("bench: SAVE issued while a tap update is due");
      break;
    end

    case (accept ? code : 0)
      LOAD_START: push_change(CHANGE_SET, MODE_MUST, cycle + 4000, -1, 0, host_start);
      RESTORE: push_change(CHANGE_SET, MODE_MUST, cycle + 4000, -1, 0, last_good);
      default: ;
    endcase
    command_switches = switches;
    issue = cycle;
    write_register(REG_COMMAND, 32'(code));
    command_round_trip = u_host.ack_cycle - issue;
    read_register(REG_STATUS, value);
    refused = value[STATUS_COMMAND_REFUSED];
    verdict = refused ? "refused" : "accepted";
    $display("%s: command %0d %s, acknowledged after %0d dsp cycles", what, code, verdict, command_round_trip);
    if (!may_refuse && refused && accept) fail($sformatf("%s: command %0d refused", what, code));
    if (!may_refuse && !refused && !accept) fail($sformatf("%s: command %0d not refused", what, code));
    if (refused && accept && (code == LOAD_START || code == RESTORE)) change_count--;
    if (!refused && !value[STATUS_BUSY]) fail($sformatf("%s: STATUS.busy is 0 in the first read after command %0d", what, code));
    if (refused) begin
      write_register(REG_STATUS, 32'h0000_0080);
      command_refused = 0;
      return;
    end
    wait_not_busy(what);
    if (code == SAVE) begin
      last_good = snapshot_new;
      last_good_valid = 1;
    end
    if (code == SNAPSHOT) snapshot_valid = 1;
  endtask

  // Whole snapshot; it must be one committed set, old or new
  task automatic check_snapshot(input string what);
    logic [127:0] words [SET_WORDS];
    logic [31:0] value;
    bit is_old;
    bit is_new;
    int first_bad;
    for (int w = 0; w < SET_WORDS; w++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        read_register(REG_SNAPSHOT + 16'(4 * w + i), value);
        words[w][32 * i +: 32] = value;
      end
    end
    is_old = 1;
    is_new = 1;
    first_bad = -1;
    for (int w = 0; w < SET_WORDS; w++) begin
      /*verilator unroll_disable*/
      if (words[w] !== tap_word(snapshot_old, w)) begin
        is_old = 0;
        if (first_bad < 0) first_bad = w;
      end
      if (words[w] !== tap_word(snapshot_new, w)) is_new = 0;
    end
    if (!is_old && !is_new) begin
      fail($sformatf("%s: snapshot is not one whole tap set; word %0d reads %032h, expected %032h", what, first_bad,
                     words[first_bad], tap_word(snapshot_old, first_bad)));
    end else if (is_old && is_new) begin
      $display("%s: snapshot equals the expected set", what);
    end else if (is_old) begin
      $display("%s: snapshot equals the set before the update", what);
    end else begin
      $display("%s: snapshot equals the updated set", what);
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    int total;
    int first_issue;
    $display("%s: counters", what);
    total = 0;
    first_issue = cycle;
    for (int i = 0; i < COUNTERS; i++) begin
      int issue;
      /*verilator unroll_disable*/
      issue = cycle;
      read_register(REG_ERR_UNSAMPLED + 16'(i), value);
      check_counter(i, value, issue, u_host.ack_cycle);
      if (i < 5) total += int'(value);
    end
    check_counter(COUNTERS, 32'(total), first_issue, cycle);
  endtask

  task automatic wait_updates(input int count, input int limit, input string what);
    int start;
    start = cycle;
    while (update_switches < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d tap updates seen, %0d expected within %0d cycles", what, update_switches, count, limit));
        return;
      end
      wait_dsp(16);
    end
  endtask

  task automatic wait_switches(input int count, input int limit, input string what);
    int start;
    start = cycle;
    while (switches < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: tap change not seen within %0d cycles", what, limit));
        return;
      end
      wait_dsp(16);
    end
  endtask

  task automatic wait_windows(input int count, input int limit);
    int start;
    start = cycle;
    while (windows_ended < count && cycle - start < limit) wait_dsp(16);
    if (windows_ended < count) fail("bench: windows do not end");
  endtask

  // No tap change due and no window decision open
  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (change_count > 0 || (last_window_end >= 0 && cycle - last_window_end < UPDATE_BOUND + 100)) begin
      if (cycle - start > limit) begin
        fail("bench: no quiet point found");
        return;
      end
      wait_dsp(16);
    end
  endtask

  // dsp reset: the pin falls at the given cycle, announced so the neighbor keeps error blocks clear of it
  task automatic dsp_reset(input int fall_cycle, input int length);
    while (cycle < fall_cycle - 6) @(negedge dsp_clk);
    u_neighbor.reset_planned = cycle + 6;
    wait_dsp(6);
    dsp_rst_n = 0;
    reset_fall = cycle;
    reset_low = 1;
    dsp_reset_taken();
    $display("dsp_rst_n low at cycle %0d", cycle);
    wait_dsp(length - 6);
    u_neighbor.reset_planned = cycle + 6;
    wait_dsp(6);
    dsp_rst_n = 1;
    reset_rise = cycle;
    reset_low = 0;
    $display("dsp_rst_n high at cycle %0d", cycle);
  endtask

  task automatic cfg_reset_fall();
    @(negedge cfg_clk);
    cfg_reset_assert();
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n = 0;
    u_host.reset_fall = cfg_cycle;
    u_host.reset_low = 1;
    tap_write_address = 0;
    for (int i = 0; i < 4; i++) tap_write_data[i] = '0;
    access_dropped = 0;
    command_refused = 0;
  endtask

  task automatic cfg_reset_rise();
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    u_host.reset_rise = cfg_cycle;
    u_host.reset_low = 0;
  endtask

  // Start sets: near identity with a slow ripple across the bins
  function automatic void start_taps(input int variant, output arm_bins_t taps);
    for (int a = 0; a < ARMS; a++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        real phase;
        /*verilator unroll_disable*/
        phase = 2.0 * 3.14159265358979 * k / 64.0 + variant;
        if (a == 0 || a == 3) begin
          taps.re[a][k] = int'(16384.0 * (1.05 + 0.06 * $cos(phase)));
          taps.im[a][k] = int'(16384.0 * (0.05 * $sin(2.0 * phase)));
        end else begin
          taps.re[a][k] = int'(16384.0 * (0.04 * $sin(phase + a)));
          taps.im[a][k] = int'(16384.0 * (-0.05 * $cos(phase - a)));
        end
      end
    end
  endfunction

  // Constraint against the vectors of the project's Python model
  task automatic check_constraint_vectors();
    logic [31:0] inputs [512];
    logic [43:0] outputs [512];
    int file;
    int mismatches;
    file = $fopen("tests/cases/constraint_in.hex", "r");
    if (file == 0) begin
      fail("tests/cases/constraint_in.hex is missing");
      return;
    end
    $fclose(file);
    file = $fopen("tests/cases/constraint_out.hex", "r");
    if (file == 0) begin
      fail("tests/cases/constraint_out.hex is missing");
      return;
    end
    $fclose(file);
    for (int i = 0; i < 512; i++) begin
      /*verilator unroll_disable*/
      inputs[i] = 'x;
      outputs[i] = 'x;
    end
    $readmemh("tests/cases/constraint_in.hex", inputs);
    $readmemh("tests/cases/constraint_out.hex", outputs);
    mismatches = 0;
    for (int v = 0; v < 8; v++) begin
      int g_re [BINS];
      int g_im [BINS];
      int c_re [BINS];
      int c_im [BINS];
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        g_re[k] = int'($signed(inputs[64 * v + k][15:0]));
        g_im[k] = int'($signed(inputs[64 * v + k][31:16]));
      end
      constrain(g_re, g_im, c_re, c_im);
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (outputs[64 * v + k] !== {22'(c_im[k]), 22'(c_re[k])}) begin
          if (mismatches < 4) begin
            fail($sformatf("constraint vector %0d bin %0d: model %011h, bench %011h", v, k, outputs[64 * v + k],
                           {22'(c_im[k]), 22'(c_re[k])}));
          end
          mismatches++;
        end
      end
    end
    if (mismatches == 0) $display("constraint: 8 vectors of the Python model match");
  endtask

  // Both resets from time 0, released once each clock has run
  task automatic start_run();
    initialize();
    for (int i = 0; i < 4; i++) tap_write_data[i] = '0;
    dsp_reset_taken();
    check_constraint_vectors();
    wait_cfg(20);
    cfg_reset_rise();
    @(negedge dsp_clk);
    dsp_rst_n = 1;
    reset_rise = cycle;
    reset_low = 0;
    wait_cfg(8);
  endtask

  task automatic check_reset_values(input string what);
    expect_read(REG_ID, ID_VALUE, '1, what);
    expect_read(REG_CONTROL, 32'h0, '1, what);
    expect_read(REG_LANE_CLOCK_ENABLE, 32'hFF, 32'hFF, what);
    expect_read(REG_COMMAND, 32'h0, '1, what);
    expect_read(REG_TAP_WRITE_ADDR, 32'h0, 32'h3F, what);
    for (int i = 0; i < 4; i++) expect_read(REG_TAP_WRITE_DATA0 + 16'(i), 32'h0, '1, what);
    check_status(what);
  endtask

  task automatic restart_run();
    source_on = 0;
    wait_dsp(100);
    u_neighbor.reset_planned = cycle + 6;
    wait_dsp(6);
    dsp_rst_n = 0;
    reset_fall = cycle;
    reset_low = 1;
    dsp_reset_taken();
    cfg_reset_fall();
    wait_dsp(20);
    switches = 0;
    update_switches = 0;
    command_switches = 0;
    mute_from = -1;
    mute_to = -1;
    stall_until = -1;
    end_plan();
  endtask

  task automatic finish_run();
    int start;
    start = cycle;
    wait_dsp(200);
    while (change_count > 0 && cycle - start < 2000) wait_dsp(16);
    if (change_count > 0 && change_mode[0] == MODE_MUST) fail("a tap change was still due at the end of the run");
    $display("%0d error blocks sent, %0d used, %0d of them with zero bins at a read-out with priority; %0d tap changes seen, %0d of them updates",
             u_neighbor.blocks_sent, u_neighbor.blocks_used, u_neighbor.blocks_priority, switches, update_switches);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  // Stop early once a run has clearly failed
  always @(negedge dsp_clk) begin
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures in test %s", test_name);
      $finish;
    end
  end

  // Sustained input at full rate with adaptation on
  task automatic test_workload();
    arm_bins_t taps;
    logic [31:0] value;
    int start_cycle;
    int start_beats;
    int symbols;
    start_run();
    check_reset_values("reset values");
    error_delay = 96;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(0, taps);
    load_start_set(taps);
    check_status("start set loaded");
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    start_cycle = last_eq_cycle;
    start_beats = eq_beats;
    wait_updates(3, 5 * 1024, "workload");
    symbols = 4000 * (eq_beats - start_beats) / (last_eq_cycle - start_cycle);
    read_register(REG_UPDATE_CYCLES, value);
    $display("UPDATE_CYCLES = %0d, bench update loop %0d", value, loop_cycles_last);
    if (int'(value) < loop_cycles_last - 32 || int'(value) > loop_cycles_last + 32) begin
      fail($sformatf("UPDATE_CYCLES is %0d against %0d seen at the ports", value, loop_cycles_last));
    end

    // Stop the errors and let the last windows close
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("workload");
    read_register(REG_XE_HIGH_WATER, value);
    $display("XE_HIGH_WATER = %0d", value[1:0]);
    if (value[1:0] < 2) fail($sformatf("XE_HIGH_WATER is %0d with pairs of sampled blocks in use", value[1:0]));
    command(SNAPSHOT, 0, "final snapshot");
    check_snapshot("final snapshot");
    check_status("end of workload");

    $display("FIGURE symbols_per_kcycle %0d", symbols);
    $display("FIGURE eq_latency_cycles %0d", measured_latency);
    $display("FIGURE update_loop_cycles %0d", loop_cycles_max);
    $display("FIGURE block_bins %0d", BINS);
    $display("FIGURE xe_high_water %0d", value[1:0]);
    if (measured_latency != EQ_LATENCY) fail($sformatf("equalization latency %0d cycles", measured_latency));
    if (symbols < 4000) fail($sformatf("%0d symbols per 1000 cycles", symbols));
  endtask

  // dsp reset alone: in mid-traffic with old errors in flight, then during a tap write-back
  task automatic test_dsp_reset();
    arm_bins_t taps;
    logic [31:0] value;
    int window_count;
    int loop;
    start_run();
    error_delay = 400;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(1, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    command(SAVE, 0, "save");
    check_status("before reset");

    // Errors of old tags keep coming for about 400 cycles after the release
    dsp_reset(cycle + 20, 24);
    read_register(REG_LANE_CLOCK_ENABLE, value);
    if (value == 32'h0) begin
      access_dropped = 1;
    end else if (value != 32'hFF) begin
      fail($sformatf("LANE_CLOCK_ENABLE reads 0x%08h in the first access after dsp reset", value));
    end
    check_status("after dsp reset");
    clear_sticky();
    expect_read(REG_CONTROL, 32'h0, '1, "after dsp reset");
    wait_dsp(700);
    check_counters("after dsp reset in traffic");
    command(RESTORE, 0, "restore after reset");

    // Adaptation, then a reset while the update writes its set back
    error_delay = 64;
    write_control(0, 1, 3);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    command(SAVE, 0, "save");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");
    loop = loop_cycles_last > 100 ? loop_cycles_last : 400;
    window_count = windows_ended;
    wait_windows(window_count + 1, 3000);
    if (!last_window_end_exact) fail("bench: window end not seen at its last error block");
    $display("window end at cycle %0d, reset planned %0d cycles later", last_window_end, loop - 60);
    dsp_reset(last_window_end + loop - 60, 16);
    wait_dsp(40);
    check_status("after reset in write-back");
    command(RESTORE, 0, "restore after reset in write-back");
    command(LOAD_START, 0, "load after reset in write-back");
    wait_dsp(1500);

    // A fresh load works and adaptation resumes
    write_control(1, 1, 3);
    load_start_set(taps);
    command(LOAD_START, 0, "fresh load");
    wait_switches(command_switches + 1, 3000, "fresh load");
    wait_updates(update_switches + 1, 5000, "update after fresh load");
    command(SNAPSHOT, 0, "snapshot after fresh load");
    check_snapshot("snapshot after fresh load");
    check_counters("end of dsp reset test");
  endtask

  // cfg reset alone in mid-traffic, and register accesses during a held dsp reset
  task automatic test_cfg_reset();
    arm_bins_t taps;
    logic [31:0] value;
    int updates;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(2, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    // cfg state that the reset must clear
    write_register(REG_COMMAND, 32'h7);
    command_refused = 1;
    write_register(REG_TAP_WRITE_ADDR, 32'd17);
    tap_write_address = 17;
    write_register(REG_TAP_WRITE_DATA0, 32'h1234_5678);
    tap_write_data[0] = 32'h1234_5678;
    check_status("before cfg reset");

    // A request held through the reset is taken in the first cycle after it ends
    cfg_reset_fall();
    fork
      begin
        wait_cfg(3);
        u_host.access(0, REG_ID, '0, 100, 0);
      end
      begin
        wait_cfg(20);
        cfg_reset_rise();
      end
    join
    if (u_host.read_data !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first access after cfg reset", u_host.read_data));
    if (u_host.issue_cfg_cycle + u_host.access_cycles - u_host.reset_rise > 8) begin
      fail($sformatf("first access after cfg reset took %0d cycles from the release",
                     u_host.issue_cfg_cycle + u_host.access_cycles - u_host.reset_rise));
    end
    expect_read(REG_TAP_WRITE_ADDR, 32'h0, 32'h3F, "after cfg reset");
    expect_read(REG_TAP_WRITE_DATA0, 32'h0, '1, "after cfg reset");
    expect_read(REG_CONTROL, 32'h0003_0101, '1, "after cfg reset");
    check_status("after cfg reset");

    // Requests presented as the reset asserts are not acknowledged once it has taken effect
    for (int offset = 0; offset < 3; offset++) begin
      cfg_reset_fall();
      fork
        begin
          wait_cfg(offset);
          u_host.access(0, REG_ID, '0, 100, 1);
        end
        begin
          wait_cfg(20);
          cfg_reset_rise();
        end
      join
      wait_cfg(4);
    end
    expect_read(REG_ID, ID_VALUE, '1, "after cfg resets in a request");
    updates = update_switches;
    wait_updates(updates + 1, 3000, "update after cfg reset");

    // A command in flight when cfg reset asserts either completes or never arrived
    snapshot_old = taps_now;
    snapshot_new = taps_now;
    fork
      u_host.access(1, REG_COMMAND, SNAPSHOT, 100, 1);
      begin
        wait_cfg(2);
        cfg_reset_fall();
        wait_cfg(18);
        cfg_reset_rise();
      end
    join
    wait_cfg(10);
    wait_not_busy("command across cfg reset");
    read_register(REG_STATUS, value);
    if (value[STATUS_SNAPSHOT_VALID]) $display("command across cfg reset: snapshot taken");
    else $display("command across cfg reset: snapshot not taken");
    if (value[STATUS_SNAPSHOT_VALID]) begin
      snapshot_valid = 1;
      check_snapshot("snapshot across cfg reset");
    end
    check_status("after command across cfg reset");

    // dsp reset held: dsp accesses complete at once, read 0 and are flagged
    fork
      dsp_reset(cycle + 10, 700);
    join_none
    wait (dsp_rst_n == 1'b0);
    wait_cfg(10);
    read_register(REG_CONTROL, value);
    if (value !== 32'h0 || u_host.access_cycles > 3) begin
      fail($sformatf("CONTROL read during dsp reset: 0x%08h after %0d cycles", value, u_host.access_cycles));
    end
    access_dropped = 1;
    check_status("dsp access during dsp reset");
    clear_sticky();
    check_status("access_dropped cleared");
    write_register(REG_CONTROL, 32'h0003_0101);
    if (u_host.access_cycles > 3) fail($sformatf("CONTROL write during dsp reset took %0d cycles", u_host.access_cycles));
    access_dropped = 1;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_LATE), value);
    if (value !== 32'h0 || u_host.access_cycles > 3) fail("counter read during dsp reset");
    expect_read(REG_ID, ID_VALUE, '1, "ID during dsp reset");
    write_register(REG_TAP_WRITE_DATA0 + 16'd1, 32'hCAFE_0001);
    tap_write_data[1] = 32'hCAFE_0001;
    expect_read(REG_TAP_WRITE_DATA0 + 16'd1, 32'hCAFE_0001, '1, "cfg register during dsp reset");
    check_status("during held dsp reset");

    // An access presented as the reset ends
    wait (dsp_rst_n == 1'b1);
    read_register(REG_LANE_CLOCK_ENABLE, value);
    if (value == 32'h0) begin
      access_dropped = 1;
    end else if (value != 32'hFF) begin
      fail($sformatf("LANE_CLOCK_ENABLE reads 0x%08h in the first access after dsp reset", value));
    end
    expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after dsp reset");
    check_status("after held dsp reset");
    command(LOAD_START, 0, "load after dsp reset");
    wait_dsp(1000);
    cut_off_reads(taps);
    check_counters("end of cfg reset test");
  endtask

  // A dsp read presented back to back after a CONTROL write and cut off by a cfg reset in its first
  // cycle. The host is reset with the block, so it drops the request at once and leaves the port
  // with idle values, which the block must never act on.
  task automatic cut_off_reads(input arm_bins_t taps);
    logic [15:0] idle_addresses [8] = '{REG_CONTROL, REG_LANE_CLOCK_ENABLE, REG_COMMAND, REG_TAP_WRITE_DATA3,
                                        REG_CONTROL, REG_COMMAND, REG_STATUS, REG_UPDATES};
    write_control(0, 1, 3);
    load_start_set(taps);
    command(LOAD_START, 0, "load before the cut-off reads");
    wait_switches(command_switches + 1, 3000, "load before the cut-off reads");
    check_status("before the cut-off reads");

    for (int round = 0; round < 150; round++) begin
      int step;
      int gradient_shift;
      logic [15:0] address;
      realtime fall_delay;
      string what;
      /*verilator unroll_disable*/
      step = random_below(16);
      gradient_shift = random_below(32);
      address = (round % 2 == 0) ? REG_CONTROL : REG_LANE_CLOCK_ENABLE;
      fall_delay = 0.25 + 0.37 * (round % 13);
      what = $sformatf("cut-off read %0d", round);

      // Adaptation stays off, so new shifts change no window decision
      step_shift = step;
      grad_shift = gradient_shift;
      write_register(REG_CONTROL, {11'b0, 5'(gradient_shift), 4'b0, 4'(step), 8'b0});
      fork
        u_host.access(0, address, '0, 100, 0);
        begin
          #(fall_delay);
          cfg_reset_assert();
          u_host.withdraw(random_below(4) != 0, idle_addresses[random_below(8)], next_random());
        end
      join
      wait_cfg(20);
      cfg_reset_rise();

      expect_read(REG_CONTROL, {11'b0, 5'(gradient_shift), 4'b0, 4'(step), 8'b0}, 32'h001F_0F01, what);
      expect_read(REG_LANE_CLOCK_ENABLE, 32'hFF, 32'hFF, what);
      check_status(what);
    end
  endtask

  // Snapshot requested as each update writes its set back, and one that is running as a window
  // closes (offset 0), which the update must wait for and still apply within its bound
  task automatic test_snapshot();
    arm_bins_t taps;
    int offsets [5] = '{400, 250, 150, 60, 0};
    int loop;
    int window_count;
    int issue;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(3, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");
    loop = loop_cycles_last > 100 ? loop_cycles_last : 400;
    for (int trial = 0; trial < 5; trial++) begin
      /*verilator unroll_disable*/
      window_count = windows_ended;
      wait_windows(window_count + 1, 3000);
      if (offsets[trial] == 0) begin
        issue = last_window_end + 1024 - 40 - command_round_trip / 2;
      end else begin
        issue = last_window_end + loop - offsets[trial] - command_round_trip / 2;
      end
      $display("snapshot %0d: window end %0d, command at %0d", trial, last_window_end, issue);
      while (cycle < issue) @(negedge dsp_clk);
      command(SNAPSHOT, 0, $sformatf("snapshot %0d", trial));
      check_snapshot($sformatf("snapshot %0d", trial));
    end

    // A load that runs as a window closes can't apply while the input stands still inside a block,
    // so the read-out ends first. The update must wait for the load and then apply on top of it.
    // The hold outlasts the read-out by more than the transforms take to their first word.
    wait_windows(windows_ended + 1, 3000);
    window_count = windows_ended;
    issue = last_window_end + 1024 - 40 - command_round_trip / 2;
    while (cycle < issue) @(negedge dsp_clk);
    fork
      command(LOAD_START, 0, "load at a window close");
      begin
        wait_windows(window_count + 1, 3000);
        source_hold_until = last_window_end + 480;
        $display("input held inside a block from cycle %0d to %0d", cycle, source_hold_until);
        // The update loop bound assumes a running input, so this update only has the deadline of a
        // window whose end is not known exactly
        for (int i = 0; i < change_count; i++) begin
          if (change_kind[i] == CHANGE_UPDATE && change_window_end[i] == last_window_end) begin
            change_window_end[i] = -1;
            change_deadline[i] = last_window_end + UPDATE_BOUND + 600;
          end
        end
      end
    join
    wait_switches(command_switches + 1, 3000, "load at a window close");
    wait_updates(update_switches + 1, 3000, "update after the held load");
    command(SNAPSHOT, 0, "snapshot after the held load");
    check_snapshot("snapshot after the held load");

    snapshot_read_collisions();
    check_status("end of snapshot test");
    check_counters("end of snapshot test");
  endtask

  // Until the newest input block is the given block of the epoch or a later one
  task automatic wait_block(input int number);
    while (block_sequence(last_start_id) < number) wait_dsp(1);
  endtask

  task automatic wait_window_ended(input int window, input int limit);
    int start;
    start = cycle;
    while (next_window_to_end <= window && cycle - start < limit) wait_dsp(16);
    if (next_window_to_end <= window) fail($sformatf("bench: window %0d does not end", window));
  endtask

  task automatic wait_changes_done(input int limit, input string what);
    int start;
    start = cycle;
    while (change_count > 0 && cycle - start < limit) wait_dsp(16);
    if (change_count > 0) fail($sformatf("%s: a tap change is still due after %0d cycles", what, limit));
  endtask

  // Snapshot reads of words 0 and 1 as a SNAPSHOT starts. The command is accepted while a lane
  // rebroadcast waits for the end of a block that the input holds, so it starts a few cycles after
  // the input runs on. Each round starts its reads at the same phase of the two clocks and lets the
  // input run on one dsp cycle later than the round before, which moves the first snapshot writes
  // across two read periods.
  task automatic snapshot_read_collisions();
    arm_bins_t stored;
    logic [127:0] old_words;
    logic [127:0] new_words;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    real phase;
    int word;
    int part;
    int reads;
    write_control(0, 1, 3);
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    command(SAVE, 0, "save before the colliding reads");
    command(SNAPSHOT, 0, "snapshot before the colliding reads");
    stored = taps_now;
    reads = 0;

    for (int round = 0; round < 44; round++) begin
      /*verilator unroll_disable*/
      if (round % 2 == 0) command(LOAD_START, 0, "load before a colliding read");
      else command(RESTORE, 0, "restore before a colliding read");
      wait_switches(command_switches + 1, 3000, "set change before a colliding read");

      // Input held inside a block; lane 0 off and on again queues a rebroadcast behind it
      source_hold_until = NEVER;
      lane_check = 8'hFE;
      write_lane_enable(8'hFE);
      wait_lanes_gated(1, "lane 0 off before a colliding read");
      write_lane_enable(8'hFF);
      wait_lanes_gated(0, "lane 0 on before a colliding read");
      write_register(REG_COMMAND, SNAPSHOT);

      // Reads from a cfg edge within 0.1 ns of one dsp phase
      phase = 1.0;
      while (phase >= 0.1) begin
        @(negedge cfg_clk);
        phase = $realtime - period_ns * $floor($realtime / period_ns);
      end
      source_hold_until = cycle + 24 + round;
      for (int i = 0; i < 12; i++) begin
        /*verilator unroll_disable*/
        word = i % 2;
        part = (i / 2) % 4;
        address = REG_SNAPSHOT + 16'(4 * word + part);
        read_register(address, value);
        old_words = tap_word(stored, word);
        new_words = tap_word(taps_now, word);
        old_word = old_words[32 * part +: 32];
        new_word = new_words[32 * part +: 32];
        reads++;
        if (value !== old_word && value !== new_word && value !== 32'h0) begin
          fail($sformatf("snapshot read of 0x%04h in round %0d as SNAPSHOT starts: 0x%08h, old word 0x%08h, new word 0x%08h",
                         address, round, value, old_word, new_word));
        end
      end
      wait_not_busy("snapshot after colliding reads");
      snapshot_valid = 1;
      stored = taps_now;
      lane_check = 8'hFF;
    end
    $display("%0d snapshot reads as SNAPSHOT commands started", reads);
    mute_to = cycle;
    check_status("after the colliding reads");
    snapshot_old = stored;
    snapshot_new = stored;
    check_snapshot("snapshot after the colliding reads");
  endtask

  // Newest input block at a position of its window within the range
  task automatic wait_window_position(input int low, input int high);
    while (block_sequence(last_start_id) < 0 || block_sequence(last_start_id) % 256 < low
           || block_sequence(last_start_id) % 256 > high) begin
      wait_dsp(4);
    end
  endtask

  // Newest block with its equalized output complete and at the offset within its pair of 16, at least back
  // blocks older than the newest complete one
  function automatic int recent_block(input int offset, input int back);
    int id;
    id = last_start_id;
    while (id > 0 && (block_output[id % BLOCK_RING] != 1 || block_start[id % BLOCK_RING] + 20 > cycle)) id--;
    id -= back;
    while (id > 0 && block_sequence(id) % 16 != offset) id--;
    return id;
  endfunction

  // Every tag answered late cycles after its input, in order and without a restart. Each window
  // ends with its tag 248 more than 100 blocks old, yet the neighbor never sheds latency, so no
  // read-out gets priority, no block may meet full X/E buffers and every update comes from all 32
  // sampled blocks of its window. ERR_FULL is read once the blocks that a read-out with priority
  // would have held back are in.
  //
  // With a pause, the input stops for that many cycles once per window, after block 248 + offset of
  // the window being checked (offset_step more in each later window). Blocks of the next window
  // whose input came before the pause then start 92 blocks old during the read-out, which alone
  // must not give it priority.
  int steady_full_rise = 0;
  int steady_windows = 0;
  int paused_full_rise = 0;
  int paused_windows = 0;

  task automatic steady_late_windows(input int late, input int windows, input int pause = 0, input int offset = 0,
                                     input int offset_step = 0);
    logic [31:0] full_before;
    logic [31:0] full_now;
    int first;
    int blank_before;
    int issue;
    int slot;
    int close;
    int pause_after;
    int pause_id;
    string what;
    error_delay = late;
    first = next_window_to_end;
    if (pause > 0) begin
      while (block_sequence(last_start_id) >= 256 * first + 248 + offset - 2) first++;
    end
    blank_before = u_neighbor.blocks_priority;
    issue = cycle;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);
    if (pause > 0) $display("every tag %0d cycles late from window %0d on, input paused %0d cycles once a window", late, first, pause);
    else $display("every tag %0d cycles late from window %0d on", late, first);
    check_counter(COUNT_FULL, full_before, issue, u_host.ack_cycle);
    for (int w = first; w < first + windows; w++) begin
      /*verilator unroll_disable*/
      what = $sformatf("every tag %0d cycles late, window %0d", late, w);

      // Pause between two blocks of the next window
      pause_id = -1;
      if (pause > 0) begin
        pause_after = 256 * w + 248 + offset + offset_step * (w - first);
        what = $sformatf("%s, input paused after block %0d of it", what, pause_after - 256 * w);
        wait_block(pause_after);
        pause_id = last_start_id;
        if (block_sequence(pause_id) != pause_after) begin
          fail($sformatf("bench: %s, block %0d had already begun", what, pause_after - 256 * w));
        end
        source_idle_until = block_start[pause_id % BLOCK_RING] + 4 + pause;
      end

      wait_window_ended(w, 3000 + pause);
      slot = window_slot(w);
      close = last_window_end;
      if (!last_window_end_exact) fail($sformatf("bench: %s did not end on its tag 248", what));
      if (window_sure_blocks[slot] != 32) fail($sformatf("bench: %s has %0d sampled blocks in use", what, window_sure_blocks[slot]));

      while (cycle < close + CLOSE_DELAY + READOUT_CYCLES + BACKLOG_CYCLES) wait_dsp(4);
      read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_now);
      $display("%s: ERR_FULL %0d after its read-out", what, full_now);
      if (full_now != full_before) begin
        fail($sformatf("%s: ERR_FULL rose from %0d to %0d during the read-out, so blocks of window %0d met full X/E buffers",
                       what, full_before, full_now, w + 1));
      end
      if (pause > 0) paused_full_rise += int'(full_now - full_before);
      else steady_full_rise += int'(full_now - full_before);
      full_before = full_now;
      if (pause_id >= 0 && block_start[(pause_id + 1) % BLOCK_RING] - block_start[pause_id % BLOCK_RING] != 4 + pause) begin
        fail($sformatf("bench: %s, the next block started %0d cycles after it", what,
                       block_start[(pause_id + 1) % BLOCK_RING] - block_start[pause_id % BLOCK_RING]));
      end

      // Its update at the ports, against the reference's from all of its blocks, unless a CONTROL
      // write came near its end
      if (close - state_change_cycle >= 200) begin
        while (update_end_last != close && cycle < close + UPDATE_BOUND + 100) wait_dsp(4);
        if (update_end_last != close) fail($sformatf("%s: no update of the window seen by cycle %0d", what, cycle));
      end
      if (pause > 0) paused_windows++;
      else steady_windows++;
    end
    if (u_neighbor.blocks_priority != blank_before) begin
      fail($sformatf("bench: %0d blocks of a steady late neighbor went with zero bins", u_neighbor.blocks_priority - blank_before));
    end
  endtask

  // Errors at the latest arrival, a restart that skips tags, a long stall, bad tags and short blocks
  task automatic test_error_late();
    arm_bins_t taps;
    logic [31:0] value;
    int id;
    int tag;
    int pause_offset;
    start_run();
    error_delay = 412;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(4, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");

    // A steady late neighbor loses no block, with the input paused so that the next window starts
    // 92 blocks old or not, and then errors at the latest arrival. The neighbor only ever moves
    // later, because a shorter delay would skip a tag.
    pause_offset = 101;
    void'($value$plusargs("pause_offset=%d", pause_offset));
    write_control(1, 1, 3);
    steady_late_windows(412, 4, 40, pause_offset, 10);
    steady_late_windows(414, 3);
    steady_late_windows(477, 3);
    steady_late_windows(480, 3, 108, pause_offset, 10);
    $display("FIGURE steady_late_err_full %0d", steady_full_rise);
    $display("FIGURE steady_late_windows %0d", steady_windows);
    $display("FIGURE paused_input_err_full %0d", paused_full_rise);
    $display("FIGURE paused_input_windows %0d", paused_windows);
    wait_updates(update_switches + 2, 3000, "updates with errors 480 cycles late");

    // Shed the latency: the waiting blocks are never sent
    error_delay = 64;
    u_neighbor.restart();
    mute_from = cycle;
    mute_to = cycle + 40;
    wait_updates(update_switches + 1, 3000, "update after restart");

    // Stall past 480 cycles: the backlog is late, then the neighbor restarts
    send_late = 1;
    stall_until = cycle + 600;
    wait_dsp(800);
    send_late = 0;
    u_neighbor.restart();
    mute_from = cycle;
    mute_to = cycle + 40;
    wait_dsp(100);

    // A tag from the future and one 130 blocks old
    id = last_start_id - 8;
    tag = ((block_tag[id % BLOCK_RING] + 16) & 255) & ~7;
    u_neighbor.inject(id, tag, 4, 0);
    tag = ((block_tag[id % BLOCK_RING] - 130) & 255) & ~7;
    u_neighbor.inject(id, tag, 4, 0);
    wait_dsp(100);

    // A short block, then the same block whole
    u_neighbor.restart();
    mute_from = cycle;
    mute_to = cycle + 120;
    wait_dsp(40);
    id = last_start_id;
    while (id > 0 && ((block_tag[id % BLOCK_RING] % 8) != 0 || block_output[id % BLOCK_RING] != 1
                      || block_start[id % BLOCK_RING] + 20 > cycle)) id--;
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 2, 0);
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 4, 0);
    wait_updates(update_switches + 2, 4000, "updates after stall and short block");

    // Tag 248 of a window that has closed
    wait_window_position(40, 100);
    id = last_start_id - block_sequence(last_start_id) % 256 - 8;
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 4, 0);
    wait_dsp(100);
    check_counters("block of a closed window");

    // A short block in the second X/E entry, and the next block in the first
    mute_from = cycle;
    mute_to = NEVER;
    wait_dsp(700);
    wait_window_position(40, 180);
    id = recent_block(8, 0);
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 4, 0);
    u_neighbor.inject(id - 8, block_tag[(id - 8) % BLOCK_RING], 2, 0);
    wait_dsp(80);
    u_neighbor.inject(id - 8, block_tag[(id - 8) % BLOCK_RING], 4, 0);
    wait_dsp(20);
    mute_to = cycle;
    wait_updates(update_switches + 2, 4000, "updates after a short block in the second entry");

    // A lone first block of the window before must run while a short block of this window holds another
    // X/E entry and no error follows
    mute_from = cycle;
    mute_to = NEVER;
    wait_dsp(700);
    wait_window_position(30, 90);
    id = last_start_id - block_sequence(last_start_id) % 256;
    u_neighbor.inject(id - 24, block_tag[(id - 24) % BLOCK_RING], 4, 0);
    u_neighbor.inject(id - 16, block_tag[(id - 16) % BLOCK_RING], 4, 0);
    wait_dsp(80);
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 2, 0);
    u_neighbor.inject(id + 1, block_tag[(id + 1) % BLOCK_RING], 4, 0);
    wait_updates(update_switches + 1, 3000, "update of a window whose last block ran alone");

    // A partner block cut short by an unsampled block, with no error after it, must not keep its X/E
    // entry: the window still updates and a later command completes
    mute_from = cycle;
    mute_to = NEVER;
    wait_dsp(700);
    wait_window_position(60, 180);
    id = recent_block(0, 9);
    u_neighbor.inject(id - 8, block_tag[(id - 8) % BLOCK_RING], 4, 0);
    u_neighbor.inject(id, block_tag[id % BLOCK_RING], 4, 0);
    wait_dsp(80);
    u_neighbor.inject(id + 8, block_tag[(id + 8) % BLOCK_RING], 2, 0);
    u_neighbor.inject(id + 9, block_tag[(id + 9) % BLOCK_RING], 4, 0);
    wait_updates(update_switches + 1, 3000, "update of a window whose last partner was cut short");

    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of late error test");
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), value);
    if (value != 4) fail($sformatf("ERR_SHORT is %0d after four short blocks", value));
    command(SNAPSHOT, 0, "final snapshot");
    check_snapshot("final snapshot");
  endtask

  // A gap across a window boundary, a window without errors, and X/E overflows
  task automatic test_error_gap();
    arm_bins_t taps;
    logic [31:0] value;
    int block_number;
    int window;
    int gap_from;
    int gap_to;
    int updates;
    int window_count;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(5, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    // No errors from tag 200 of this window to tag 40 of the next
    block_number = block_sequence(last_start_id);
    window = block_number / 256;
    if (block_number % 256 > 150) window++;
    gap_from = 256 * window + 200;
    gap_to = 256 * (window + 1) + 40;
    mute_from = cycle + 4 * (gap_from - block_number) + error_delay;
    mute_to = cycle + 4 * (gap_to - block_number) + error_delay;
    $display("error gap from cycle %0d to %0d", mute_from, mute_to);
    wait_updates(update_switches + 2, 5000, "updates around the gap");

    // A whole window without errors is skipped
    mute_from = cycle;
    mute_to = cycle + 2100;
    wait_dsp(2100);
    updates = update_switches;
    wait_updates(updates + 1, 4000, "update after an empty window");

    // Sampled blocks back to back overflow the X/E buffer; which ones are dropped is left open
    write_control(0, 1, 3);
    error_delay = 300;
    wait_dsp(250);
    u_neighbor.burst_sampled(6);
    error_delay = 64;
    mute_from = cycle;
    mute_to = cycle + 200;
    window_count = windows_ended;
    wait_windows(window_count + 2, 4000);
    wait_dsp(UPDATE_BOUND + 100);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), value);
    $display("ERR_FULL = %0d after six sampled blocks back to back", value);
    if (value < 1 || value > 4) fail($sformatf("ERR_FULL is %0d after six sampled blocks back to back", value));
    write_control(1, 1, 3);
    updates = update_switches;
    wait_dsp(3000);
    if (update_switches < updates + 1) fail("adaptation did not resume after the X/E overflow");

    // X/E buffers full with adaptation on, at the ends of two kinds of job
    full_at_lone_second();
    full_at_readout();
    wait_updates(update_switches + 2, 4000, "updates of the windows with a full X/E buffer");

    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of error gap test");
    command(SNAPSHOT, 0, "final snapshot");
    check_snapshot("final snapshot");
  endtask

  // X/E overflow with adaptation on. A block that meets full X/E buffers is dropped by every lane or by
  // none, and ERR_FULL, read before and after it, tells which, so its window's update is fully known.
  // The offsets (dsp cycles) put that block where one lane freeing an entry early would take it while
  // the others drop it. They come from the present pipeline and do not affect what the check accepts.
  localparam int LONE_RUN_END = 39;
  localparam int FIRST_PARTNER = 190;
  localparam int FIRST_FULL = 213;

  task automatic settle_full(input int window, input logic [31:0] full_before, input string what);
    logic [31:0] full_after;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_after);
    $display("%s: ERR_FULL from %0d to %0d", what, full_before, full_after);
    if (full_after - full_before > 1) fail($sformatf("%s: ERR_FULL went from %0d to %0d with one block at risk", what, full_before, full_after));
    settle_full_block(window, full_after == full_before);
  endtask

  // A second block whose first was never sent runs alone once its held input is back. Two more blocks
  // fill the X/E buffers, and the next one arrives as that run ends.
  task automatic full_at_lone_second();
    logic [31:0] full_before;
    int id;
    int start;

    // The errors run on until the window before has ended on its tag 248, 16 blocks late, and its
    // read-out (at most 371 cycles, 93 blocks) is over, so that no read-out holds these blocks back
    wait_window_position(112, 140);
    if (!last_window_end_exact) fail("bench: the window before the lone second did not end on its tag 248");
    mute_from = cycle;
    mute_to = NEVER;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);
    id = recent_block(0, 48);

    // One lone second ahead of them leaves no first block waiting
    u_neighbor.inject(id - 8, block_tag[(id - 8) % BLOCK_RING], 4, 0);
    start = cycle + 120;
    for (int i = 1; i <= 3; i++) u_neighbor.inject_at(id + 8 * i, block_tag[(id + 8 * i) % BLOCK_RING], 4, 0, start);
    u_neighbor.inject_at(id + 32, block_tag[(id + 32) % BLOCK_RING], 4, 1, start + LONE_RUN_END);
    wait_dsp(LONE_RUN_END + 180);
    settle_full(block_sequence(id) / 256, full_before, "block after a lone second");
    mute_to = cycle;
  endtask

  // A waiting first block runs alone at a read-out of its own window only. Here the first block of the
  // next window waits through the read-out of the window that has just ended, which reaches the last
  // lane about 165 cycles after the window end. Its second then comes, and the pair and one more block
  // hold the X/E buffers until the pair has run.
  task automatic full_at_readout();
    logic [31:0] full_before;
    int count;
    int close;
    int id;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);
    count = windows_ended;
    while (windows_ended == count) @(negedge dsp_clk);
    mute_from = cycle;
    mute_to = NEVER;
    if (!last_window_end_exact) fail("bench: window end not seen at its last error block");
    close = last_window_end;
    id = epoch_base_id + 256 * next_window_to_end;
    u_neighbor.inject_at(id, 0, 4, 0, close + 40);
    u_neighbor.inject_at(id + 8, 8, 4, 0, close + FIRST_PARTNER);
    u_neighbor.inject_at(id + 16, 16, 4, 0, close + FIRST_PARTNER);
    u_neighbor.inject_at(id + 24, 24, 4, 1, close + FIRST_FULL);
    while (cycle < close + FIRST_FULL + 60) @(negedge dsp_clk);
    settle_full(next_window_to_end, full_before, "block while a first waits out a read-out");
    mute_to = cycle;
  endtask

  // Host tap load, save and restore, and refused commands
  task automatic test_taps();
    arm_bins_t taps;
    arm_bins_t other;
    logic [31:0] value;
    int saturated;
    start_run();
    error_delay = 64;
    source_gap_percent = 10;
    source_on = 1;

    // Nothing is valid yet
    command(LOAD_START, 0, "load with no start set");
    command(SAVE, 0, "save with no working set");
    command(RESTORE, 0, "restore with no last good set");
    command(SNAPSHOT, 0, "snapshot with no working set");
    command(0, 0, "code 0");
    command(5, 0, "code 5");
    command(7, 0, "code 7");

    // Tap write registers
    write_register(REG_TAP_WRITE_ADDR, 32'd60);
    tap_write_address = 60;
    expect_read(REG_TAP_WRITE_ADDR, 32'd60, 32'h3F, "TAP_WRITE_ADDR");
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      write_register(REG_TAP_WRITE_DATA0 + 16'(i), 32'h0101_0101 * (i + 1));
      tap_write_data[i] = 32'h0101_0101 * (i + 1);
    end
    for (int i = 0; i < 4; i++) expect_read(REG_TAP_WRITE_DATA0 + 16'(i), 32'h0101_0101 * (i + 1), '1, "TAP_WRITE_DATA");
    set_tap_word(host_start, 60, {tap_write_data[3], tap_write_data[2], tap_write_data[1], tap_write_data[0]});
    tap_write_address = 61;
    expect_read(REG_TAP_WRITE_ADDR, 32'd61, 32'h3F, "TAP_WRITE_ADDR after a word");

    // Load, and a second command straight after it
    start_taps(6, taps);
    load_start_set(taps);
    expect_read(REG_TAP_WRITE_ADDR, 32'd0, 32'h3F, "TAP_WRITE_ADDR after 64 words");
    check_status("start set loaded");
    write_control(0, 1, 3);
    command(LOAD_START, 0, "load");
    command(SAVE, 1, "save while a load may still run");
    wait_dsp(400);
    command(SAVE, 0, "save");
    check_status("saved");

    // Word 0 clears start_valid and word 63 sets it
    start_taps(7, other);
    write_start_word(0, tap_word(other, 0));
    check_status("start word 0 written");
    command(LOAD_START, 0, "load with word 0 rewritten");
    write_start_word(63, tap_word(other, 63));
    check_status("start word 63 written");
    command(LOAD_START, 0, "load of words 0 and 63");
    wait_switches(command_switches + 1, 3000, "second load");
    command(SNAPSHOT, 0, "snapshot of the loaded set");
    check_snapshot("snapshot of the loaded set");

    // One update, then back to the last good set
    write_control(1, 1, 3);
    wait_updates(1, 5000, "update");
    write_control(0, 1, 3);
    command(RESTORE, 0, "restore");
    wait_switches(command_switches + 1, 3000, "restore");
    command(SNAPSHOT, 0, "snapshot of the restored set");
    check_snapshot("snapshot of the restored set");

    // Saturation everywhere: no scaling and large symbols; host writes wait behind updates
    source_level = 40;
    write_control(1, 0, 0);
    wait_updates(update_switches + 1, 5000, "saturating update");
    write_start_word(0, tap_word(other, 0));
    write_start_word(63, tap_word(other, 63));
    wait_updates(update_switches + 1, 5000, "second saturating update");

    // A constrained gradient too wide for the tap queue must still saturate the taps
    step_peak = 0;
    error_pattern = 1;
    wait_updates(update_switches + 2, 5000, "update with the widest gradient");
    error_pattern = 0;
    $display("largest scaled gradient %0d", step_peak);
    if (step_peak < 65536) fail("bench: every scaled gradient value fitted in 17 bits");
    write_control(0, 0, 0);
    command(SNAPSHOT, 0, "snapshot of saturated taps");
    check_snapshot("snapshot of saturated taps");
    saturated = 0;
    for (int a = 0; a < ARMS; a++) begin
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (taps_now.re[a][k] == 32767 || taps_now.re[a][k] == -32768) saturated++;
        if (taps_now.im[a][k] == 32767 || taps_now.im[a][k] == -32768) saturated++;
      end
    end
    $display("%0d of 512 tap values at a limit", saturated);
    if (saturated == 0) fail("bench: the saturation phase left every tap inside its range");
    command(LOAD_START, 0, "load after saturation");
    wait_switches(command_switches + 1, 3000, "load after saturation");
    check_status("end of tap test");
    check_counters("end of tap test");
  endtask

  // Lane clock gating in traffic
  task automatic test_lane_gating();
    arm_bins_t taps;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(8, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    command(SAVE, 0, "save");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    lanes_off_in_window();
    lanes_off_and_on(8'hA5, -1);
    lanes_off_and_on(8'h5A, JOB_EARLY);
    lanes_off_and_on(8'hC3, JOB_LATE);
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    command(SNAPSHOT, 0, "snapshot with every lane on");
    check_snapshot("snapshot with every lane on");
    check_counters("lanes on again");

    // Lanes that are off when the dsp reset comes run identity taps after it
    lane_check = 8'h0F;
    write_lane_enable(8'h0F);
    wait_lanes_gated(1, "lanes 4 to 7 off");
    dsp_reset(cycle + 20, 24);
    wait_dsp(400);
    check_status("after dsp reset with lanes off");
    check_counters("end of lane gating test");
  endtask

  // Every lane off from tag 16 to tag 110 of a window. Its sampled blocks 32 to 96 are answered only
  // once the lanes run again, so their held-input slots still hold the blocks of 128 tags before;
  // the window must be skipped. The window before it is not answered, so no update delays the gates.
  task automatic lanes_off_in_window();
    logic [31:0] updates_before;
    logic [31:0] skipped_before;
    logic [31:0] value;
    int window;
    int ended_before;
    mute_to = cycle;
    window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * (window - 1);
    answer_spacing = 32;
    plan_answers(window, 32, 96, 8, 470);
    plan_answers(window, 128, 248, 8, 10);
    wait_block(256 * window);
    read_register(REG_UPDATES, updates_before);
    read_register(REG_WINDOWS_SKIPPED, skipped_before);
    ended_before = windows_ended;

    wait_block(256 * window + 16);
    lane_check = 8'h00;
    write_lane_enable(8'h00);
    wait_lanes_gated(1, "every lane off");
    wait_block(256 * window + 110);
    write_lane_enable(8'hFF);
    wait_lanes_gated(0, "every lane on again");
    wait_dsp(50);
    lane_check = 8'hFF;

    // Counters once the window and the one before it have ended and their decisions are made
    wait_window_ended(window, 3000);
    wait_dsp(UPDATE_BOUND + 100);
    read_register(REG_UPDATES, value);
    $display("window %0d with every lane off from tag 16 to 110: UPDATES from %0d to %0d", window, updates_before, value);
    if (value != updates_before) fail($sformatf("UPDATES went from %0d to %0d over a window that took input with every lane off",
                                                updates_before, value));
    read_register(REG_WINDOWS_SKIPPED, value);
    $display("WINDOWS_SKIPPED from %0d to %0d with %0d windows ended", skipped_before, value, windows_ended - ended_before);
    if (value - skipped_before != windows_ended - ended_before) begin
      fail($sformatf("WINDOWS_SKIPPED went from %0d to %0d while %0d windows ended without an update", skipped_before,
                     value, windows_ended - ended_before));
    end
    command(SNAPSHOT, 0, "snapshot after the window with every lane off");
    check_snapshot("snapshot after the window with every lane off");
    end_plan();
  endtask

  // Lane clock writes inside a correlator job, in dsp cycles after the second block of a pair starts
  // on the error port. They stop the lanes after about 4 and 24 of the job's 32 words with the present
  // handover and pipeline, and do not affect what the checks accept.
  localparam int JOB_EARLY = 2;
  localparam int JOB_LATE = 22;

  // Start of a second block of a pair on the error port, late in its window and with no tap change
  // due, so the engine is idle and a lane clock write takes effect at once
  task automatic wait_pair_second(output int window);
    int start;
    int newest;
    start = cycle;
    window = -1;
    do begin
      @(negedge dsp_clk);
      if (cycle - start > 6000) begin
        fail("bench: no second block of a pair late in a window with no tap change due");
        return;
      end
    end while (!(err_valid && err_first && err_tag % 16 == 8 && err_tag >= 184 && err_tag <= 232 && change_count == 0));
    newest = block_sequence(last_start_id);
    window = (newest - ((newest - int'(err_tag)) & 255)) / 256;
  endtask

  // Some lanes off in traffic while a restore changes the taps, then every lane on again. With a
  // moment of -1 the lanes go off with their X/E buffers empty. Otherwise the write is issued that
  // many cycles after a second block of a pair starts on the error port, so the gate stops the
  // lanes' correlators inside that pair's job of 32 read-modify-writes.
  task automatic lanes_off_and_on(input logic [7:0] enable, input int moment);
    logic [31:0] value;
    int window_count;
    int updates;
    int job_window;
    string what;
    what = $sformatf("lane enable 0x%02h", enable);

    // Off with no tap change due
    job_window = -1;
    if (moment < 0) begin
      mute_from = cycle;
      mute_to = NEVER;
      wait_quiet(6000);
    end else begin
      wait_pair_second(job_window);
      wait_dsp(moment);
      what = $sformatf("%s, %0d cycles into a pair of window %0d", what, moment, job_window);
    end
    taps_back = taps_now;
    lane_check = enable;
    write_lane_enable(enable);
    expect_read(REG_LANE_CLOCK_ENABLE, 32'(enable), 32'hFF, what);
    wait_lanes_gated(1, what);
    check_status(what);
    if (moment < 0) mute_to = cycle + 100;

    // Adaptation is suspended; a restore reaches the lanes that are on
    command(RESTORE, 0, {"restore with ", what});
    wait_switches(command_switches + 1, 3000, {"restore with ", what});
    updates = update_switches;
    window_count = windows_ended;
    wait_windows(window_count + 1, 3000);

    // No errors for a whole window before the lanes come back
    mute_from = cycle;
    mute_to = NEVER;
    window_count = windows_ended;
    wait_windows(window_count + 1, 3000);
    wait_dsp(UPDATE_BOUND + 100);

    // Turn the lanes on in a window of the other parity than the stopped job. The next window then
    // adds to the buffer that the job was writing, and its update is the first read of it since the
    // clear, so any word that the job writes after the clear shows in the taps.
    if (job_window >= 0 && (block_sequence(last_start_id) / 256 - job_window) % 2 == 0) begin
      window_count = windows_ended;
      wait_windows(window_count + 1, 3000);
      wait_dsp(UPDATE_BOUND + 100);
    end
    if (update_switches != updates) fail($sformatf("taps updated with %s", what));
    for (int l = 0; l < 8; l++) begin
      back_old_blocks[l] = 0;
      back_switched[l] = 0;
    end
    // Blocks that entered before the clocks were on again may hold undefined bins, so we check from a
    // little after the acknowledge
    write_lane_enable(8'hFF);
    lane_back_from = cycle + 16;
    lane_back = ~enable;
    wait_dsp(300);
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      if (!lane_back[l]) continue;
      $display("%s: lane %0d on its old taps for %0d blocks after it was turned on", what, l, back_old_blocks[l]);
      if (back_old_blocks[l] == 0) fail($sformatf("lane %0d took a tap change while its clock was off", l));
      if (!back_switched[l]) fail($sformatf("the working set was not applied again to lane %0d", l));
    end
    lane_back = 8'h00;
    lane_check = 8'hFF;
    wait_lanes_gated(0, "every lane on");
    check_status("every lane on");
    mute_to = cycle;

    // Adaptation resumes in every lane
    wait_updates(update_switches + 2, 6000, {"updates after ", what});
  endtask

  // Update loop against error streams that keep the accumulator port busy, and UPDATE_CYCLES after an
  // update that waits past the end of the next window
  task automatic test_update_loop();
    arm_bins_t taps;
    logic [31:0] value;
    int window;
    int count;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(9, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    // A window answered in full 470 cycles late, then the next one only at the first block of each
    // pair, each as soon as the stream allows. While the neighbor catches up, a lone block comes
    // every 32 cycles, and each takes the accumulator port for 32 cycles. The first window is read
    // out with priority, and the lanes may drop some of these as ERR_FULL while it runs and while
    // they catch up after it, so all but the last, which comes long after, carry zero error bins.
    window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * window;
    answer_spacing = 32;
    plan_answers(window, 0, 248, 8, 470);
    plan_blank_answers(window + 1, 0, 224, 16, 10);
    plan_answers(window + 1, 240, 240, 16, 10);
    wait_window_ended(window + 1, 6000);
    wait_changes_done(3000, "lone blocks after a late window");
    $display("lone blocks after a late window: update loop %0d cycles", loop_cycles_max);

    // A window answered 470 cycles late and the next from tag 128 on, 20 cycles late, so they end
    // 574 cycles apart. Just after tag 248 of the second window the input stops after beat 1 of
    // the next block for 450 cycles, which holds the first update past the second window's end.
    // The first window is read out with priority, so the neighbor sends the blocks of the second
    // that may meet that read-out with zero error bins.
    end_plan();
    window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * window;
    answer_spacing = 32;
    plan_answers(window, 0, 248, 8, 470);
    plan_answers(window + 1, 128, 248, 8, 20);
    wait_block(256 * (window + 1) + 249);
    while (u_source.beat != 2) @(posedge dsp_clk);
    source_hold_until = cycle + 450;
    hold_pending_updates(450);
    $display("input held inside block tag 249 of window %0d from cycle %0d to %0d", window + 1, cycle, source_hold_until);
    count = windows_ended;
    wait_windows(count + 1, 2000);
    hold_pending_updates(450);

    count = update_switches;
    wait_updates(count + 1, 3000, "update held by the input");
    read_register(REG_UPDATE_CYCLES, value);
    check_update_cycles(value, "after the update held by the input");
    wait_updates(count + 2, 3000, "update after the held one");
    read_register(REG_UPDATE_CYCLES, value);
    check_update_cycles(value, "after the update that waited for the held one");
    end_plan();

    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of update loop test");
  endtask

  // UPDATE_CYCLES against the loop of the last update seen at the ports
  task automatic check_update_cycles(input logic [31:0] value, input string what);
    $display("%s: UPDATE_CYCLES = %0d, bench update loop %0d", what, value, loop_cycles_last);
    if (int'(value) < loop_cycles_last - 32 || int'(value) > loop_cycles_last + 32) begin
      fail($sformatf("%s: UPDATE_CYCLES is %0d against %0d seen at the ports", what, value, loop_cycles_last));
    end
  endtask

  // Error blocks sent from the given cycle on, by edge from a window end
  task automatic print_sends(input int from_cycle, input int window_end);
    for (int i = 0; i < u_neighbor.sent_cycle.size(); i++) begin
      int id;
      string note;
      /*verilator unroll_disable*/
      if (u_neighbor.sent_cycle[i] < from_cycle) continue;
      id = u_neighbor.sent_id[i];
      note = "";
      if (u_neighbor.sent_beats[i] < 4) note = $sformatf("%s, %0d beats", note, u_neighbor.sent_beats[i]);
      if (u_neighbor.sent_blank[i]) note = {note, ", zero bins"};
      $display("  edge %5d: tag %3d, %3d cycles after its input block%s", u_neighbor.sent_cycle[i] - window_end,
               u_neighbor.sent_tag[i], u_neighbor.sent_cycle[i] - block_start[id % BLOCK_RING], note);
    end
  endtask

  // Window W ends on two bursts of its own blocks, and the blocks of the next window come in bursts
  // with restarts while W is read out. Edges count from the last beat of tag 248 of W, and each send
  // is placed by its age (cycles after its input block). The lanes may drop the blocks near the
  // window end, so these carry zero bins and W's update is that of its earlier blocks.
  task automatic test_update_loop_burst();
    arm_bins_t taps;
    logic [31:0] value;
    logic [31:0] full_before;
    logic [31:0] full_after;
    int window;
    int base;
    int count;
    int window_end;
    int tail_tags [6] = '{224, 224, 232, 240, 240, 248};
    int tail_ages [6] = '{193, 197, 169, 186, 190, 162};
    int next_tags [17] = '{8, 16, 24, 8, 16, 24, 16, 24, 32, 40, 56, 48, 56, 72, 88, 96, 96};
    int next_ages [17] = '{158, 130, 167, 235, 207, 179, 235, 207, 179, 151, 91, 127, 161, 101, 41, 131, 165};
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(10, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    // The window before W is silent, so W's own blocks meet no read-out
    window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * (window - 1);
    base = 256 * window;

    // W 170 cycles late, tags 112 and 120 sent again and 128 and 136 skipped. Tag 216 at 200 cycles
    // keeps the pair of 208 and 216 running as the first burst starts, so the lanes still hold jobs
    // of W at its end.
    for (int tag = 0; tag <= 120; tag += 8) u_neighbor.plan_send(base + tag, 170, 4, 0, 0);
    u_neighbor.plan_send(base + 112, 234, 4, 0, 0);
    u_neighbor.plan_send(base + 120, 234, 4, 0, 0);
    for (int tag = 144; tag <= 208; tag += 8) u_neighbor.plan_send(base + tag, 170, 4, 0, 0);
    u_neighbor.plan_send(base + 216, 200, 4, 0, 0);
    for (int i = 0; i < 6; i++) u_neighbor.plan_send(base + tail_tags[i], tail_ages[i], 4, 1, 0);
    for (int i = 0; i < 17; i++) u_neighbor.plan_send(base + 256 + next_tags[i], next_ages[i], 4, 1, 0);
    u_neighbor.record_sends = 1;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);

    wait_window_ended(window, 4000);
    window_end = last_window_end;
    if (!last_window_end_exact) fail("bench: window end not seen at its last error block");
    count = update_switches;
    wait_updates(count + 1, 2000, "update of the window that ends on bursts");
    read_register(REG_UPDATE_CYCLES, value);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_after);
    $display("window %0d ends at cycle %0d; error blocks from its last bursts on:", window, window_end);
    print_sends(window_end - 100, window_end);
    $display("ERR_FULL from %0d to %0d", full_before, full_after);
    $display("update loop of window %0d: %0d cycles at the ports, UPDATE_CYCLES = %0d, bound %0d", window,
             loop_cycles_last, value, UPDATE_BOUND);
    check_update_cycles(value, "update of the window that ends on bursts");
    if (int'(value) > UPDATE_BOUND) fail($sformatf("UPDATE_CYCLES is %0d after a window that ends on bursts", value));
    $display("FIGURE update_loop_burst_cycles %0d", loop_cycles_last);
    $display("FIGURE update_loop_burst_register %0d", value);

    mute_from = cycle;
    mute_to = NEVER;
    end_plan();
    u_neighbor.record_sends = 0;
    wait_quiet(6000);
    check_counters("end of the burst update loop test");
  endtask

  // Planned sends on the cycle timeline of a continuous input, in the order they go out
  localparam int AGE_LOW = EQ_LATENCY + 1;
  localparam int AGE_HIGH = 480;
  int plan_origin = 0;
  int plan_free = 0;

  task automatic start_plan_timeline();
    plan_origin = block_start[last_start_id % BLOCK_RING] - 4 * block_sequence(last_start_id);
    plan_free = cycle;
  endtask

  function automatic int input_cycle(int number);
    return plan_origin + 4 * number;
  endfunction

  // A send of a block at a cycle, if the port is free then and its age is legal
  function automatic bit plan_at(int number, int at, int beats, bit blank, bit risk, bit full = 0);
    int age;
    age = at - input_cycle(number);
    if (at < plan_free || age < AGE_LOW || age > AGE_HIGH) return 0;
    u_neighbor.plan_send(number, age, beats, blank, risk, full);
    plan_free = at + beats;
    return 1;
  endfunction

  // A sampled block of the window that may go out at a cycle, near the cursor: mostly the cursor,
  // sometimes one sent before (a restart) or a few further on (a skip); -1 if none is legal
  function automatic int pick_block(int window, int at, int cursor);
    int low;
    int high;
    int number;
    low = (at - AGE_HIGH - plan_origin + 3) / 4;
    high = (at - AGE_LOW - plan_origin) / 4;
    if (low < 256 * window) low = 256 * window;
    if (high > 256 * window + 248) high = 256 * window + 248;
    low = (low + 7) / 8 * 8;
    high = high / 8 * 8;
    if (low > high) return -1;
    number = 256 * window + cursor;
    case (random_below(10))
      0, 1: number -= 8 * (1 + random_below(3));
      2: number += 8 * (1 + random_below(3));
      default: ;
    endcase
    if (number < low) number = low;
    if (number > high) number = high;
    return number;
  endfunction

  // One burst of back-to-back sends at its last tag or just below, ending at the given cycle. Tag 248
  // comes only last, because the window closes on it.
  function automatic void plan_burst(int window, int count, int last_tag, int last_at, bit blank);
    int tags [8];
    tags[count - 1] = last_tag;
    for (int i = count - 2; i >= 0; i--) begin
      tags[i] = tags[i + 1] - 8 * random_below(2);
      if (tags[i] == 248) tags[i] = 240;
    end
    for (int i = 0; i < count; i++) void'(plan_at(256 * window + tags[i], last_at - 4 * (count - 1 - i), 4, blank, 0));
  endfunction

  // Engine of the search as the plan sees it. Every read-out is taken to last as one that gains
  // priority after it starts, so the block with error comes after any read-out that may hold it back.
  int search_free = -1;
  bit search_previous_read = 0;
  bit search_previous_248 = 1;

  // One search window: bursts of its blocks while the window before is read out, one block with
  // error after a quiet stretch, a few lone blocks, and the end on one or two bursts of its own
  // blocks, the last one on tag 248 unless that is skipped. Every block but one carries zero bins,
  // because the lanes may drop it. Returns the cycle of the last beat.
  function automatic int plan_search_window(int window, int previous_end);
    int base;
    int last_tag;
    int last_send;
    int lowest_send;
    int count;
    int early_count;
    int early_end;
    int tail_start;
    int head_end;
    int first_send;
    int close;
    int take;
    int risk_end;
    int at;
    int cursor;
    int number;
    base = 256 * window;
    last_tag = random_below(100) < 15 ? 240 : 248;

    // The window ends late enough to leave room for the block with error after the read-out before
    close = search_previous_248 ? previous_end : previous_end + 31;
    risk_end = -1;
    if (search_previous_read) risk_end = (close > search_free ? close : search_free) + CLOSE_DELAY + READOUT_CYCLES + BACKLOG_CYCLES;
    lowest_send = input_cycle(base + last_tag) + 40;
    if (lowest_send < risk_end + 160) lowest_send = risk_end + 160;
    if (lowest_send > input_cycle(base + last_tag) + AGE_HIGH) lowest_send = input_cycle(base + last_tag) + AGE_HIGH;
    last_send = lowest_send + random_below(input_cycle(base + last_tag) + AGE_HIGH - lowest_send + 1);
    count = 2 + random_below(4);
    early_count = random_below(2) == 0 ? 0 : 2 + random_below(2);
    tail_start = last_send - 4 * (count - 1);
    early_end = tail_start - 20 - random_below(60);
    if (early_count > 0) tail_start = early_end - 4 * (early_count - 1);

    // Head in bursts
    head_end = previous_end + 200 + random_below(260);
    if (head_end > tail_start - 260) head_end = tail_start - 260;
    at = previous_end + 1 + random_below(30);
    cursor = 0;
    first_send = -1;
    while (at < head_end) begin
      int burst;
      /*verilator unroll_disable*/
      burst = 1 + random_below(5);
      for (int i = 0; i < burst && at < head_end; i++) begin
        /*verilator unroll_disable*/
        number = pick_block(window, at, cursor);
        if (number >= 0 && plan_at(number, at, 4, 1, 0)) begin
          cursor = number - base + 8;
          if (first_send < 0) first_send = at;
        end
        at += 4;
      end
      at += random_below(61);
    end

    // Read-out of the window before, which closes on its tag 248 or else on this window's first block
    if (!search_previous_248 && first_send >= 0) close = first_send;
    if (search_previous_read) begin
      take = (close > search_free ? close : search_free) + CLOSE_DELAY;
      search_free = take + READOUT_CYCLES + TRANSFORM_CYCLES;
      risk_end = take + READOUT_CYCLES + BACKLOG_CYCLES;
    end
    search_previous_read = 1;
    search_previous_248 = last_tag == 248;

    // The block that carries the update, once the lanes have emptied their X/E buffers
    at = plan_free + 200;
    if (at <= risk_end) at = risk_end + 1;
    at += random_below(40);
    number = -1;
    while (number < 0 && at < tail_start - 8) begin
      /*verilator unroll_disable*/
      number = pick_block(window, at, 8 * random_below(32));
      if (number >= 0 && !plan_at(number, at, 4, 0, 0)) number = -1;
      if (number < 0) at += 4;
    end
    if (number < 0) fail($sformatf("bench: no place for the block with error in search window %0d", window));
    cursor = number - base + 8;

    // Lone blocks
    at = plan_free + 8 + random_below(100);
    while (at < tail_start - 40) begin
      /*verilator unroll_disable*/
      number = pick_block(window, at, cursor);
      if (number >= 0 && plan_at(number, at, 4, 1, 0)) cursor = number - base + 8;
      at += 8 + random_below(120);
    end

    // End bursts
    if (early_count > 0) plan_burst(window, early_count, last_tag - 8 - 8 * random_below(3), early_end, 1);
    plan_burst(window, count, last_tag, last_send, 1);
    return last_send + 3;
  endfunction

  // Seeded search for the longest update loop with the input running. The loop of every update is
  // measured at the ports where its window ends on tag 248 and read from UPDATE_CYCLES after each.
  task automatic test_update_loop_search();
    arm_bins_t taps;
    logic [31:0] value;
    int windows;
    int first_window;
    int window_end;
    int worst_ports;
    int worst_ports_window;
    int worst_register;
    int worst_register_window;
    int over;
    int seed;
    windows = 60;
    seed = 1;
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $display("update loop search: seed %0d, %0d windows", seed, windows);
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(11, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");

    // The window before the search is silent. A single block makes each update, so the full step
    // keeps it visible in the equalized bins.
    first_window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * (first_window - 1);
    start_plan_timeline();
    search_free = -1;
    search_previous_read = 0;
    search_previous_248 = 1;
    window_end = input_cycle(256 * first_window);
    for (int w = 0; w < windows; w++) window_end = plan_search_window(first_window + w, window_end);
    wait_window_ended(first_window - 2, 3000);
    wait_updates(update_switches + 1, 2000, "update before the search");
    write_control(1, 0, 0);

    worst_ports = -1;
    worst_ports_window = -1;
    worst_register = -1;
    worst_register_window = -1;
    over = 0;
    for (int w = 0; w < windows; w++) begin
      int count;
      /*verilator unroll_disable*/
      count = update_switches;
      wait_updates(count + 1, 3000, $sformatf("update of search window %0d", first_window + w));
      read_register(REG_UPDATE_CYCLES, value);
      if (update_end_last >= 0) begin
        check_update_cycles(value, $sformatf("search window %0d", first_window + w));
        if (loop_cycles_last > worst_ports) begin
          worst_ports = loop_cycles_last;
          worst_ports_window = first_window + w;
        end
      end else begin
        $display("search window %0d: ends without tag 248, UPDATE_CYCLES = %0d", first_window + w, value);
      end
      if (int'(value) > worst_register) begin
        worst_register = int'(value);
        worst_register_window = first_window + w;
      end
      if (int'(value) > UPDATE_BOUND) over++;
    end
    $display("worst update loop: %0d cycles at the ports (window %0d), UPDATE_CYCLES %0d (window %0d), bound %0d",
             worst_ports, worst_ports_window, worst_register, worst_register_window, UPDATE_BOUND);
    $display("FIGURE update_loop_search_ports %0d", worst_ports);
    $display("FIGURE update_loop_search_register %0d", worst_register);
    if (over > 0) fail($sformatf("UPDATE_CYCLES above %0d in %0d of %0d windows, worst %0d", UPDATE_BOUND, over, windows,
                                 worst_register));

    mute_from = cycle;
    mute_to = NEVER;
    end_plan();
    wait_quiet(6000);
    check_counters("end of the update loop search");
  endtask

  // Whole working set through the snapshot registers
  task automatic read_snapshot_set(output arm_bins_t taps);
    logic [127:0] word;
    logic [31:0] value;
    for (int w = 0; w < SET_WORDS; w++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        read_register(REG_SNAPSHOT + 16'(4 * w + i), value);
        word[32 * i +: 32] = value;
      end
      set_tap_word(taps, w, word);
    end
  endtask

  // Taps after the update being settled when lane l keeps block b of the window where kept[l][b] is 1
  bit kept [8][RISK_BLOCKS];
  bit trial_kept [8][RISK_BLOCKS];
  arm_bins_t lane_step [8][RISK_BLOCKS];

  function automatic void taps_kept(output arm_bins_t taps);
    arm_bins_t gradient;
    arm_bins_t constrained;
    gradient = risk_base;
    for (int b = 0; b < risk_count; b++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (!kept[(k % 16) / 2][b]) continue;
        for (int a = 0; a < ARMS; a++) begin
          /*verilator unroll_disable*/
          gradient.re[a][k] += risk_gradient[b].re[a][k];
          gradient.im[a][k] += risk_gradient[b].im[a][k];
        end
      end
    end
    constrain_gradient(gradient, risk_grad_shift, constrained);
    update_taps(later_old, constrained, risk_step_shift, taps);
  endfunction

  function automatic longint taps_distance(input arm_bins_t a, input arm_bins_t b);
    longint sum;
    sum = 0;
    for (int arm = 0; arm < ARMS; arm++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        sum += longint'(a.re[arm][k] - b.re[arm][k]) * longint'(a.re[arm][k] - b.re[arm][k]);
        sum += longint'(a.im[arm][k] - b.im[arm][k]) * longint'(a.im[arm][k] - b.im[arm][k]);
      end
    end
    return sum;
  endfunction

  // One set of blocks for every lane that gives the observed taps, found by dropping and taking back
  // one block at a time. Returns the distance left, 0 for an exact match.
  function automatic longint find_common_set(input arm_bins_t observed);
    arm_bins_t taps;
    longint best;
    longint distance;
    bit improved;
    for (int l = 0; l < 8; l++) for (int b = 0; b < RISK_BLOCKS; b++) kept[l][b] = 1;
    taps_kept(taps);
    best = taps_distance(taps, observed);
    improved = 1;
    for (int pass = 0; pass < 6 && best != 0 && improved; pass++) begin
      /*verilator unroll_disable*/
      improved = 0;
      for (int b = 0; b < risk_count && best != 0; b++) begin
        /*verilator unroll_disable*/
        for (int l = 0; l < 8; l++) kept[l][b] = !kept[l][b];
        taps_kept(taps);
        distance = taps_distance(taps, observed);
        if (distance < best) begin
          best = distance;
          improved = 1;
        end else begin
          for (int l = 0; l < 8; l++) kept[l][b] = !kept[l][b];
        end
      end
    end
    return best;
  endfunction

  // Lanes that kept different blocks. The taps are nearly linear in what each lane keeps, so the
  // choice is made on the change that each lane and block makes alone, one block or a pair of blocks
  // of one lane at a time, and then refined exactly.
  longint residual_re [ARMS][BINS];
  longint residual_im [ARMS][BINS];

  // Change of the squared distance when lane l turns blocks first and second (-1 for none) around
  function automatic longint linear_change(input int l, input int first, input int second, input bit apply);
    longint change;
    int first_sign;
    int second_sign;
    first_sign = trial_kept[l][first] == kept[l][first] ? 1 : -1;
    second_sign = second < 0 ? 0 : (trial_kept[l][second] == kept[l][second] ? 1 : -1);
    change = 0;
    for (int a = 0; a < ARMS; a++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < BINS; k++) begin
        longint d_re;
        longint d_im;
        /*verilator unroll_disable*/
        d_re = first_sign * lane_step[l][first].re[a][k];
        d_im = first_sign * lane_step[l][first].im[a][k];
        if (second >= 0) begin
          d_re += second_sign * lane_step[l][second].re[a][k];
          d_im += second_sign * lane_step[l][second].im[a][k];
        end
        change += d_re * d_re - 2 * residual_re[a][k] * d_re + d_im * d_im - 2 * residual_im[a][k] * d_im;
        if (apply) begin
          residual_re[a][k] -= d_re;
          residual_im[a][k] -= d_im;
        end
      end
    end
    if (apply) begin
      trial_kept[l][first] = !trial_kept[l][first];
      if (second >= 0) trial_kept[l][second] = !trial_kept[l][second];
    end
    return change;
  endfunction

  function automatic longint find_lane_sets(input arm_bins_t observed);
    arm_bins_t start;
    arm_bins_t taps;
    longint best;
    bit improved;
    taps_kept(start);
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < risk_count; b++) begin
        /*verilator unroll_disable*/
        kept[l][b] = !kept[l][b];
        taps_kept(lane_step[l][b]);
        kept[l][b] = !kept[l][b];
        for (int a = 0; a < ARMS; a++) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < BINS; k++) begin
            /*verilator unroll_disable*/
            lane_step[l][b].re[a][k] -= start.re[a][k];
            lane_step[l][b].im[a][k] -= start.im[a][k];
          end
        end
      end
    end
    for (int a = 0; a < ARMS; a++) begin
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        residual_re[a][k] = observed.re[a][k] - start.re[a][k];
        residual_im[a][k] = observed.im[a][k] - start.im[a][k];
      end
    end
    trial_kept = kept;

    for (int round = 0; round < 8; round++) begin
      /*verilator unroll_disable*/
      improved = 1;
      for (int pass = 0; pass < 10 && improved; pass++) begin
        /*verilator unroll_disable*/
        improved = 0;
        for (int l = 0; l < 8; l++) begin
          /*verilator unroll_disable*/
          for (int b = 0; b < risk_count; b++) begin
            /*verilator unroll_disable*/
            if (linear_change(l, b, -1, 0) < 0) begin
              void'(linear_change(l, b, -1, 1));
              improved = 1;
            end
          end
        end
      end
      improved = 0;
      for (int l = 0; l < 8; l++) begin
        /*verilator unroll_disable*/
        for (int first = 0; first < risk_count; first++) begin
          /*verilator unroll_disable*/
          for (int second = first + 1; second < risk_count; second++) begin
            /*verilator unroll_disable*/
            if (trial_kept[l][first] == trial_kept[l][second]) continue;
            if (linear_change(l, first, second, 0) < 0) begin
              void'(linear_change(l, first, second, 1));
              improved = 1;
            end
          end
        end
      end
      if (!improved) break;
    end
    kept = trial_kept;
    taps_kept(taps);
    best = taps_distance(taps, observed);

    // Exact passes for what the linear choice leaves
    improved = 1;
    for (int pass = 0; pass < 4 && best != 0 && improved; pass++) begin
      /*verilator unroll_disable*/
      improved = 0;
      for (int l = 0; l < 8 && best != 0; l++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < risk_count && best != 0; b++) begin
          longint distance;
          /*verilator unroll_disable*/
          kept[l][b] = !kept[l][b];
          taps_kept(taps);
          distance = taps_distance(taps, observed);
          if (distance < best) begin
            best = distance;
            improved = 1;
          end else begin
            kept[l][b] = !kept[l][b];
          end
        end
      end
    end
    return best;
  endfunction

  function automatic string lane_list(input int b, input bit keeps);
    string text;
    text = "";
    for (int l = 0; l < 8; l++) if (kept[l][b] == keeps) text = $sformatf("%s %0d", text, l);
    return text == "" ? " none" : text;
  endfunction

  function automatic string block_name(input int b);
    int id;
    id = risk_id[b];
    return $sformatf("tag %0d (sent %0d cycles after its input)", block_tag[id % BLOCK_RING],
                     risk_sent[b] - block_start[id % BLOCK_RING]);
  endfunction

  // The update of the window at risk has been taken at the ports with its value unknown. With the
  // input stopped, the snapshot gives the taps, which must be the update of one set of blocks kept
  // by every lane. The blocks equalized since the update are then checked against them.
  task automatic settle_later_update(input string what);
    arm_bins_t observed;
    logic [31:0] value;
    longint distance;
    string dropped;
    int start;
    int mismatches;
    wait_window_ended(risk_window, 4000);
    if (risk_count == 0) begin
      wait_updates(update_switches + 1, 2000, what);
      $display("%s: no block of window %0d came while the lanes could drop it", what, risk_window);
      risk_window = -1;
      return;
    end
    start = cycle;
    while (!taps_unknown && cycle - start < 3000) wait_dsp(1);
    if (!taps_unknown) begin
      fail($sformatf("%s: the update of window %0d is not seen", what, risk_window));
      return;
    end
    source_on = 0;
    read_register(REG_UPDATE_CYCLES, value);
    report_update_cycles(value, what);
    wait_dsp(40);
    command(SNAPSHOT, 0, what);
    read_snapshot_set(observed);

    trials_run++;
    distance = find_common_set(observed);
    if (distance != 0) trials_apart++;
    if (distance == 0) begin
      dropped = "";
      for (int b = 0; b < risk_count; b++) begin
        /*verilator unroll_disable*/
        if (!kept[0][b]) dropped = {dropped, "\n    ", block_name(b)};
        for (int i = risk_log[b]; i < risk_log[b] + 2; i++) begin
          if (kept[0][b]) log_counter[i] = -1;
          else log_sure[i] = 1;
        end
      end
      $display("%s: the update of window %0d is that of one set of blocks in every lane; of %0d blocks at risk %s",
               what, risk_window, risk_count, dropped == "" ? "none was dropped" : {"the lanes dropped:", dropped});
    end else begin
      distance = find_lane_sets(observed);
      if (distance == 0) begin
        fail($sformatf("%s: the update of window %0d is the gradient of no single set of blocks; the lanes kept different blocks",
                       what, risk_window));
        dropped = "";
        for (int b = 0; b < risk_count; b++) begin
          int keeps;
          /*verilator unroll_disable*/
          keeps = 0;
          for (int l = 0; l < 8; l++) keeps += kept[l][b];
          if (keeps == 0) dropped = {dropped, "\n    ", block_name(b)};
          if (keeps == 0 || keeps == 8) continue;
          $display("    %s: kept by lanes%s, dropped by lanes%s", block_name(b), lane_list(b, 1), lane_list(b, 0));
        end
        if (dropped != "") $display("  dropped by every lane:%s", dropped);
      end else begin
        fail($sformatf("%s: the update of window %0d fits no choice of the %0d blocks at risk, by lane or in common (distance %0d)",
                       what, risk_window, risk_count, distance));
      end
    end

    // The blocks since the update against the snapshot
    taps_now = observed;
    mismatches = 0;
    for (int id = later_switch_id; id <= last_start_id; id++) begin
      logic [39:0] expected [BINS];
      int slot;
      /*verilator unroll_disable*/
      slot = id % BLOCK_RING;
      if (block_epoch[slot] != epoch || block_output[slot] != 1) continue;
      equalize_block(taps_now, block_x[slot], expected);
      for (int k = 0; k < BINS; k++) begin
        /*verilator unroll_disable*/
        if (lane_check[(k % 16) / 2] && expected[k] != block_y[slot][k]) begin
          if (mismatches < 3) fail($sformatf("%s: equalized block tag %0d after the update does not use the snapshot taps (bin %0d)",
                                             what, block_tag[slot], k));
          mismatches++;
          break;
        end
      end
    end
    taps_unknown = 0;
    risk_window = -1;
    risk_count = 0;

    // Input again, from a new block so that plans see its timing
    start = last_start_id;
    source_on = 1;
    while (last_start_id == start) wait_dsp(1);
  endtask

  // Each trial takes a window A that ends with a first block waiting and the next window B, whose
  // blocks meet the read-out of A. The window after B stays silent, so the next trial's A meets no
  // read-out.
  int trial_window = -1;
  int trials_run = 0;
  int trials_apart = 0;
  int trial_loop_worst = -1;

  task automatic start_trials();
    trial_window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * (trial_window - 1);
  endtask

  // The next trial window, after any window that has begun meanwhile
  function automatic int next_trial_window();
    if (trial_window <= block_sequence(last_start_id) / 256) trial_window = block_sequence(last_start_id) / 256 + 1;
    return trial_window;
  endfunction

  // A's update opens the blocks of B up to 128 cycles after it to the lanes' choice, and B's update is
  // then found from the snapshot
  task automatic run_trial(input int window, input string what);
    logic [31:0] value;
    logic [31:0] full_before;
    logic [31:0] full_after;
    int count;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);
    risk_window = window + 1;
    wait_window_ended(window, 4000);
    count = update_switches;
    wait_updates(count + 1, 2000, {what, ": update of the window with a first block waiting"});
    risk_until = cycle + 128;
    read_register(REG_UPDATE_CYCLES, value);
    report_update_cycles(value, {what, ": window with a first block waiting"});
    settle_later_update(what);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_after);
    $display("%s: ERR_FULL from %0d to %0d", what, full_before, full_after);
    trial_window = window + 3;
  endtask

  // UPDATE_CYCLES, checked against the ports where the window end was seen there
  task automatic report_update_cycles(input logic [31:0] value, input string what);
    if (update_end_last >= 0) check_update_cycles(value, what);
    else $display("%s: UPDATE_CYCLES = %0d", what, value);
    if (int'(value) > trial_loop_worst) trial_loop_worst = int'(value);
  endtask

  task automatic report_trials(input string name);
    $display("lanes kept different blocks in %0d of %0d trials; longest update loop %0d cycles (UPDATE_CYCLES)",
             trials_apart, trials_run, trial_loop_worst);
    $display("FIGURE %s_trials_apart %0d", name, trials_apart);
    $display("FIGURE %s_update_cycles_max %0d", name, trial_loop_worst);
  endtask

  // A answered only at tags 224, 232, 240 and 248, on four blocks in a row, so 248 finds the X/E
  // buffers taken and 240 waits for its second; B answered from a tag on with one latency
  task automatic pending_trial(input int first_tag, input int latency);
    int window;
    string what;
    window = next_trial_window();
    what = $sformatf("window %0d ends with tag 240 waiting; window %0d answered from tag %0d, %0d cycles late", window,
                     window + 1, first_tag, latency);
    risk_until = NEVER;
    risk_count = 0;
    u_neighbor.plan_send(256 * window + 224, 116, 4, 0, 0);
    u_neighbor.plan_send(256 * window + 232, 88, 4, 0, 0);
    u_neighbor.plan_send(256 * window + 240, 60, 4, 0, 0);
    u_neighbor.plan_send(256 * window + 248, 32, 4, 1, 0);
    for (int tag = first_tag; tag <= 248; tag += 8) u_neighbor.plan_send(256 * (window + 1) + tag, latency, 4, 0, 0);
    run_trial(window, what);
  endtask

  // A random trial. A's blocks come at least 32 cycles apart, end on a second block, and after 200
  // quiet cycles the window ends with a first block F waiting: its second is skipped, cut short by
  // B's first block, or meets full X/E buffers behind a pair. B's blocks come in bursts while A is
  // read out, then at least 32 cycles apart.
  task automatic random_pending_trial();
    int window;
    int kind;
    int first;
    int late;
    int low;
    int tail_at;
    int head_at;
    int head_end;
    int risk_end;
    int at;
    int cursor;
    int number;
    int body_number [$];
    int body_at [$];
    string what;
    string ending;
    window = next_trial_window();
    start_plan_timeline();
    risk_until = NEVER;
    risk_count = 0;
    kind = random_below(3);
    first = 208 + 16 * random_below(3);
    case (kind)
      0: late = 40 + random_below(361);
      1: begin
        low = 1028 - 4 * first;
        late = low + random_below(AGE_HIGH - 10 - low + 1);
      end
      default: late = 40 + random_below(385);
    endcase
    tail_at = input_cycle(256 * window + first) + late;

    // A's body
    at = input_cycle(256 * window) + AGE_LOW + random_below(200);
    cursor = 0;
    while (at <= tail_at - 8 - 204) begin
      /*verilator unroll_disable*/
      number = pick_block(window, at, cursor);
      if (number >= 0 && number < 256 * window + first - 16) begin
        body_number.push_back(number);
        body_at.push_back(at);
        cursor = number - 256 * window + 8;
      end
      at += 32 + random_below(64);
    end
    while (body_number.size() > 0 && body_number[body_number.size() - 1] % 16 == 0) begin
      void'(body_number.pop_back());
      void'(body_at.pop_back());
    end
    foreach (body_number[i]) void'(plan_at(body_number[i], body_at[i], 4, 0, 0));

    // A's end
    case (kind)
      0: begin
        void'(plan_at(256 * window + first, tail_at, 4, 0, 0));
        head_at = tail_at + 4 + random_below(100);
        ending = "second skipped";
      end
      1: begin
        void'(plan_at(256 * window + first, tail_at, 4, 0, 0));
        void'(plan_at(256 * window + first + 8, tail_at + 4, 2, 1, 0));
        head_at = tail_at + 6;
        ending = "second cut short by the next window";
      end
      default: begin
        void'(plan_at(256 * window + first - 16, tail_at - 8, 4, 0, 0));
        void'(plan_at(256 * window + first - 8, tail_at - 4, 4, 0, 0));
        void'(plan_at(256 * window + first, tail_at, 4, 0, 0));
        void'(plan_at(256 * window + first + 8, tail_at + 4, 4, 1, 0));
        head_at = tail_at + 8 + random_below(60);
        ending = "second behind a pair with the X/E buffers full";
      end
    endcase

    // B in bursts; in a cut-short ending its first block must come straight after the short one
    head_end = head_at + 200 + random_below(200);
    at = head_at;
    cursor = 0;
    while (at < head_end) begin
      int burst;
      /*verilator unroll_disable*/
      burst = 1 + random_below(4);
      for (int i = 0; i < burst && at < head_end; i++) begin
        /*verilator unroll_disable*/
        number = pick_block(window + 1, at, cursor);
        if (number >= 0 && plan_at(number, at, 4, 0, 1)) cursor = number - 256 * (window + 1) + 8;
        else if (kind == 1 && at == head_at) fail("bench: no block of the next window to cut the short block");
        at += 4;
      end
      at += random_below(81);
    end

    // B's body; the first blocks after the bursts may still meet full buffers
    risk_end = plan_free + 200;
    at = plan_free + 32 + random_below(32);
    number = -1;
    while (at < input_cycle(256 * (window + 1) + 248) + 400 && number != 256 * (window + 1) + 248) begin
      /*verilator unroll_disable*/
      number = pick_block(window + 1, at, cursor);
      if (number >= 0 && plan_at(number, at, 4, 0, at < risk_end)) cursor = number - 256 * (window + 1) + 8;
      at += 32 + random_below(64);
    end

    what = $sformatf("window %0d ends with tag %0d waiting, %s, %0d cycles late; window %0d in bursts", window, first,
                     ending, late, window + 1);
    $display("%s", what);
    run_trial(window, what);
  endtask

  // Lanes must keep or drop the same blocks of the window after one that ends with a first block
  // waiting: the case of tags 224 to 248, then the next window from tag 8, 16, 24 or 32 at latencies
  // of 10 to 30 cycles
  task automatic test_pending_first();
    arm_bins_t taps;
    int first_tags [13] = '{16, 8, 8, 8, 16, 16, 16, 24, 24, 24, 32, 32, 32};
    int latencies [13] = '{29, 10, 20, 30, 10, 20, 30, 10, 20, 30, 10, 20, 30};
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(12, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");
    start_trials();
    foreach (first_tags[i]) pending_trial(first_tags[i], latencies[i]);
    report_trials("pending_first");

    mute_from = cycle;
    mute_to = NEVER;
    end_plan();
    wait_quiet(6000);
    check_counters("end of the pending first test");
  endtask

  // Seeded random trials of windows that end with a first block waiting
  task automatic test_pending_first_random();
    arm_bins_t taps;
    int trials;
    int seed;
    trials = 10;
    seed = 1;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h85EB_CA6B ^ 32'(seed);
    $display("pending first trials: seed %0d, %0d trials", seed, trials);
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(13, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");
    start_trials();
    for (int i = 0; i < trials; i++) random_pending_trial();
    report_trials("pending_first_random");

    mute_from = cycle;
    mute_to = NEVER;
    end_plan();
    wait_quiet(6000);
    check_counters("end of the random pending first test");
  endtask

  // Reset, a start set loaded and adaptation on up to the first update
  task automatic start_adaptation(input int variant);
    arm_bins_t taps;
    start_run();
    error_delay = 64;
    source_on = 1;
    write_control(0, 1, 3);
    start_taps(variant, taps);
    load_start_set(taps);
    command(LOAD_START, 0, "load");
    wait_switches(command_switches + 1, 3000, "load");
    write_control(1, 1, 3);
    wait_updates(1, 5000, "first update");
  endtask

  // Window W answered at tags 0 to 240, 100 cycles late, and its tag 248 sends beats 0 and 1 only.
  // W + 1 gets no error block and W + 2 is answered from tag 112 on. W must end once beat 3 of tag
  // 248 can no longer arrive and update with tags 0 to 240 alone, and the short block is counted
  // when the next err_first comes.
  task automatic test_stopped_error_block();
    logic [31:0] short_before;
    logic [31:0] short_held;
    logic [31:0] short_after;
    logic [31:0] stopped_register;
    logic [31:0] value;
    int window;
    int base;
    int latest_end;
    int count;
    int stopped_loop;
    start_adaptation(14);
    window = block_sequence(last_start_id) / 256 + 2;
    base = 256 * window;
    answer_from = base - 256;
    start_plan_timeline();
    for (int tag = 0; tag <= 240; tag += 8) void'(plan_at(base + tag, input_cycle(base + tag) + 100, 4, 0, 0));
    void'(plan_at(base + 248, input_cycle(base + 248) + 100, 2, 0, 0));
    for (int tag = 112; tag <= 248; tag += 8) void'(plan_at(base + 512 + tag, input_cycle(base + 512 + tag) + 100, 4, 0, 0));

    // Beat 3 of an error block comes at most 480 cycles after beat 3 of its input block
    latest_end = input_cycle(base + 248) + 3 + AGE_HIGH + 1;
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), short_before);
    wait_window_ended(window, 4000);
    count = update_switches;
    if (last_window_end != latest_end) fail($sformatf("bench: window %0d ends at cycle %0d, not at %0d", window, last_window_end, latest_end));

    // The update of W is held to the bound from that end
    if (change_count != 1 || change_kind[0] != CHANGE_UPDATE || change_mode[0] != MODE_MUST) begin
      fail($sformatf("bench: no update of window %0d is due", window));
    end
    for (int i = 0; i < change_count; i++) begin
      if (change_kind[i] == CHANGE_UPDATE && change_window_end[i] < 0) begin
        change_window_end[i] = latest_end;
        change_deadline[i] = latest_end + UPDATE_BOUND + 40;
      end
    end
    while (update_switches == count && cycle <= latest_end + UPDATE_BOUND + 40) wait_dsp(4);
    stopped_loop = -1;
    stopped_register = '1;
    if (update_switches == count) begin
      fail($sformatf("window %0d: no update within %0d cycles of cycle %0d, after which its short tag 248 can no longer complete",
                     window, UPDATE_BOUND, latest_end));
    end else begin
      stopped_loop = loop_cycles_last;
      read_register(REG_UPDATE_CYCLES, stopped_register);
      $display("window %0d: update applied %0d cycles after cycle %0d, UPDATE_CYCLES = %0d", window, stopped_loop,
               latest_end, stopped_register);
      if (int'(stopped_register) > UPDATE_BOUND) fail($sformatf("window %0d: UPDATE_CYCLES is %0d", window, stopped_register));

      // The close may come before that cycle, never much after it
      if (int'(stopped_register) < stopped_loop - 32) begin
        fail($sformatf("window %0d: UPDATE_CYCLES is %0d, so the window closed %0d cycles after its tag 248 could no longer complete",
                       window, stopped_register, stopped_loop - int'(stopped_register)));
      end
    end

    // ERR_SHORT counts the block at the next err_first, tag 112 of W + 2
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), short_held);
    if (cycle >= input_cycle(base + 512 + 112) + 100) fail("bench: ERR_SHORT read after the next err_first");
    if (short_held != short_before) fail($sformatf("ERR_SHORT went from %0d to %0d before the next err_first", short_before, short_held));
    while (cycle < input_cycle(base + 512 + 112) + 160) wait_dsp(4);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), short_after);
    if (short_after != short_before + 1) begin
      fail($sformatf("ERR_SHORT went from %0d to %0d with one short block and the next err_first in", short_before, short_after));
    end

    // W + 2 updates with its own blocks
    wait_window_ended(window + 2, 4000);
    wait_updates(count + 2, 2000, $sformatf("update of window %0d", window + 2));
    read_register(REG_UPDATE_CYCLES, value);
    check_update_cycles(value, $sformatf("update of window %0d", window + 2));
    $display("stopped error block: window %0d ends by cycle %0d, update %0d cycles later (UPDATE_CYCLES %0d); ERR_SHORT %0d, %0d, %0d",
             window, latest_end, stopped_loop, stopped_register, short_before, short_held, short_after);
    $display("FIGURE stopped_block_update_cycles %0d", int'(stopped_register));

    end_plan();
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of the stopped error block test");
  endtask

  // Sampled blocks of a window from a tag on, each late cycles after its input. With burst, a block
  // whose time has passed goes as soon as the port is free. Blocks sent before blank_before carry
  // zero bins.
  function automatic void plan_stream(int window, int first_tag, int late, bit burst, int blank_before);
    for (int tag = first_tag; tag <= 248; tag += 8) begin
      int number;
      int at;
      /*verilator unroll_disable*/
      number = 256 * window + tag;
      at = input_cycle(number) + late;
      if (burst && at < plan_free) at = plan_free;
      void'(plan_at(number, at, 4, at < blank_before, 0));
    end
  endfunction

  // Whether the first send that plan_stream would place is surely young enough to give the read-out
  // of the window before priority from its start. Planned streams send sampled tags alone, so that
  // send skips tags.
  function automatic bit stream_starts_young(int window, int first_tag, int late, bit burst);
    for (int tag = first_tag; tag <= 248; tag += 8) begin
      int number;
      int at;
      int age;
      /*verilator unroll_disable*/
      number = 256 * window + tag;
      at = input_cycle(number) + late;
      if (burst && at < plan_free) at = plan_free;
      age = at - input_cycle(number);
      if (at >= plan_free && age >= AGE_LOW && age <= AGE_HIGH) return (age - 1) / 4 < YOUNG_AGE;
    end
    return 0;
  endfunction

  // Window W answered in full at its latest, then W + 1 from a tag on and W + 2 at the earliest, so
  // that W + 1 closes about 560 cycles after W and its read-out waits for the engine. Each of the
  // three updates must be applied within the bound. W is read out with priority because its tag 248
  // is more than 100 blocks old and W + 1 starts young, from its first block or, in a burst, a few
  // blocks later. W + 1 is read out with priority because it waits for the engine. The blocks of
  // W + 1 and W + 2 that can meet the read-out of the window before carry zero bins; every other
  // block must be used in every lane, which the equalized bins show.
  task automatic test_close_windows();
    int lates [8] = '{470, 440, 480, 470, 470, 460, 480, 450};
    int next_lates [8] = '{10, 10, 10, 25, 10, 20, 40, 10};
    int next_firsts [8] = '{120, 120, 120, 120, 64, 0, 200, 160};
    bit bursts [8] = '{0, 0, 0, 0, 1, 1, 0, 0};
    int window_ends [8];
    int next_ends [8];
    logic [31:0] value;
    int first_window;
    int window;
    int count;
    int worst;
    int worst_trial;
    int cycles [3];
    int take;
    int free;
    bit young;
    start_adaptation(15);
    first_window = block_sequence(last_start_id) / 256 + 2;
    answer_from = 256 * (first_window - 1);
    start_plan_timeline();

    // Four windows a trial, the last one silent
    for (int i = 0; i < 8; i++) begin
      int base;
      /*verilator unroll_disable*/
      base = 256 * (first_window + 4 * i);
      for (int tag = 0; tag <= 248; tag += 8) void'(plan_at(base + tag, input_cycle(base + tag) + lates[i], 4, 0, 0));
      window_ends[i] = input_cycle(base + 248) + lates[i] + 3;
      next_ends[i] = input_cycle(base + 504) + next_lates[i] + 3;
      young = stream_starts_young(first_window + 4 * i + 1, next_firsts[i], next_lates[i], bursts[i]);
      engine_run(window_ends[i], -1, young, 1, take, free);
      plan_stream(first_window + 4 * i + 1, next_firsts[i], next_lates[i], bursts[i],
                  take + (young ? PRIORITY_READOUT_CYCLES : READOUT_CYCLES) + BACKLOG_CYCLES + 1);
      if (next_ends[i] >= free) fail($sformatf("bench: window %0d ends after the engine is done with the window before", base / 256 + 1));
      engine_run(next_ends[i], free, 0, 1, take, free);
      plan_stream(first_window + 4 * i + 2, 0, next_lates[i], 0, take + PRIORITY_READOUT_CYCLES + BACKLOG_CYCLES + 1);
    end

    worst = -1;
    worst_trial = -1;
    for (int i = 0; i < 8; i++) begin
      string what;
      /*verilator unroll_disable*/
      window = first_window + 4 * i;
      what = $sformatf("window %0d %0d cycles late, window %0d from tag %0d %0d cycles late", window, lates[i], window + 1,
                       next_firsts[i], next_lates[i]);
      if (bursts[i]) what = {what, " in a burst"};
      wait_window_ended(window, 6000);
      count = update_switches;
      if (last_window_end != window_ends[i]) fail($sformatf("bench: window %0d ends at cycle %0d, not at %0d", window, last_window_end, window_ends[i]));
      for (int k = 0; k < 3; k++) begin
        /*verilator unroll_disable*/
        wait_window_ended(window + k, 3000);
        wait_updates(count + k + 1, 2000, $sformatf("%s: update of window %0d", what, window + k));
        read_register(REG_UPDATE_CYCLES, value);
        cycles[k] = int'(value);
        check_update_cycles(value, $sformatf("%s: update of window %0d", what, window + k));
        if (int'(value) > UPDATE_BOUND) fail($sformatf("%s: UPDATE_CYCLES is %0d for window %0d", what, value, window + k));
        if (int'(value) > worst) begin
          worst = int'(value);
          worst_trial = i;
        end
      end
      $display("%s: closes %0d cycles apart, UPDATE_CYCLES %0d, %0d and %0d", what, next_ends[i] - window_ends[i], cycles[0],
               cycles[1], cycles[2]);
    end
    $display("windows closing close together: longest UPDATE_CYCLES %0d in trial %0d, bound %0d", worst, worst_trial, UPDATE_BOUND);
    $display("FIGURE close_windows_update_cycles_max %0d", worst);

    end_plan();
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of the close windows test");
  endtask

  // Lanes 4 to 7 are off from window W - 1 on, and W is answered up to tag 208, so tag 208 waits for
  // a second that never comes. Every lane is turned on again once tag 208's error block is in, and
  // the value is applied before W + 1 begins. Tags 0, 8 and 16 of W + 1 come on three blocks in a
  // row, then every tag from 104 on. W is skipped, and the update of W + 1 must be that of one set of
  // blocks in every lane.
  task automatic test_lanes_on_after_pending_first();
    int window;
    int base;
    int next_start;
    int apart_before;
    string what;
    start_adaptation(16);
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    window = block_sequence(last_start_id) / 256 + 3;
    base = 256 * window;
    what = $sformatf("lanes on after a pending first of window %0d", window);

    lane_check = 8'h0F;
    write_lane_enable(8'h0F);
    wait_lanes_gated(1, "lanes 4 to 7 off");
    if (block_sequence(last_start_id) >= base - 256) fail($sformatf("bench: lanes 4 to 7 went off after window %0d began", window - 1));

    answer_from = base - 256;
    start_plan_timeline();
    risk_window = window + 1;
    risk_until = -1;
    risk_count = 0;
    for (int tag = 0; tag <= 208; tag += 8) void'(plan_at(base + tag, input_cycle(base + tag) + 40, 4, 0, 0));
    void'(plan_at(base + 256, input_cycle(base + 256) + 84, 4, 0, 1));
    void'(plan_at(base + 264, input_cycle(base + 264) + 56, 4, 0, 1));
    void'(plan_at(base + 272, input_cycle(base + 272) + 28, 4, 0, 1));
    for (int tag = 104; tag <= 248; tag += 8) void'(plan_at(base + 256 + tag, input_cycle(base + 256 + tag) + 40, 4, 0, 0));

    // Every lane on once tag 208's error block is in
    wait_block(base + 222);
    write_lane_enable(8'hFF);
    next_start = input_cycle(base + 256);
    $display("%s: LANE_CLOCK_ENABLE = 0xFF acknowledged at cycle %0d, window %0d begins at cycle %0d", what, u_host.ack_cycle,
             window + 1, next_start);
    if (u_host.ack_cycle >= next_start) begin
      fail($sformatf("bench: LANE_CLOCK_ENABLE acknowledged at cycle %0d, after window %0d began", u_host.ack_cycle, window + 1));
    end else begin
      lane_state = LANES_ON;
      window_maybe_gated[window_slot(window + 1)] = 0;
    end
    wait_lanes_gated(0, "every lane on again");
    wait_block(base + 264);
    lane_check = 8'hFF;

    apart_before = trials_apart;
    settle_later_update(what);
    $display("FIGURE lanes_on_lanes_apart %0d", trials_apart - apart_before);

    end_plan();
    wait_quiet(6000);
    check_counters("end of the lanes on after a pending first test");
  endtask

  // Tags 224, 232 and 240 of window W on three blocks in a row hold the X/E buffers when tag 248
  // comes on the next block with beats 0 and 1 only. Tag 0 of W + 1 follows 10 cycles after its
  // input and finds the buffers full. Tag 248 is counted as ERR_SHORT alone, and tag 0 as ERR_FULL.
  task automatic test_short_after_full();
    logic [31:0] full_before;
    logic [31:0] full_after;
    logic [31:0] short_before;
    logic [31:0] short_after;
    int window;
    int base;
    int count;
    start_adaptation(17);
    window = block_sequence(last_start_id) / 256 + 2;
    base = 256 * window;
    answer_from = base - 256;
    start_plan_timeline();
    void'(plan_at(base + 224, input_cycle(base + 224) + 116, 4, 0, 0));
    void'(plan_at(base + 232, input_cycle(base + 232) + 88, 4, 0, 0));
    void'(plan_at(base + 240, input_cycle(base + 240) + 60, 4, 0, 0));
    void'(plan_at(base + 248, input_cycle(base + 248) + 32, 2, 0, 0));
    void'(plan_at(base + 256, input_cycle(base + 256) + 10, 4, 0, 0, 1));
    for (int tag = 128; tag <= 248; tag += 8) void'(plan_at(base + 256 + tag, input_cycle(base + 256 + tag) + 40, 4, 0, 0));
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_before);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), short_before);
    count = update_switches;

    while (cycle < input_cycle(base + 256) + 80) wait_dsp(4);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_FULL), full_after);
    read_register(REG_ERR_UNSAMPLED + 16'(COUNT_SHORT), short_after);
    $display("short block after full buffers: ERR_FULL from %0d to %0d, ERR_SHORT from %0d to %0d", full_before, full_after,
             short_before, short_after);
    if (full_after - full_before != 1) begin
      fail($sformatf("ERR_FULL rose by %0d, expected 1 for tag 0 of window %0d alone (tag 248 of window %0d is short)",
                     full_after - full_before, window + 1, window));
    end
    if (short_after - short_before != 1) fail($sformatf("ERR_SHORT rose by %0d, expected 1 for tag 248", short_after - short_before));
    settle_full_block(window + 1, full_after == full_before);
    $display("FIGURE short_after_full_err_full_rise %0d", full_after - full_before);

    wait_window_ended(window + 1, 4000);
    wait_updates(count + 2, 2000, $sformatf("updates of windows %0d and %0d", window, window + 1));
    end_plan();
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    check_counters("end of the short block after full buffers test");
  endtask

  // A LANE_CLOCK_ENABLE write that the dsp side applies around the end of a window. Window W of each
  // trial is answered at every sampled tag with one latency, after the update of W - 1, with no
  // command running. The write of 0x40 is taken at a cfg edge a chosen number of dsp cycles before
  // W closes, one cycle further each trial, and every lane is turned on again about 800 cycles after
  // the close. W must be skipped with its taps kept, or updated from all eight lanes. W + 1 took
  // input with lanes off and is skipped, and W + 2 updates again before the next trial.
  localparam int WRITE_LATE_LOW = 48;
  localparam int WRITE_LATE_HIGH = 100;
  localparam int TURN_ON_AFTER = 800;
  localparam int SIGNATURE_EDGES = 4;

  longint dsp_period_ps = 0;
  longint cfg_period_ps = 0;
  longint dsp_reference_ps = 0;
  int dsp_reference_cycle = 0;
  longint cfg_reference_ps = 0;

  // dsp rising edges up to a time, and the distance from it to the nearest one
  function automatic int dsp_cycle_at(longint time_ps);
    return dsp_reference_cycle + int'((time_ps - dsp_reference_ps) / dsp_period_ps);
  endfunction

  function automatic longint dsp_edge_distance(longint time_ps);
    longint phase;
    phase = (time_ps - dsp_reference_ps) % dsp_period_ps;
    return phase < dsp_period_ps - phase ? phase : dsp_period_ps - phase;
  endfunction

  // dsp edges counted from a cfg edge to each of the next few, and how close any of them comes to a
  // dsp edge. Requests taken at cfg edges with the same counts reach the dsp side the same number of
  // cycles later, whatever the handover's depth within those edges.
  function automatic longint edge_signature(longint edge_ps, output int counts [SIGNATURE_EDGES]);
    longint nearest;
    nearest = dsp_period_ps;
    for (int m = 0; m < SIGNATURE_EDGES; m++) begin
      /*verilator unroll_disable*/
      counts[m] = dsp_cycle_at(edge_ps + m * cfg_period_ps) - dsp_cycle_at(edge_ps);
      if (dsp_edge_distance(edge_ps + m * cfg_period_ps) < nearest) nearest = dsp_edge_distance(edge_ps + m * cfg_period_ps);
    end
    return nearest;
  endfunction

  task automatic measure_clocks();
    longint first_ps;
    int first_cycle;
    longint first_cfg_ps;
    int first_cfg;
    @(negedge dsp_clk);
    first_ps = dsp_edge_ps;
    first_cycle = dsp_edge_cycle;
    first_cfg_ps = cfg_edge_ps;
    first_cfg = cfg_edges;
    wait_dsp(1000);
    dsp_period_ps = (dsp_edge_ps - first_ps) / (dsp_edge_cycle - first_cycle);
    cfg_period_ps = (cfg_edge_ps - first_cfg_ps) / (cfg_edges - first_cfg);
    if (dsp_period_ps * (dsp_edge_cycle - first_cycle) != dsp_edge_ps - first_ps
        || cfg_period_ps * (cfg_edges - first_cfg) != cfg_edge_ps - first_cfg_ps) begin
      fail("bench: a clock period is not a whole number of ps, so requests cannot be placed against dsp cycles");
    end
    dsp_reference_ps = dsp_edge_ps;
    dsp_reference_cycle = dsp_edge_cycle;
    cfg_reference_ps = cfg_edge_ps;
    $display("dsp_clk %0d ps, cfg_clk %0d ps", dsp_period_ps, cfg_period_ps);
  endtask

  // Gradient of a window from all of its sampled blocks in every lane
  function automatic void whole_window_gradient(input int window, output arm_bins_t gradient);
    clear_arm_bins(gradient);
    for (int tag = 0; tag <= 248; tag += 8) begin
      int slot;
      /*verilator unroll_disable*/
      slot = (epoch_base_id + 256 * window + tag) % BLOCK_RING;
      for (int k = 0; k < BINS; k++) correlate_bin(gradient, k, block_x[slot][k], block_e[slot][k]);
    end
  endfunction

  // The open decision of the window that ended at the given cycle may go either way, with the given update
  function automatic bit allow_update(input int window_end, input arm_bins_t constrained);
    for (int i = 0; i < change_count; i++) begin
      /*verilator unroll_disable*/
      if (change_kind[i] != CHANGE_UPDATE || change_window_end[i] != window_end) continue;
      change_value[i] = constrained;
      change_mode[i] = MODE_MAY;
      if (change_log[i] >= 0) log_sure[change_log[i]] = 0;
      return 1;
    end
    return 0;
  endfunction

  task automatic test_lane_write_at_close();
    int trials;
    int first_offset;
    int first_window;
    int windows [$];
    int lates [$];
    int closes [$];
    longint edges [$];
    int reference [SIGNATURE_EDGES];
    int counts [SIGNATURE_EDGES];
    int updated;
    int skipped;
    int skip_from;
    int blank_before;
    logic [31:0] updates_before;
    logic [31:0] skipped_before;
    logic [31:0] updates_now;
    logic [31:0] skipped_now;
    trials = 20;
    first_offset = -8;
    void'($value$plusargs("lane_write_trials=%d", trials));
    void'($value$plusargs("lane_write_first=%d", first_offset));
    start_adaptation(18);
    measure_clocks();
    start_plan_timeline();
    first_window = block_sequence(last_start_id) / 256 + 3;

    // Trial windows, their latencies and the cfg edges that take the writes
    for (int i = 0; i < trials; i++) begin
      int window;
      int tag_248;
      int late;
      longint edge_ps;
      longint nearest;
      /*verilator unroll_disable*/
      window = first_window + 3 * i;
      tag_248 = input_cycle(256 * window + 248);
      edge_ps = cfg_reference_ps
                + ((dsp_reference_ps + longint'(tag_248 + WRITE_LATE_LOW + 3 - first_offset - i - dsp_reference_cycle) * dsp_period_ps
                   - cfg_reference_ps) / cfg_period_ps) * cfg_period_ps;
      late = -1;
      while (late < 0) begin
        int offered;
        bit same;
        /*verilator unroll_disable*/
        offered = dsp_cycle_at(edge_ps) + first_offset + i - tag_248 - 3;
        if (offered > WRITE_LATE_HIGH) break;
        nearest = edge_signature(edge_ps, counts);
        same = 1;
        for (int m = 0; m < SIGNATURE_EDGES; m++) if (counts[m] != reference[m]) same = 0;
        if (offered >= WRITE_LATE_LOW && (i == 0 ? nearest >= 100 : nearest >= 20 && same)) late = offered;
        else edge_ps += cfg_period_ps;
      end
      if (late < 0) begin
        fail($sformatf("bench: no cfg edge for lane write trial %0d within latencies %0d to %0d", i, WRITE_LATE_LOW, WRITE_LATE_HIGH));
        return;
      end
      if (i == 0) reference = counts;
      windows.push_back(window);
      lates.push_back(late);
      closes.push_back(tag_248 + late + 3);
      edges.push_back(edge_ps);
    end

    // Every sampled tag of a trial window at its latency; the two windows after it at the next one
    answer_from = 256 * (first_window - 1);
    plan_answers(first_window - 1, 0, 248, 8, lates[0]);
    for (int i = 0; i < trials; i++) begin
      int next_late;
      /*verilator unroll_disable*/
      next_late = lates[i + 1 < trials ? i + 1 : i];
      plan_answers(windows[i], 0, 248, 8, lates[i]);
      plan_answers(windows[i] + 1, 0, 248, 8, next_late);
      plan_answers(windows[i] + 2, 0, 248, 8, next_late);
    end
    blank_before = u_neighbor.blocks_priority;

    // Counters once the window two before the first trial is done with
    wait_window_ended(first_window - 2, 3000);
    while (cycle < last_window_end + UPDATE_BOUND + 50) wait_dsp(4);
    read_register(REG_UPDATES, updates_before);
    read_register(REG_WINDOWS_SKIPPED, skipped_before);

    updated = 0;
    skipped = 0;
    skip_from = -1;
    for (int i = 0; i < trials; i++) begin
      arm_bins_t gradient;
      arm_bins_t constrained;
      arm_bins_t taps_before;
      int window;
      int taken;
      int slot;
      bit update_seen;
      string what;
      string outcome;
      /*verilator unroll_disable*/
      window = windows[i];
      taken = dsp_cycle_at(edges[i]);
      what = $sformatf("lane write trial %0d, window %0d %0d cycles late", i, window, lates[i]);

      // The update of W - 1 is in and nothing else is due
      wait_window_ended(window - 1, 3000);
      while (update_end_last != last_window_end && cycle < last_window_end + UPDATE_BOUND + 40) wait_dsp(1);
      if (update_end_last != last_window_end || change_count != 0) begin
        fail($sformatf("bench: %s: the update of window %0d is not in before the write", what, window - 1));
      end
      taps_before = taps_now;

      // 0x40 presented at the cfg falling edge before the edge that takes it
      while (longint'($realtime * 1000.0) < edges[i] - cfg_period_ps - cfg_period_ps / 2 + 100) @(negedge dsp_clk);
      if (longint'($realtime * 1000.0) >= edges[i] - cfg_period_ps / 2 || u_host.request_pending) begin
        fail($sformatf("bench: %s: the host is not free before the cfg edge of the write", what));
      end
      $display("%s: LANE_CLOCK_ENABLE = 0x40 taken at the cfg edge in dsp cycle %0d, window end planned at cycle %0d (%0d later)",
               what, taken, closes[i], closes[i] - taken);
      lane_check = 8'h40;
      write_lane_enable(8'h40);

      // W may update, and then from all of its blocks in every lane
      wait_window_ended(window, 3000);
      slot = window_slot(window);
      if (last_window_end != closes[i] || window_sure_blocks[slot] != 32) begin
        fail($sformatf("bench: %s ends at cycle %0d with %0d blocks, planned at %0d with 32", what, last_window_end,
                       window_sure_blocks[slot], closes[i]));
      end
      whole_window_gradient(window, gradient);
      constrain_gradient(gradient, grad_shift, constrained);
      if (!allow_update(closes[i], constrained)) fail($sformatf("bench: %s has no open decision", what));
      wait_lanes_gated(1, what);

      // Every lane on again
      while (cycle < closes[i] + TURN_ON_AFTER) wait_dsp(1);
      write_lane_enable(8'hFF);
      wait_lanes_gated(0, {what, ", every lane on again"});
      wait_dsp(20);
      lane_check = 8'hFF;

      // Counters once W + 1 is decided and before W + 2 ends
      wait_window_ended(window + 1, 3000);
      while (cycle < last_window_end + UPDATE_BOUND + 50) wait_dsp(4);
      read_register(REG_UPDATES, updates_now);
      read_register(REG_WINDOWS_SKIPPED, skipped_now);
      update_seen = update_end_last == closes[i];
      if (update_seen) begin
        updated++;
        update_taps(taps_before, constrained, step_shift, gradient);
        if (!same_taps(taps_now, gradient)) fail($sformatf("bench: %s: taps in force are not the update from every lane", what));
      end else begin
        skipped++;
        if (skip_from < 0) skip_from = i;
        if (!same_taps(taps_now, taps_before)) fail($sformatf("bench: %s: taps in force changed without an update", what));
      end
      if (update_seen) outcome = "updated from every lane";
      else outcome = "skipped";
      $display("%s: %s; UPDATES from %0d to %0d, WINDOWS_SKIPPED from %0d to %0d", what, outcome, updates_before, updates_now,
               skipped_before, skipped_now);

      // W - 1 updates and W + 1 is skipped, whatever W does
      if (updates_now - updates_before != 1 + update_seen || skipped_now - skipped_before != 2 - update_seen) begin
        fail($sformatf("%s: UPDATES rose by %0d and WINDOWS_SKIPPED by %0d, expected %0d and %0d as the taps show the window %s",
                       what, updates_now - updates_before, skipped_now - skipped_before, 1 + update_seen, 2 - update_seen,
                       outcome));
      end
      updates_before = updates_now;
      skipped_before = skipped_now;
    end

    // The sweep must cross the close, with a few trials on either side
    $display("lane write at window end: %0d trials, %0d updated from every lane, %0d skipped, first skip at trial %0d",
             trials, updated, skipped, skip_from);
    $display("FIGURE lane_write_at_close_trials %0d", trials);
    $display("FIGURE lane_write_at_close_updated %0d", updated);
    $display("FIGURE lane_write_at_close_skipped %0d", skipped);
    if (updated < 3 || skipped < 3) fail($sformatf("bench: the lane write sweep does not cross the window end (%0d updated, %0d skipped)",
                                                   updated, skipped));
    if (u_neighbor.blocks_priority != blank_before) fail("bench: blocks of the lane write trials went with zero bins");

    end_plan();
    mute_from = cycle;
    mute_to = NEVER;
    wait_quiet(6000);
    command(SNAPSHOT, 0, "snapshot after the lane write trials");
    check_snapshot("snapshot after the lane write trials");
    check_counters("end of the lane write trials");
  endtask

  // Register port edges
  task automatic test_register_port();
    logic [15:0] unmapped [8] = '{16'h000A, 16'h000F, 16'h001A, 16'h0020, 16'h03FF, 16'h0500, 16'h8000, 16'hFFFF};
    logic [31:0] value;
    logic [31:0] previous [COUNTERS];
    bit sweep_done;
    bit sweep_failed;
    start_run();
    check_reset_values("reset values");
    for (int i = 0; i < COUNTERS; i++) expect_read(REG_ERR_UNSAMPLED + 16'(i), 32'h0, '1, "counter after reset");
    expect_read(REG_XE_HIGH_WATER, 32'h0, '1, "XE_HIGH_WATER after reset");
    expect_read(REG_UPDATE_CYCLES, 32'h0, '1, "UPDATE_CYCLES after reset");

    // ID is constant; local registers answer in 2 cycles and snapshot reads in 6
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
    if (u_host.access_cycles != 1) fail($sformatf("ID read answered in %0d cycles", u_host.access_cycles + 1));
    expect_read(REG_SNAPSHOT, 32'h0, '1, "snapshot read before any snapshot");
    if (u_host.access_cycles > 5) fail($sformatf("snapshot read answered in %0d cycles", u_host.access_cycles + 1));

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hDEAD_BEEF);
      expect_read(unmapped[i], 32'h0, '1, "unmapped address");
    end

    // Read back, back to back across both domains
    write_register(REG_CONTROL, 32'h000A_0300);
    write_register(REG_LANE_CLOCK_ENABLE, 32'h0000_00FF);
    write_register(REG_TAP_WRITE_DATA0, 32'h8000_0001);
    expect_read(REG_CONTROL, 32'h000A_0300, 32'h001F_0F01, "CONTROL");
    expect_read(REG_ID, ID_VALUE, '1, "ID between dsp reads");
    expect_read(REG_LANE_CLOCK_ENABLE, 32'hFF, 32'hFF, "LANE_CLOCK_ENABLE");
    expect_read(REG_TAP_WRITE_DATA0, 32'h8000_0001, '1, "TAP_WRITE_DATA0");
    expect_read(REG_COMMAND, 32'h0, '1, "COMMAND");
    tap_write_data[0] = 32'h8000_0001;
    $display("last access took %0d cfg cycles", u_host.access_cycles);

    // W1C: only a 1 clears a sticky bit, and levels ignore writes
    write_register(REG_COMMAND, 32'h6);
    command_refused = 1;
    check_status("refused code 6");
    write_register(REG_STATUS, 32'h0000_0000);
    check_status("STATUS written with 0");
    write_register(REG_STATUS, 32'h0000_013F);
    check_status("STATUS written with 1 outside the sticky bit");
    write_register(REG_STATUS, 32'h0000_0080);
    command_refused = 0;
    check_status("command_refused cleared");

    // test_mode takes both clock roots to scan_clk, which stands still here, so a request waits
    // until test_mode is 0 again. The switch is made while dsp_clk and cfg_clk are both low.
    @(negedge cfg_clk);
    @(negedge dsp_clk);
    test_mode = 1;
    fork
      u_host.access(0, REG_ID, '0, 400, 0);
      begin
        bit answered;
        answered = 0;
        repeat (30) begin
          @(posedge cfg_clk);
          if (reg_ack !== 1'b0) answered = 1;
        end
        if (answered) fail("reg_ack while test_mode is 1 and scan_clk stands still");
        @(negedge cfg_clk);
        @(negedge dsp_clk);
        test_mode = 0;
      end
    join
    if (u_host.read_data !== ID_VALUE) fail($sformatf("ID reads 0x%08h after test_mode returns to 0", u_host.read_data));
    if (u_host.access_cycles < 30) fail($sformatf("ID read answered after %0d cycles with test_mode at 1", u_host.access_cycles));
    check_status("after test_mode");

    // access_dropped through a held dsp reset
    fork
      dsp_reset(cycle + 10, 400);
    join_none
    wait (dsp_rst_n == 1'b0);
    wait_cfg(10);
    expect_read(REG_UPDATE_CYCLES, 32'h0, '1, "dsp read during dsp reset");
    access_dropped = 1;
    check_status("access dropped");
    write_register(REG_STATUS, 32'h0000_0040);
    access_dropped = 0;
    check_status("access_dropped cleared");
    wait (dsp_rst_n == 1'b1);
    wait_cfg(20);

    // lanes_gated stays 0 around dsp resets whose release is swept over several cfg periods
    sweep_done = 0;
    sweep_failed = 0;
    fork
      begin
        for (int i = 0; i < 40; i++) dsp_reset(cycle + 8, 16 + i);
        wait_dsp(20);
        sweep_done = 1;
      end
      begin
        logic [31:0] status;
        while (!sweep_done) begin
          read_register(REG_STATUS, status);
          if (status[STATUS_LANES_GATED] && !sweep_failed) begin
            fail("STATUS.lanes_gated reads 1 around a dsp reset with every lane enabled");
            sweep_failed = 1;
          end
        end
      end
    join
    check_status("after dsp resets");

    // Counters move with traffic and never step back
    error_delay = 64;
    source_on = 1;
    wait_dsp(3000);
    check_counters("counters in traffic");
    for (int i = 0; i < COUNTERS; i++) read_register(REG_ERR_UNSAMPLED + 16'(i), previous[i]);
    wait_dsp(500);
    for (int i = 0; i < COUNTERS; i++) begin
      /*verilator unroll_disable*/
      read_register(REG_ERR_UNSAMPLED + 16'(i), value);
      if (value < previous[i]) fail($sformatf("counter 0x%04h went from %0d to %0d", REG_ERR_UNSAMPLED + 16'(i), previous[i], value));
    end
    expect_read(REG_SNAPSHOT + 16'hFF, 32'h0, '1, "snapshot read before any snapshot");
    check_status("end of register test");
  endtask

  initial begin
    string test;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    test_name = test;
    case (test)
      "cfg_reset", "snapshot", "error_late", "error_gap": watchdog_ns = 200000.0;
      "update_loop", "lane_gating", "lane_write_at_close": watchdog_ns = 300000.0;
      "update_loop_search", "pending_first_random": watchdog_ns = 400000.0;
      "update_loop_burst", "pending_first": watchdog_ns = 600000.0;
      default: watchdog_ns = 100000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    dsp_rst_n = 0;
    cfg_rst_n = 0;
    case (test)
      "workload": test_workload();
      "dsp_reset": test_dsp_reset();
      "cfg_reset": test_cfg_reset();
      "snapshot": test_snapshot();
      "taps": test_taps();
      "register_port": test_register_port();
      "update_loop_search": test_update_loop_search();
      "lane_write_at_close": test_lane_write_at_close();
      "pending_first_random": test_pending_first_random();

      // The sign-off tool takes twelve runs at most, so these runs each go on with a second test
      // after a reset of both domains
      "error_late": begin
        test_error_late();
        restart_run();
        test_stopped_error_block();
      end
      "error_gap": begin
        test_error_gap();
        restart_run();
        test_short_after_full();
      end
      "lane_gating": begin
        test_lane_gating();
        restart_run();
        test_lanes_on_after_pending_first();
        restart_run();
        test_lane_write_at_close();
      end
      "update_loop": begin
        test_update_loop();
        restart_run();
        test_close_windows();
      end
      "update_loop_burst": begin
        test_update_loop_burst();
        restart_run();
        test_update_loop_search();
      end
      "pending_first": begin
        test_pending_first();
        restart_run();
        test_pending_first_random();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
