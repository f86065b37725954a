// Error unit at the notch. We decide at beat 0 of each error block whether it is used, and pass
// the beats of a used block on to every lane as they arrive, with its tag and window parity. A
// block that stops short is discarded by the lanes when the next block starts. The unit counts
// every dropped block, flushes a lone first block whose partner can no longer arrive, and closes
// every window once, oldest first, at the latest when its tag 248 has grown too old.
module fdeq_error_unit
  import fdeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         err_valid,
  input  logic         err_first,
  input  logic [7:0]   err_tag,
  input  logic [511:0] err_data,
  input  logic [7:0]   cur_tag,
  input  logic         cur_parity,
  input  logic         in_started,
  input  logic         in_beat,
  input  logic         lanes_off,
  input  logic [7:0]   lane_xe_drop,
  output logic         lane_err_valid,
  output logic         lane_err_first,
  output logic [7:0]   lane_err_tag,
  output logic         lane_err_parity,
  output logic [511:0] lane_err_data,
  output logic         lane_err_flush,
  output logic         win_close,
  output logic         win_close_parity,
  output logic         win_close_used,
  output logic         win_close_tainted,
  output logic         win_close_late,
  output logic [1:0]   win_recent,
  output logic         count_unsampled,
  output logic         count_late,
  output logic         count_full,
  output logic         count_reset,
  output logic         count_short,
  output logic         count_tag_skip
);

  localparam int RESET_COUNT_BITS = $clog2(RESET_DROP_CYCLES) + 1;
  localparam logic [7:0] LAST_SAMPLED_TAG = 8'(256 - SAMPLE_STRIDE);
  localparam logic [7:0] LATE_AGE = 8'(LATE_BLOCKS);
  localparam logic [7:0] CLOSE_AGE = 8'(LATE_BLOCKS + 1);
  localparam logic [7:0] PARTNER_LATE_AGE = 8'(LATE_BLOCKS + SAMPLE_STRIDE);
  localparam logic [7:0] PRIORITY_AGE = 8'(PRIORITY_BLOCKS);
  // The close of a late window comes up to two blocks after its tag 248 started, so an error block
  // of the next window this young, after a skip or a short block, means that the neighbor has shed
  // latency. A pause of the input makes blocks younger too, but moves the window ends with it.
  localparam logic [7:0] RECENT_AGE = 8'(PRIORITY_BLOCKS - SAMPLE_STRIDE);

  typedef enum logic [1:0] {
    KIND_FORWARD,
    KIND_RESET,
    KIND_UNSAMPLED,
    KIND_LATE
  } kind_t;

  logic                        port_valid;
  logic                        port_first;
  logic [7:0]                  port_tag;
  logic [511:0]                port_data;
  logic [511:0]                lane_err_data_n;
  logic                        beat_zero;
  logic                        beat_more;

  logic [RESET_COUNT_BITS-1:0] reset_count;
  logic                        reset_window;
  logic                        last_tag_valid;
  logic [7:0]                  last_tag;

  logic [7:0]                  start_age;
  logic                        start_late;
  logic                        start_current;
  logic                        start_parity;
  logic                        start_window_open;
  logic                        start_reset;
  logic                        start_accept;
  kind_t                       start_kind;

  logic                        block_open;
  logic [1:0]                  block_beat;
  logic [7:0]                  block_tag;
  logic                        block_parity;
  kind_t                       block_kind;
  logic                        block_forward;
  logic                        block_live;
  logic                        block_expire;
  logic                        block_done;
  logic                        block_short;
  logic                        forward_beat;
  logic                        forward_done;

  logic                        known_parity;
  logic                        window_start;
  logic [1:0]                  fresh;
  logic [1:0]                  closed;
  logic [1:0]                  used;
  logic [1:0]                  last_done;
  logic [1:0]                  seen;
  logic [1:0]                  closed_now;
  logic [1:0]                  used_now;
  logic [1:0]                  last_done_now;
  logic [1:0]                  seen_now;
  logic [1:0]                  tainted;
  logic [1:0]                  tainted_now;
  logic [1:0]                  recent;
  logic [1:0]                  recent_now;
  logic [1:0]                  shed;
  logic [1:0]                  shed_now;
  logic                        start_shed;
  logic                        start_recent;
  logic [7:0]                  last_sampled_age;
  logic                        previous_timeout;
  logic                        previous_trigger;
  logic                        current_trigger;
  logic                        previous_open;
  logic                        current_open;
  logic                        previous_busy;
  logic                        close_previous;
  logic                        close_current;

  logic                        track_valid;
  logic [7:0]                  track_tag;
  logic [7:0]                  track_distance;
  logic [7:0]                  track_age;
  logic                        block_dropped;
  logic                        partner_gone;
  logic                        flush_pending;
  logic                        flush_issue;
  logic                        short_abandon;

  logic [7:0]                  drop_seen;
  logic [7:0]                  drop_last;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= err_valid;
      port_first <= err_first;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= err_tag;
    port_data <= err_data;
  end

  // Reset window
  assign reset_window = ~reset_count[RESET_COUNT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
    end else if (reset_window) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  // Decision at beat 0
  assign beat_zero = port_valid & port_first;
  assign start_age = cur_tag - port_tag;
  assign start_late = start_age > LATE_AGE;
  assign start_current = port_tag <= cur_tag;
  assign start_parity = start_current ? cur_parity : ~cur_parity;
  assign start_window_open = start_current ? current_open : previous_open;
  assign start_reset = reset_window | ~in_started;

  always_comb begin
    if (start_reset) begin
      start_kind = KIND_RESET;
    end else if (port_tag[2:0] != 3'd0) begin
      start_kind = KIND_UNSAMPLED;
    end else if (start_late | ~start_window_open) begin
      start_kind = KIND_LATE;
    end else begin
      start_kind = KIND_FORWARD;
    end
  end

  assign start_accept = beat_zero & (start_kind == KIND_FORWARD);
  assign start_shed = beat_zero & ~start_reset & (block_open | (last_tag_valid & (port_tag != last_tag + 8'd1)));
  assign start_recent = beat_zero & ~start_reset & (start_age <= RECENT_AGE) & (start_shed | shed_now[start_parity]);

  // Block in progress
  assign beat_more = port_valid & ~port_first & block_open;
  assign block_done = beat_more & (block_beat == 2'd3);
  assign block_short = beat_zero & block_open;
  assign block_forward = block_kind == KIND_FORWARD;
  assign block_live = block_forward & ~block_expire;
  assign forward_beat = start_accept | (beat_more & block_live);
  assign forward_done = block_done & block_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_beat <= 2'd0;
      block_tag <= 8'd0;
      block_parity <= 1'b0;
      block_kind <= KIND_RESET;
    end else if (beat_zero) begin
      block_open <= 1'b1;
      block_beat <= 2'd1;
      block_tag <= port_tag;
      block_parity <= start_parity;
      block_kind <= start_kind;
    end else begin
      if (beat_more) begin
        block_open <= ~block_done;
        block_beat <= block_beat + 2'd1;
      end
      if (block_expire) begin
        block_kind <= KIND_LATE;
      end
    end
  end

  // Tag sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tag_valid <= 1'b0;
      last_tag <= 8'd0;
    end else if (beat_zero) begin
      last_tag_valid <= 1'b1;
      last_tag <= port_tag;
    end
  end

  // Window state by parity
  // A window's state is cleared in the cycle the input enters it. The window of the same parity
  // before it has been closed long before, at the latest when its tag 248 grew too old.
  assign window_start = in_started & (cur_parity != known_parity);
  assign fresh = window_start ? (2'b01 << cur_parity) : 2'b00;
  assign closed_now = closed & ~fresh;
  assign used_now = used & ~fresh;
  assign last_done_now = last_done & ~fresh;
  assign seen_now = seen & ~fresh;
  assign tainted_now = tainted & ~fresh;
  assign recent_now = recent & ~fresh;
  assign shed_now = shed & ~fresh;

  assign last_sampled_age = cur_tag - LAST_SAMPLED_TAG;
  // A tag 248 taken at the age limit still has its last beats to come, so the window waits one
  // block more.
  assign previous_timeout = last_sampled_age > CLOSE_AGE;
  assign previous_trigger = ~closed_now[~cur_parity]
                          & (last_done_now[~cur_parity] | seen_now[cur_parity] | previous_timeout);
  assign current_trigger = ~closed_now[cur_parity] & last_done_now[cur_parity];
  assign previous_open = ~closed_now[~cur_parity] & ~previous_trigger;
  assign current_open = ~closed_now[cur_parity] & ~current_trigger;

  // A window closes only after the block forwarded into it has ended, or once that block's last
  // beats can no longer arrive. Such a block is then cut off from the lanes with a flush and is
  // counted as short when the next block starts, so that no window is still open when the next
  // window of its parity starts. The current window can only close through its own tag 248, which
  // has ended by then, and whose beat 0 has already closed the previous window.
  assign previous_busy = block_open & block_forward & (block_parity != cur_parity);
  assign close_previous = previous_trigger & (~previous_busy | previous_timeout);
  assign close_current = current_trigger;
  assign block_expire = close_previous & previous_busy & ~beat_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_parity <= 1'b0;
      closed <= 2'b10;
      used <= 2'b00;
      last_done <= 2'b00;
      seen <= 2'b00;
      recent <= 2'b00;
      shed <= 2'b00;
    end else begin
      known_parity <= cur_parity;
      closed <= closed_now
              | (close_previous ? (2'b01 << ~cur_parity) : 2'b00)
              | (close_current ? (2'b01 << cur_parity) : 2'b00);
      used <= used_now | (forward_done ? (2'b01 << block_parity) : 2'b00);
      last_done <= last_done_now | ((forward_done & (block_tag == LAST_SAMPLED_TAG)) ? (2'b01 << block_parity) : 2'b00);
      seen <= seen_now | ((beat_zero & ~start_reset & ~start_late) ? (2'b01 << start_parity) : 2'b00);
      recent <= recent_now | (start_recent ? (2'b01 << start_parity) : 2'b00);
      shed <= shed_now | (start_shed ? (2'b01 << start_parity) : 2'b00);
    end
  end

  // Windows touched while a lane is off.
  // A lane that is off holds none of the beats that leave the distribution register, because its
  // gate takes the same enable, so its held input for that window is stale and the window must not
  // update. A beat in flight inside a lane when its clock stops is written once the clock runs again.
  // A lane that is off also misses error blocks, and a turn-on clears every lane, so the window
  // before, while it still takes blocks, must not update either.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tainted <= 2'b00;
    end else begin
      tainted <= tainted_now
               | ((in_beat & lanes_off) ? (2'b01 << cur_parity) : 2'b00)
               | ((lanes_off & ~closed_now[~cur_parity]) ? (2'b01 << ~cur_parity) : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_close <= 1'b0;
      win_close_parity <= 1'b0;
      win_close_used <= 1'b0;
      win_close_tainted <= 1'b0;
      win_close_late <= 1'b0;
    end else begin
      win_close <= close_previous | close_current;
      win_close_parity <= close_previous ? ~cur_parity : cur_parity;
      win_close_used <= close_previous ? used_now[~cur_parity] : used_now[cur_parity];
      win_close_tainted <= close_previous ? tainted_now[~cur_parity] : tainted_now[cur_parity];
      win_close_late <= last_sampled_age > PRIORITY_AGE;
    end
  end

  assign win_recent = recent;

  // Lone first block
  // The lanes pair blocks as they complete, so the partner is tracked from completed forwards. A
  // flush waits until no forwarded block is in progress, and a forwarded block that completes
  // makes it unnecessary because the lanes then settle the lone block themselves.
  assign track_distance = block_tag - track_tag;
  assign track_age = cur_tag - track_tag;
  assign block_dropped = (block_done & ~block_live) | block_short;
  assign partner_gone = track_valid
                      & ((block_dropped & ~((track_distance != 8'd0) & (track_distance < 8'(SAMPLE_STRIDE))))
                       | (track_age > PARTNER_LATE_AGE));
  assign flush_issue = flush_pending & ~forward_beat & ~(block_open & block_forward);

  // A forwarded block cut short by a block that is not forwarded would hold its X/E entry in the
  // lanes, so the lanes are flushed, which also discards a partly received block
  assign short_abandon = block_short & block_forward & ~start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_tag <= 8'd0;
      flush_pending <= 1'b0;
    end else if (forward_done) begin
      track_valid <= ~block_tag[3];
      track_tag <= block_tag;
      flush_pending <= 1'b0;
    end else if (flush_issue) begin
      track_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (partner_gone) begin
      flush_pending <= 1'b1;
    end
  end

  // Lane distribution register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_err_valid <= 1'b0;
      lane_err_first <= 1'b0;
      lane_err_flush <= 1'b0;
    end else begin
      lane_err_valid <= forward_beat;
      lane_err_first <= start_accept;
      lane_err_flush <= flush_issue | short_abandon | block_expire;
    end
  end

  // The kit's flops have an inverted output only. The distribution register holds the complement
  // of the error bins, so that neither it nor the port register needs an inverter on its output.
  always_ff @(posedge clk) begin
    lane_err_tag <= beat_zero ? port_tag : block_tag;
    lane_err_parity <= beat_zero ? start_parity : block_parity;
    lane_err_data_n <= ~port_data;
  end

  assign lane_err_data = ~lane_err_data_n;

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 8'd0;
      drop_last <= 8'd0;
    end else begin
      drop_seen <= lane_xe_drop;
      drop_last <= drop_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_reset <= 1'b0;
      count_unsampled <= 1'b0;
      count_late <= 1'b0;
      count_short <= 1'b0;
      count_tag_skip <= 1'b0;
      count_full <= 1'b0;
    end else begin
      count_reset <= block_done & (block_kind == KIND_RESET);
      count_unsampled <= block_done & (block_kind == KIND_UNSAMPLED);
      count_late <= block_done & ((block_kind == KIND_LATE) | (block_forward & block_expire));
      count_short <= block_short;
      count_tag_skip <= beat_zero & last_tag_valid & (port_tag != last_tag + 8'd1);
      // A lane whose clock stops during its drop pulse holds it, so we count rising edges
      count_full <= |(drop_seen & ~drop_last);
    end
  end

endmodule
