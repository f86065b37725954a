// Carrier-recovery neighbor: returns error blocks in tag order after a programmable delay
module fdeq_tb_neighbor (
  input  logic         dsp_clk,
  output logic         err_valid,
  output logic         err_first,
  output logic [7:0]   err_tag,
  output logic [511:0] err_data
);
  import fdeq_tb_reference::*;
  import fdeq_tb_state::*;

  // Regular blocks waiting for their time
  int queue_id [$];
  int queue_target [$];
  bit queue_planned [$];
  int last_start_cycle = -1000000;

  // Blocks the test places by hand: a tag of its own, a short length or a possible X/E overflow
  int inject_id [$];
  int inject_tag [$];
  int inject_beats [$];
  bit inject_full [$];
  int inject_cycle [$];
  bit inject_blank [$];
  bit inject_risk [$];
  int reset_planned = -100;

  // Sends planned by block number, turned into injections once their input block has begun
  int plan_number [$];
  int plan_delay [$];
  int plan_beats [$];
  bit plan_blank [$];
  bit plan_risk [$];
  bit plan_full [$];
  bit early_error [int];

  // Sends as they went out, for timelines
  bit record_sends = 0;
  int sent_cycle [$];
  int sent_id [$];
  int sent_tag [$];
  int sent_beats [$];
  bit sent_blank [$];

  // Block on the port
  int send_id = -1;
  int send_tag = 0;
  int send_beats = 0;
  int send_beat = 0;
  bit send_blank = 0;

  // Classified one cycle after it starts, when the input of that cycle is known
  int pending_id = -1;
  int pending_tag = 0;
  int pending_cycle = 0;
  bit pending_short = 0;
  bit pending_full = 0;
  bit pending_blank = 0;
  bit pending_risk = 0;
  bit last_short = 0;

  bit trace = 0;

  // Counts for the report
  int blocks_sent = 0;
  int blocks_used = 0;
  int blocks_priority = 0;

  initial begin
    trace = $test$plusargs("trace_errors");
    err_valid = 0;
    err_first = 0;
    err_tag = 0;
    err_data = '0;
  end

  function automatic void make_error(int id);
    make_error_from(id, block_y[id % BLOCK_RING]);
  endfunction

  // Error of a block against the given equalized bins
  function automatic void make_error_from(int id, input logic [39:0] y [BINS]);
    int slot;
    slot = id % BLOCK_RING;
    if (error_pattern) begin
      make_wide_error(slot);
      return;
    end
    for (int k = 0; k < BINS; k++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < 4; f++) begin
        int target;
        int got;
        /*verilator unroll_disable*/
        target = sample(block_s[slot][k], f);
        got = eq_sample(y[k], f);
        block_e[slot][k][8 * f +: 8] = 8'(saturate(longint'(target - got + random_below(8) - 4), 8));
      end
    end
  endfunction

  // A send due before its equalized block is complete takes its error against the taps in force
  function automatic void make_early_error(int id);
    logic [39:0] y [BINS];
    equalize_block(taps_now, block_x[id % BLOCK_RING], y);
    make_error_from(id, y);
    early_error[id] = 1;
  endfunction

  // Errors of full size in X only, at 45 degrees to Xx, so that every bin of the Wxx gradient
  // saturates with I positive and Q of the sign given below. Q negative in the odd bins under 32
  // drives the constrained gradient of bin 0 to about 77,000, past the 17 bits that the tap queue
  // keeps (found with the model's constraint).
  function automatic void make_wide_error(int slot);
    for (int k = 0; k < BINS; k++) begin
      real x_i;
      real x_q;
      real size;
      real turn;
      /*verilator unroll_disable*/
      x_i = real'(sample(block_x[slot][k], 0));
      x_q = real'(sample(block_x[slot][k], 1));
      size = $sqrt(x_i * x_i + x_q * x_q);
      turn = (k % 2 == 1 && k < 32) ? -1.0 : 1.0;
      block_e[slot][k] = '0;
      if (size > 0.0) begin
        block_e[slot][k][7:0] = 8'(int'(127.0 * (x_i - turn * x_q) / (size * 1.41421356)));
        block_e[slot][k][15:8] = 8'(int'(127.0 * (x_q + turn * x_i) / (size * 1.41421356)));
      end
    end
  endfunction

  function automatic void count_drop(bit [4:0] drops, int first);
    int kinds;
    kinds = 0;
    for (int i = 0; i < 5; i++) kinds += drops[i];
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      if (drops[i]) log_event(i, first, first + 60, kinds == 1);
    end
  endfunction

  // Every err_first counts, dropped and short blocks too, except the first after a reset
  function automatic void count_tag_skip(int tag);
    if (previous_tag >= 0 && tag != ((previous_tag + 1) & 255)) begin
      log_event(COUNT_TAG_SKIPS, pending_cycle, pending_cycle + 60, 1);
    end
    previous_tag = tag;
  endfunction

  // Input tag of the last block whose beat 0 came in a cycle before the given one
  function automatic int input_tag_at(int c);
    int id;
    id = last_start_id;
    while (id >= 0 && block_start[id % BLOCK_RING] >= c) id--;
    while (id >= 0 && block_accept[id % BLOCK_RING] != ACCEPT_SURE && block_output[id % BLOCK_RING] != 1) id--;
    if (id < 0 || block_sequence(id) < 0) return -1;
    return block_sequence(id) & 255;
  endfunction

  // What the error unit does with the block that started in the previous cycle
  function automatic void classify();
    int t;
    int slot;
    int tag;
    int window;
    int block_number;
    int age_before;
    int reset_window;
    bit [4:0] drops;
    bit unsampled;
    bit late_sure;
    bit use_sure;
    bit use_maybe;
    bit at_risk;
    bit skip;
    bit cut;
    int shed_window;
    int full_log;
    int risk_log;
    t = pending_cycle;
    slot = pending_id % BLOCK_RING;
    tag = pending_tag;
    if (dsp_domain(t) == DOMAIN_RESET && dsp_domain(t + 3) == DOMAIN_RESET) return;
    if (dsp_domain(t) != DOMAIN_RUNNING || dsp_domain(t + 3) != DOMAIN_RUNNING) begin
      fail("bench: error block sent across a reset edge");
      return;
    end
    blocks_sent++;
    reset_window = reset_drop_window(t);
    drops = '0;
    unsampled = (tag % 8) != 0;
    // The age counts from the last input beat 0 of an earlier cycle
    age_before = input_tag_at(t);
    late_sure = 0;
    if (age_before >= 0) begin
      age_before = (age_before - tag) & 255;
      late_sure = age_before > LATE_BLOCKS;
    end
    use_sure = 0;
    use_maybe = 0;
    if (trace) begin
      $display("error block tag %0d at cycle %0d: input block %0d, age %0d blocks", tag, t, pending_id, age_before);
    end

    // Skips and cuts count for win_recent whatever becomes of the block
    skip = previous_tag >= 0 && tag != ((previous_tag + 1) & 255);
    cut = previous_tag >= 0 && last_short;
    last_short = pending_short;
    count_tag_skip(tag);

    // A block of a window that has closed counts as late
    block_number = block_sequence(pending_id);
    if (block_number >= 0 && (block_number & 255) == tag && block_number / 256 < next_window_to_end) late_sure = 1;

    // A skip or cut belongs to the window found from the age, like any block's
    shed_window = -1;
    if (block_number >= 0 && (block_number & 255) == tag) shed_window = block_number / 256;
    else if (age_before >= 0 && input_number_before(t) >= age_before) shed_window = (input_number_before(t) - age_before) / 256;
    if ((skip || cut) && reset_window != 2 && age_before >= 0 && shed_window >= 0) note_shed(shed_window, t);

    // Drop reasons in their order: reset, unsampled, late; the order of a short block among them is open
    if (reset_window == 2 || age_before < 0) begin
      drops[COUNT_RESET] = 1;
    end else if (pending_short) begin
      drops[COUNT_SHORT] = 1;
      if (unsampled) drops[COUNT_UNSAMPLED] = 1;
      else if (late_sure) drops[COUNT_LATE] = 1;
    end else if (unsampled) begin
      drops[COUNT_UNSAMPLED] = 1;
    end else if (late_sure) begin
      drops[COUNT_LATE] = 1;
    end else if (pending_full) begin
      drops[COUNT_FULL] = 1;
      use_maybe = 1;
    end else begin
      use_sure = 1;
    end

    // Blocks whose use the lanes decide during a read-out; they are settled from the taps later
    at_risk = use_sure && !pending_blank && block_number >= 0 && (block_number & 255) == tag
              && (pending_risk || (block_number / 256 == risk_window && t < risk_until));

    // A lane that is off may drop a sampled block as ERR_FULL, and so may one that spaces its jobs
    // during a read-out or holds them back during one with priority
    risk_log = log_count;
    if (use_sure && (lane_state != LANES_ON || blank_answer(block_sequence(pending_id)) || pending_blank || at_risk)) begin
      log_event(COUNT_FULL, t, t + 60, 0);
      log_event(COUNTERS, t, t + 60, 0);
    end

    full_log = log_count;
    if (drops != 0) begin
      if (use_maybe) begin
        for (int i = 0; i < 5; i++) if (drops[i]) log_event(i, t, t + 60, 0);
        log_event(COUNTERS, t, t + 60, 0);
      end else begin
        count_drop(drops, t);
        log_event(COUNTERS, t, t + 60, 1);
      end
    end

    // Window of the block, and the windows it closes
    if (reset_window != 0 || age_before < 0 || late_sure) return;
    if (block_number < 0 || (block_number & 255) != tag) begin
      if (use_sure || use_maybe) fail("bench: a used error block does not name a block of this epoch");
      return;
    end
    window = block_number / 256;
    if (window > 0) end_windows_through(window - 1, t, 0);
    note_error_age(window, t, age_before, skip);

    // A block placed by a test with its error bins where the lanes may drop it leaves the update unknown
    if (use_sure && !pending_blank && !blank_answer(block_number) && !at_risk
        && meets_priority_readout(window, t, age_before, skip, cut)) begin
      fail($sformatf("bench: error block tag %0d at cycle %0d carries error bins and may meet the read-out of window %0d with priority",
                     tag, t, window - 1));
    end
    if (use_sure || use_maybe) begin
      int window_slot_index;
      window_slot_index = window_slot(window);
      window_used[window_slot_index] = 1;
      if (use_maybe) begin
        window_unsure[window_slot_index] = 1;
        window_full_blocks[window_slot_index]++;
        window_full_id[window_slot_index] = pending_id;
        window_full_log[window_slot_index] = full_log;
      end
      if (use_sure) begin
        blocks_used++;
        window_sure_blocks[window_slot_index]++;
        if (at_risk) begin
          add_risk_block(window, pending_id, risk_log, t);
        end else if (!pending_blank) begin
          for (int k = 0; k < BINS; k++) begin
            /*verilator unroll_disable*/
            if (lane_enable[(k % 16) / 2]) correlate_bin(window_acc[window_slot_index], k, block_x[slot][k], block_e[slot][k]);
          end
        end
      end
      if (tag == 248 && use_sure) end_windows_through(window, t + 3, 1);
    end
  endfunction

  // Reset edges the test has announced, and the unsure ends of the drop window, are kept clear
  function automatic bit keep_clear(int c);
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      if (reset_drop_window(c + i) == 1) return 1;
      if (c + i >= reset_planned - 4 && c + i <= reset_planned + 4) return 1;
      if (c + i >= reset_fall && c + i < reset_fall + 4) return 1;
      if (!reset_low && c + i >= reset_rise && c + i <= reset_rise + 6) return 1;
    end
    return 0;
  endfunction

  function automatic void start_block(int id, int tag, int beats, bit full, bit blank, bit risk);
    last_start_cycle = cycle;
    send_id = id;
    send_tag = tag;
    send_beats = beats;
    send_beat = 0;
    send_blank = blank;
    pending_id = id;
    pending_tag = tag;
    pending_cycle = cycle;
    pending_short = beats < 4;
    pending_full = full;
    pending_blank = blank;
    pending_risk = risk;
    if (record_sends) begin
      sent_cycle.push_back(cycle);
      sent_id.push_back(id);
      sent_tag.push_back(tag);
      sent_beats.push_back(beats);
      sent_blank.push_back(blank);
    end
  endfunction

  always @(negedge dsp_clk) begin
    int id;
    int number;
    bit started;
    bit blank;

    if (pending_id >= 0) begin
      classify();
      pending_id = -1;
    end

    // Errors for blocks whose equalized output is complete
    while (schedule_ids.size() > 0) begin
      id = schedule_ids.pop_front();
      if (early_error.exists(id)) early_error.delete(id);
      else make_error(id);
      number = block_sequence(id);
      if (blank_answer(number)) begin
        for (int k = 0; k < BINS; k++) block_e[id % BLOCK_RING][k] = '0;
      end
      if (answer_from < 0 || number < answer_from) begin
        queue_id.push_back(id);
        queue_target.push_back(block_start[id % BLOCK_RING] + error_delay);
        queue_planned.push_back(0);
      end else if (answer_delay.exists(number)) begin
        queue_id.push_back(id);
        queue_target.push_back(block_start[id % BLOCK_RING] + answer_delay[number]);
        queue_planned.push_back(1);
      end
    end

    // Planned sends whose input block has begun
    while (plan_number.size() > 0 && epoch_base_id >= 0 && epoch_base_id + plan_number[0] <= last_start_id) begin
      int delay;
      int slot;
      id = epoch_base_id + plan_number.pop_front();
      delay = plan_delay.pop_front();
      slot = id % BLOCK_RING;
      if (block_output[slot] != 1 && delay <= EQ_LATENCY + 4 && !early_error.exists(id)) make_early_error(id);
      inject_at(id, block_sequence(id) & 255, plan_beats.pop_front(), plan_full.pop_front(), block_start[slot] + delay,
                plan_blank.pop_front(), plan_risk.pop_front());
    end

    // Choose what goes on the port
    started = 0;
    if (send_id >= 0 && send_beat >= send_beats) send_id = -1;
    if (send_id < 0 && !keep_clear(cycle)) begin
      if (inject_id.size() > 0) begin
        if (cycle >= inject_cycle[0]) begin
          void'(inject_cycle.pop_front());
          start_block(inject_id.pop_front(), inject_tag.pop_front(), inject_beats.pop_front(), inject_full.pop_front(),
                      inject_blank.pop_front(), inject_risk.pop_front());
          started = 1;
        end
      end else if (cycle >= stall_until) begin
        // A block that cannot go at its time is skipped, unless the test asks for late blocks or
        // planned them
        while (queue_id.size() > 0 && queue_target[0] <= cycle
               && (muted(cycle) || (!send_late && !queue_planned[0] && queue_target[0] < cycle))) begin
          void'(queue_id.pop_front());
          void'(queue_target.pop_front());
          void'(queue_planned.pop_front());
        end
        if (queue_id.size() > 0 && queue_target[0] <= cycle
            && (!queue_planned[0] || cycle >= last_start_cycle + answer_spacing)) begin
          id = queue_id.pop_front();
          void'(queue_target.pop_front());
          void'(queue_planned.pop_front());
          blank = priority_risk(id);
          if (blank) blocks_priority++;
          start_block(id, block_tag[id % BLOCK_RING], 4, 0, blank, 0);
          started = 1;
        end
      end
    end

    if (send_id >= 0 && send_beat < send_beats) begin
      err_valid <= 1'b1;
      err_first <= send_beat == 0;
      err_tag <= 8'(send_tag);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        err_data[32 * j +: 32] <= send_blank ? 32'h0 : block_e[send_id % BLOCK_RING][16 * send_beat + j];
      end
      send_beat++;
    end else begin
      err_valid <= 1'b0;
      err_first <= 1'b0;
      err_tag <= 8'h5A;
      err_data <= {16{32'h3C5A_A5C3}};
    end
  end

  // A sampled block of the stream that may meet a read-out with priority goes with zero error bins, so the
  // update is known whichever blocks the lanes drop
  function automatic bit priority_risk(int id);
    int number;
    bit skip;
    number = block_sequence(id);
    skip = previous_tag >= 0 && block_tag[id % BLOCK_RING] != ((previous_tag + 1) & 255);
    return number >= 0 && number % 8 == 0
           && meets_priority_readout(number / 256, cycle, input_number_before(cycle) - number, skip, previous_tag >= 0 && last_short);
  endfunction

  // Drop every block still waiting; the next one sent is the newest, which skips tags
  function automatic void restart();
    queue_id.delete();
    queue_target.delete();
    queue_planned.delete();
  endfunction

  function automatic void inject(int id, int tag, int beats, bit full);
    inject_at(id, tag, beats, full, 0);
  endfunction

  // Injected blocks keep their order, and each starts no earlier than its cycle. A blank block carries
  // zero error bins, and a block at risk is settled from the taps after its window's update.
  function automatic void inject_at(int id, int tag, int beats, bit full, int start, bit blank = 0, bit risk = 0);
    inject_id.push_back(id);
    inject_tag.push_back(tag);
    inject_beats.push_back(beats);
    inject_full.push_back(full);
    inject_cycle.push_back(start);
    inject_blank.push_back(blank);
    inject_risk.push_back(risk);
  endfunction

  // A send of block number (of the epoch) the given cycles after its input block, in the order planned.
  // A send marked full may find the X/E buffers full, and its use is settled from ERR_FULL later.
  function automatic void plan_send(int number, int delay, int beats, bit blank, bit risk, bit full = 0);
    plan_number.push_back(number);
    plan_delay.push_back(delay);
    plan_beats.push_back(beats);
    plan_blank.push_back(blank);
    plan_risk.push_back(risk);
    plan_full.push_back(full);
  endfunction

  function automatic int sends_planned();
    return plan_number.size() + inject_id.size();
  endfunction

  // The newest sampled blocks still waiting, back to back; which of them the X/E buffers take is not known
  function automatic void burst_sampled(int count);
    int chosen [$];
    for (int i = queue_id.size() - 1; i >= 0 && chosen.size() < count; i--) begin
      if ((block_tag[queue_id[i] % BLOCK_RING] % 8) == 0) chosen.push_front(queue_id[i]);
    end
    foreach (chosen[i]) inject(chosen[i], block_tag[chosen[i] % BLOCK_RING], 4, 1);
    restart();
  endfunction

endmodule
