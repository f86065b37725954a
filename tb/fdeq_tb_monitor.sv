// Equalized bins against the reference, and the tap set in force
module fdeq_tb_monitor (
  input  logic         dsp_clk,
  input  logic         eq_valid,
  input  logic         eq_first,
  input  logic [7:0]   eq_tag,
  input  logic [639:0] eq_data
);
  import fdeq_tb_reference::*;
  import fdeq_tb_state::*;

  int first_output_epoch = -1;

  function automatic bit block_matches(input logic [39:0] expected [BINS], input int slot);
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      if (lane_check[(k % 16) / 2] && expected[k] != block_y[slot][k]) return 0;
    end
    return 1;
  endfunction

  function automatic bit lane_matches(input logic [39:0] expected [BINS], input int slot, input int lane);
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      if ((k % 16) / 2 == lane && expected[k] != block_y[slot][k]) return 0;
    end
    return 1;
  endfunction

  // A lane turned on again uses the taps it held when it was turned off until the working set is applied again
  function automatic void check_lanes_back(int id);
    int slot;
    logic [39:0] expected_back [BINS];
    logic [39:0] expected_now [BINS];
    slot = id % BLOCK_RING;
    equalize_block(taps_back, block_x[slot], expected_back);
    equalize_block(taps_now, block_x[slot], expected_now);
    for (int l = 0; l < 8; l++) begin
      /*verilator unroll_disable*/
      if (!lane_back[l]) continue;
      if (!back_switched[l] && lane_matches(expected_back, slot, l)) begin
        back_old_blocks[l]++;
      end else if (lane_matches(expected_now, slot, l)) begin
        back_switched[l] = 1;
      end else begin
        fail($sformatf("equalized block tag %0d: lane %0d, turned on again, fits neither its old taps nor the working set",
                       block_tag[slot], l));
      end
    end
  endfunction

  function automatic string first_difference(input logic [39:0] expected [BINS], input int slot);
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      if (lane_check[(k % 16) / 2] && expected[k] != block_y[slot][k]) begin
        return $sformatf("bin %0d got {Yq %0d, Yi %0d, Xq %0d, Xi %0d} expected {%0d, %0d, %0d, %0d}", k,
                         eq_sample(block_y[slot][k], 3), eq_sample(block_y[slot][k], 2),
                         eq_sample(block_y[slot][k], 1), eq_sample(block_y[slot][k], 0),
                         eq_sample(expected[k], 3), eq_sample(expected[k], 2),
                         eq_sample(expected[k], 1), eq_sample(expected[k], 0));
      end
    end
    return "no difference";
  endfunction

  function automatic void candidate_of(input int index, output arm_bins_t candidate);
    if (change_kind[index] == CHANGE_SET) begin
      candidate = change_value[index];
    end else begin
      update_taps(taps_now, change_value[index], change_step[index], candidate);
    end
  endfunction

  function automatic void switch_to(input int index, input arm_bins_t candidate, input int id);
    int slot;
    int loop;
    slot = id % BLOCK_RING;
    taps_now = candidate;
    switches++;
    if (change_kind[index] != CHANGE_SET) begin
      update_switches++;
      update_end_last = change_window_end[index];
      log_event(COUNT_UPDATES, cycle - 60, cycle, 1);
      if (change_window_end[index] >= 0) begin
        loop = block_start[slot] - change_window_end[index];
        loop_cycles_last = loop;
        if (change_held[index]) begin
          $display("update applied from block tag %0d: %0d cycles after its window end, input held", block_tag[slot], loop);
        end else begin
          if (loop > loop_cycles_max) loop_cycles_max = loop;
          $display("update applied from block tag %0d: %0d cycles after its window end", block_tag[slot], loop);
        end
        if (ambiguous_since >= 0) $display("note: blocks from cycle %0d fit both sets", ambiguous_since);
        if (!change_held[index] && loop > UPDATE_BOUND) fail($sformatf("update applied %0d cycles after its window end", loop));
      end else begin
        $display("update applied from block tag %0d", block_tag[slot]);
      end
    end else begin
      $display("tap set applied from block tag %0d", block_tag[slot]);
      if (!working_valid) begin
        working_valid = 1;
        note_state_change();
      end
    end
    // Earlier updates that could still be decided stay; an earlier one that was due has been missed
    remove_change(index);
    for (int i = index - 1; i >= 0; i--) begin
      if (change_mode[i] == MODE_MUST) begin
        fail($sformatf("tap change %0d of %0d was expected before the one seen at tag %0d", i, change_count,
                       block_tag[slot]));
        remove_change(i);
      end
    end
    ambiguous_since = -1;
  endfunction

  // Which tap set the block used
  function automatic void check_taps(int id);
    int slot;
    logic [39:0] expected_now [BINS];
    logic [39:0] expected_new [BINS];
    arm_bins_t candidate;
    bit now_fits;
    bit switched;
    slot = id % BLOCK_RING;
    if (taps_unknown) return;

    // A change that leaves every tap as it is cannot be seen
    while (change_count > 0 && change_mode[0] != MODE_MUST_NOT && change_kind[0] != CHANGE_LATER) begin
      candidate_of(0, candidate);
      if (!same_taps(candidate, taps_now)) break;
      switch_to(0, candidate, id);
    end

    equalize_block(taps_now, block_x[slot], expected_now);
    now_fits = block_matches(expected_now, slot);
    switched = 0;
    for (int i = 0; i < change_count && i < 3; i++) begin
      /*verilator unroll_disable*/
      if (change_mode[i] == MODE_MUST_NOT) continue;
      // An update still to be settled is taken at the first block that leaves the taps in force
      if (change_kind[i] == CHANGE_LATER) begin
        if (!now_fits) begin
          later_old = taps_now;
          later_switch_id = id;
          switch_to(i, taps_now, id);
          taps_unknown = 1;
          return;
        end
        break;
      end
      candidate_of(i, candidate);
      equalize_block(candidate, block_x[slot], expected_new);
      if (block_matches(expected_new, slot)) begin
        if (now_fits) begin
          if (ambiguous_since < 0) ambiguous_since = cycle;
        end else begin
          switch_to(i, candidate, id);
          switched = 1;
        end
        break;
      end
      if (change_mode[i] == MODE_MUST) break;
    end
    if (now_fits && !switched) begin
      if (change_count == 0) ambiguous_since = -1;
      return;
    end
    if (!switched) begin
      string detail;
      detail = first_difference(expected_now, slot);
      if (change_count > 0) begin
        candidate_of(0, candidate);
        equalize_block(candidate, block_x[slot], expected_new);
        detail = {detail, "; against the next expected set: ", first_difference(expected_new, slot)};
      end
      fail($sformatf("equalized block tag %0d (input at cycle %0d) fits no expected tap set: %s",
                     block_tag[slot], block_start[slot], detail));
    end
  endfunction

  function automatic void block_complete(int id);
    int slot;
    slot = id % BLOCK_RING;
    if (block_epoch[slot] != epoch) return;
    check_taps(id);
    if (lane_back != 0 && block_start[slot] >= lane_back_from) check_lanes_back(id);
    schedule_ids.push_back(id);
  endfunction

  always @(negedge dsp_clk) begin
    int c;
    int source_cycle;
    int slot;
    int id;
    int beat;
    int expect_beat;
    int block_slot;
    c = cycle;
    source_cycle = c - EQ_LATENCY;
    slot = source_cycle & 63;
    id = -1;
    beat = 0;
    if (source_cycle >= 0 && ring_cycle[slot] == source_cycle) begin
      id = ring_id[slot];
      beat = ring_beat[slot];
    end

    // Expected beat: pipeline flush after a reset, then acceptance of the input beat
    expect_beat = ACCEPT_NO;
    if (id >= 0) begin
      block_slot = id % BLOCK_RING;
      expect_beat = ring_accept[slot];
      if (beat != 0 && block_output[block_slot] == 1 && expect_beat != ACCEPT_NO) expect_beat = ACCEPT_SURE;
      if (beat != 0 && block_output[block_slot] != 1) expect_beat = ACCEPT_NO;
    end
    if (c >= reset_fall + 4 && (reset_low || source_cycle < reset_rise)) expect_beat = ACCEPT_NO;

    // Deadlines of expected tap changes
    for (int i = change_count - 1; i >= 0; i--) begin
      // A change that misses its deadline is reported once and still accepted later, so the checks go on
      if (c > change_deadline[i] && change_mode[i] == MODE_MUST) begin
        fail($sformatf("expected tap change (kind %0d) not seen in the equalized bins by cycle %0d (window end %0d)",
                       change_kind[i], change_deadline[i], change_window_end[i]));
        change_mode[i] = MODE_MAY;
        change_deadline[i] = c + 2000;
      end else if (c > change_deadline[i]) begin
        remove_change(i);
      end
    end

    if (c < 4 || (c >= reset_fall && c < reset_fall + 4)) begin
      // no output is judged before reset has acted
    end else if (eq_valid !== 1'b1) begin
      if (eq_valid !== 1'b0) fail("eq_valid is unknown");
      if (expect_beat == ACCEPT_SURE) begin
        fail($sformatf("no equalized beat for input beat %0d of the block from cycle %0d", beat,
                       block_start[id % BLOCK_RING]));
      end
      if (id >= 0 && beat == 0 && expect_beat == ACCEPT_MAYBE) block_output[id % BLOCK_RING] = 2;
    end else if (expect_beat == ACCEPT_NO) begin
      fail($sformatf("equalized beat with no accepted input beat %0d cycles before", EQ_LATENCY));
    end else begin
      block_slot = id % BLOCK_RING;
      eq_beats++;
      last_eq_cycle = c;
      if (first_output_epoch != epoch) begin
        first_output_epoch = epoch;
        measured_latency = c - first_input_cycle;
      end
      if (eq_first !== (beat == 0)) fail($sformatf("eq_first is %0b on beat %0d", eq_first, beat));
      if (beat == 0) begin
        block_output[block_slot] = 1;
        if (epoch_base_id < 0) begin
          epoch_base_id = id;
          $display("first block after dsp reset: input at cycle %0d", block_start[block_slot]);
        end
        block_tag[block_slot] = (id - epoch_base_id) & 255;
      end
      if (eq_tag !== 8'(block_tag[block_slot])) begin
        fail($sformatf("eq_tag %0d on beat %0d, expected %0d", eq_tag, beat, block_tag[block_slot]));
      end
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        block_y[block_slot][16 * beat + j] = eq_data[40 * j +: 40];
      end
      if (beat == 3) block_complete(id);
    end
  end

endmodule
