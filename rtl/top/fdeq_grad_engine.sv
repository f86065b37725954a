// Gradient constraint engine.
// At a window close the two lane columns stream the window's accumulator buffers into the reorder
// RAM, scaled to 16 bits and through inverse stages 0 and 1. If the window updates, the engine
// asks the tap unit for the update, runs inverse stages 2 and 3 in place, and a little later
// starts the pass that finishes both transforms and sends the tap words. The two passes share two
// general butterfly units, a unit for the twiddles 0, 8, 16 and 24 and the RAM read port on
// alternate cycles.
module fdeq_grad_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // window close
  input  logic         win_close,
  input  logic         win_close_parity,
  input  logic         win_close_used,
  input  logic         win_close_tainted,
  input  logic         win_close_late,
  input  logic [1:0]   win_recent,
  input  logic [31:0]  cycle_count,
  input  logic [4:0]   grad_shift,
  input  logic [7:0]   lane_enable,

  // lane read-out
  output logic [7:0]   rd_req,
  output logic         rd_parity,
  output logic         readout_active,
  output logic         readout_priority,
  input  logic [7:0]   rd_valid,
  input  logic [63:0]  rd_data [8],

  // update ownership
  input  logic         upd_allowed,
  input  logic         upd_grant,
  output logic         upd_req,
  output logic [31:0]  upd_close_time,

  // constrained gradient
  output logic         cgrad_valid,
  output logic [5:0]   cgrad_addr,
  output logic [175:0] cgrad_data,
  output logic         cgrad_last,

  // status
  output logic         engine_busy,
  output logic         window_skipped
);

  // Users of the shared units, in the top two tag bits
  localparam logic [1:0] USER_COLUMN = 2'd0;
  localparam logic [1:0] USER_INVERSE = 2'd1;
  localparam logic [1:0] USER_FORWARD = 2'd2;
  localparam int COLUMN_TAG_BITS = 9;
  localparam int TAG_BITS = COLUMN_TAG_BITS + 2;

  // The forward pass reads a word only after the inverse pass has written it. Comparing the write
  // and read cycle of every word gives 29 cycles between the first reads of the two passes at
  // least; this delay gives 31.
  localparam int FORWARD_DELAY = 32;

  typedef enum logic [1:0] {
    IDLE,
    READOUT,
    REQUEST,
    TRANSFORM
  } state_t;

  state_t      state;
  logic        update_wanted;
  logic        update_granted;
  logic        phase;
  logic        close_pending;
  logic        pending_parity;
  logic        pending_used;
  logic        pending_tainted;
  logic        pending_late;
  logic        pending_waited;
  logic        exclusive;
  logic        readout_late;
  logic        busy_held;
  logic        update_lanes;
  logic [31:0] pending_close_time;
  logic        take_close;
  logic        readout_start;
  logic        readout_settled;
  logic        readout_done;
  logic        inverse_start;
  logic        forward_start;
  logic [5:0]  forward_wait;
  logic        forward_waiting;
  logic        forward_done;

  // columns
  logic [1:0]  column_idle;
  logic        column_unit_valid [2];
  logic [4:0]  column_unit_twiddle [2];
  logic [COLUMN_TAG_BITS-1:0] column_unit_tag [2];
  logic signed [15:0] column_u_i [2];
  logic signed [15:0] column_u_q [2];
  logic signed [15:0] column_v_i [2];
  logic signed [15:0] column_v_q [2];
  logic        column_result [2];
  logic [1:0]  column_write_valid;
  logic [1:0][6:0] column_write_addr;
  logic [1:0][63:0] column_write_data;
  logic        column_write_taken [2];
  logic        write_turn;
  logic        write_column;

  // shared units
  logic        a_valid;
  logic [4:0]  a_twiddle;
  logic        a_dit;
  logic [1:0]  a_width;
  logic [TAG_BITS-1:0] a_tag;
  logic signed [19:0] a_u_i;
  logic signed [19:0] a_u_q;
  logic signed [19:0] a_v_i;
  logic signed [19:0] a_v_q;
  logic        a_done;
  logic [TAG_BITS-1:0] a_done_tag;
  logic signed [19:0] a_a_i;
  logic signed [19:0] a_a_q;
  logic signed [19:0] a_b_i;
  logic signed [19:0] a_b_q;

  logic        b_valid;
  logic [4:0]  b_twiddle;
  logic        b_dit;
  logic [1:0]  b_width;
  logic [TAG_BITS-1:0] b_tag;
  logic signed [21:0] b_u_i;
  logic signed [21:0] b_u_q;
  logic signed [21:0] b_v_i;
  logic signed [21:0] b_v_q;
  logic        b_done;
  logic [TAG_BITS-1:0] b_done_tag;
  logic signed [21:0] b_a_i;
  logic signed [21:0] b_a_q;
  logic signed [21:0] b_b_i;
  logic signed [21:0] b_b_q;

  logic        k_valid;
  logic [1:0]  k_quadrant;
  logic        k_dit;
  logic [1:0]  k_width;
  logic [1:0]  k_tag;
  logic signed [18:0] k_u_i;
  logic signed [18:0] k_u_q;
  logic signed [18:0] k_v_i;
  logic signed [18:0] k_v_q;
  logic        k_done;
  logic [1:0]  k_done_tag;
  logic signed [18:0] k_a_i;
  logic signed [18:0] k_a_q;
  logic signed [18:0] k_b_i;
  logic signed [18:0] k_b_q;

  // inverse pass
  logic        inverse_read;
  logic [6:0]  inverse_read_addr;
  logic        inverse_write;
  logic [6:0]  inverse_write_addr;
  logic [63:0] inverse_write_data;
  logic        inverse_s2_valid;
  logic [4:0]  inverse_s2_twiddle;
  logic signed [15:0] inverse_s2_u_i;
  logic signed [15:0] inverse_s2_u_q;
  logic signed [15:0] inverse_s2_v_i;
  logic signed [15:0] inverse_s2_v_q;
  logic        inverse_s3_valid;
  logic [1:0]  inverse_s3_quadrant;
  logic signed [15:0] inverse_s3_u_i;
  logic signed [15:0] inverse_s3_u_q;
  logic signed [15:0] inverse_s3_v_i;
  logic signed [15:0] inverse_s3_v_q;

  // forward pass
  logic        forward_read;
  logic [6:0]  forward_read_addr;
  logic        forward_s2_valid;
  logic [1:0]  forward_s2_quadrant;
  logic signed [17:0] forward_s2_u_i;
  logic signed [17:0] forward_s2_u_q;
  logic signed [17:0] forward_s2_v_i;
  logic signed [17:0] forward_s2_v_q;
  logic        forward_s3_valid;
  logic [4:0]  forward_s3_twiddle;
  logic signed [18:0] forward_s3_u_i;
  logic signed [18:0] forward_s3_u_q;
  logic signed [18:0] forward_s3_v_i;
  logic signed [18:0] forward_s3_v_q;
  logic        forward_late_valid;
  logic        forward_late_last;
  logic [4:0]  forward_late_twiddle;
  logic [1:0]  forward_late_width;
  logic signed [20:0] forward_late_u_i;
  logic signed [20:0] forward_late_u_q;
  logic signed [20:0] forward_late_v_i;
  logic signed [20:0] forward_late_v_q;

  // reorder RAM
  logic        ram_write;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [6:0]  ram_read_addr;
  logic [63:0] ram_read_data;
  logic [63:0] ram_read_data_q;

  // Cycle parity for the shared units and the RAM read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Window closes
  // A close that comes while the engine is busy waits in one register. A further close while one
  // waits is only counted as skipped, and its buffer stays unread, so its sums would carry into the
  // next window of that parity. Three closes within one engine run do not occur, because windows
  // are 1,024 cycles long.
  assign take_close = (state == IDLE) & close_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (win_close && (!close_pending || take_close)) begin
      close_pending <= 1'b1;
    end else if (take_close) begin
      close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_close && (!close_pending || take_close)) begin
      pending_parity <= win_close_parity;
      pending_used <= win_close_used;
      pending_tainted <= win_close_tainted;
      pending_late <= win_close_late;
      pending_waited <= (state != IDLE) | take_close;
      pending_close_time <= cycle_count;
    end
  end

  // Sequence
  assign readout_start = take_close & pending_used;
  assign readout_done = (state == READOUT) & readout_settled & (&column_idle);

  // The columns take the lane set at the read-out start, and the decision must come from the same
  // value, since upd_allowed follows a lane clock change one cycle later
  assign update_lanes = upd_allowed & (&lane_enable) & ~pending_tainted;

  // The port is asked for as the read-out starts, so that a command running at window close ends
  // during the read-out and does not delay the transforms. The decision to update is taken then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      readout_settled <= 1'b0;
      upd_req <= 1'b0;
      update_wanted <= 1'b0;
      update_granted <= 1'b0;
      inverse_start <= 1'b0;
      window_skipped <= 1'b0;
    end else begin
      readout_settled <= (state == READOUT);
      inverse_start <= 1'b0;
      window_skipped <= (take_close & ~pending_used)
                      | (readout_done & ~update_wanted)
                      | (win_close & close_pending & ~take_close);
      if (upd_req && upd_grant) begin
        upd_req <= 1'b0;
        update_granted <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (readout_start) begin
            state <= READOUT;
            update_wanted <= update_lanes;
            update_granted <= 1'b0;
            upd_req <= update_lanes;
          end
        end
        READOUT: begin
          if (readout_done) begin
            if (update_wanted) begin
              state <= REQUEST;
            end else begin
              state <= IDLE;
            end
          end
        end
        REQUEST: begin
          if (update_granted || (upd_req && upd_grant)) begin
            state <= TRANSFORM;
            inverse_start <= 1'b1;
          end
        end
        default: begin
          if (forward_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A read-out takes every accumulator port cycle, and the lanes hold back the other window's
  // jobs, when its close waited for the last window's transforms, or when its window closed late
  // and the next window has since had a young error block, which only skipped tags can give. Closes
  // can then come about 550 cycles apart, and two read-outs that share the port would not both meet
  // the update-loop bound. A neighbor that stays late loses no blocks this way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_parity <= 1'b0;
      readout_late <= 1'b0;
      exclusive <= 1'b0;
    end else if (readout_start) begin
      rd_parity <= pending_parity;
      readout_late <= pending_late;
      exclusive <= pending_waited | (pending_late & win_recent[~pending_parity]);
    end else if (state == READOUT && readout_late && win_recent[~rd_parity]) begin
      exclusive <= 1'b1;
    end
  end

  // The tap unit takes the close time with the grant, before the next read-out can start
  always_ff @(posedge clk) begin
    if (readout_start) begin
      upd_close_time <= pending_close_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_priority <= 1'b0;
    end else begin
      readout_active <= state == READOUT;
      readout_priority <= state == READOUT && exclusive;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_waiting <= 1'b0;
      forward_wait <= '0;
    end else if (inverse_start) begin
      forward_waiting <= 1'b1;
      forward_wait <= 6'(FORWARD_DELAY - 2);
    end else if (forward_waiting) begin
      forward_wait <= forward_wait - 6'd1;
      if (forward_wait == 6'd0) begin
        forward_waiting <= 1'b0;
      end
    end
  end

  assign forward_start = forward_waiting & (forward_wait == 6'd0);

  // A lane clock change must not land in the close cycle either, or the update decision and the
  // lanes that the columns read would see different values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_held <= 1'b0;
    end else begin
      busy_held <= (state != IDLE) | close_pending | win_close;
    end
  end

  assign engine_busy = busy_held | win_close;

  // Lane columns
  // Icarus merges both sides of a genvar comparison on a port, so each column copies its index
  for (genvar c = 0; c < 2; c++) begin : gen_column
    localparam int COLUMN = c;
    logic [63:0] lane_data [4];
    logic        write_valid;
    logic [6:0]  write_addr;
    logic [63:0] write_data;

    assign column_write_valid[c] = write_valid;
    assign column_write_addr[c] = write_addr;
    assign column_write_data[c] = write_data;

    for (genvar j = 0; j < 4; j++) begin : gen_lane
      assign lane_data[j] = rd_data[4*c + j];
    end

    fdeq_grad_column #(
      .COLUMN   (1'(c)),
      .TAG_BITS (COLUMN_TAG_BITS)
    ) u_column (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .start        (readout_start),
      .lane_mask    (lane_enable[4*c +: 4]),
      .grad_shift   (grad_shift),
      .idle         (column_idle[c]),
      .rd_req       (rd_req[4*c +: 4]),
      .rd_valid     (rd_valid[4*c +: 4]),
      .rd_data      (lane_data),
      .unit_valid   (column_unit_valid[c]),
      .unit_twiddle (column_unit_twiddle[c]),
      .unit_tag     (column_unit_tag[c]),
      .unit_u_i     (column_u_i[c]),
      .unit_u_q     (column_u_q[c]),
      .unit_v_i     (column_v_i[c]),
      .unit_v_q     (column_v_q[c]),
      .result_valid (column_result[c]),
      .result_tag   (COLUMN == 0 ? a_done_tag[COLUMN_TAG_BITS-1:0] : b_done_tag[COLUMN_TAG_BITS-1:0]),
      .result_a_i   (COLUMN == 0 ? a_a_i[15:0] : b_a_i[15:0]),
      .result_a_q   (COLUMN == 0 ? a_a_q[15:0] : b_a_q[15:0]),
      .result_b_i   (COLUMN == 0 ? a_b_i[15:0] : b_b_i[15:0]),
      .result_b_q   (COLUMN == 0 ? a_b_q[15:0] : b_b_q[15:0]),
      .write_valid  (write_valid),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_taken  (column_write_taken[c])
    );
  end

  assign column_result[0] = a_done & (a_done_tag[TAG_BITS-1 -: 2] == USER_COLUMN);
  assign column_result[1] = b_done & (b_done_tag[TAG_BITS-1 -: 2] == USER_COLUMN);

  // Column writes take turns when both columns have one
  assign write_column = column_write_valid[1] & (~column_write_valid[0] | write_turn);
  assign column_write_taken[0] = column_write_valid[0] & ~write_column;
  assign column_write_taken[1] = write_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else if (column_write_valid[0] & column_write_valid[1]) begin
      write_turn <= ~write_turn;
    end
  end

  // First general unit: column 0, inverse stage 2, forward stage 3
  always_comb begin
    a_valid = 1'b1;
    if (column_unit_valid[0]) begin
      a_dit = 1'b0;
      a_width = 2'd0;
      a_twiddle = column_unit_twiddle[0];
      a_tag = {USER_COLUMN, column_unit_tag[0]};
      a_u_i = 20'(column_u_i[0]);
      a_u_q = 20'(column_u_q[0]);
      a_v_i = 20'(column_v_i[0]);
      a_v_q = 20'(column_v_q[0]);
    end else if (inverse_s2_valid) begin
      a_dit = 1'b0;
      a_width = 2'd0;
      a_twiddle = inverse_s2_twiddle;
      a_tag = {USER_INVERSE, COLUMN_TAG_BITS'(0)};
      a_u_i = 20'(inverse_s2_u_i);
      a_u_q = 20'(inverse_s2_u_q);
      a_v_i = 20'(inverse_s2_v_i);
      a_v_q = 20'(inverse_s2_v_q);
    end else begin
      a_valid = forward_s3_valid;
      a_dit = 1'b1;
      a_width = 2'd1;
      a_twiddle = forward_s3_twiddle;
      a_tag = {USER_FORWARD, COLUMN_TAG_BITS'(0)};
      a_u_i = 20'(forward_s3_u_i);
      a_u_q = 20'(forward_s3_u_q);
      a_v_i = 20'(forward_s3_v_i);
      a_v_q = 20'(forward_s3_v_q);
    end
  end

  fdeq_fft_butterfly #(
    .TAG_BITS (TAG_BITS),
    .WIDTH    (20)
  ) u_butterfly_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (a_valid),
    .in_dit     (a_dit),
    .in_twiddle (a_twiddle),
    .in_width   (a_width),
    .in_tag     (a_tag),
    .in_u_i     (a_u_i),
    .in_u_q     (a_u_q),
    .in_v_i     (a_v_i),
    .in_v_q     (a_v_q),
    .out_valid  (a_done),
    .out_tag    (a_done_tag),
    .out_a_i    (a_a_i),
    .out_a_q    (a_a_q),
    .out_b_i    (a_b_i),
    .out_b_q    (a_b_q)
  );

  // Second general unit: column 1, forward stages 4 and 5
  always_comb begin
    if (column_unit_valid[1]) begin
      b_valid = 1'b1;
      b_dit = 1'b0;
      b_width = 2'd0;
      b_twiddle = column_unit_twiddle[1];
      b_tag = {USER_COLUMN, column_unit_tag[1]};
      b_u_i = 22'(column_u_i[1]);
      b_u_q = 22'(column_u_q[1]);
      b_v_i = 22'(column_v_i[1]);
      b_v_q = 22'(column_v_q[1]);
    end else begin
      b_valid = forward_late_valid;
      b_dit = 1'b1;
      b_width = forward_late_width;
      b_twiddle = forward_late_twiddle;
      b_tag = {USER_FORWARD, COLUMN_TAG_BITS'(forward_late_last)};
      b_u_i = 22'(forward_late_u_i);
      b_u_q = 22'(forward_late_u_q);
      b_v_i = 22'(forward_late_v_i);
      b_v_q = 22'(forward_late_v_q);
    end
  end

  fdeq_fft_butterfly #(
    .TAG_BITS (TAG_BITS),
    .WIDTH    (22)
  ) u_butterfly_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (b_valid),
    .in_dit     (b_dit),
    .in_twiddle (b_twiddle),
    .in_width   (b_width),
    .in_tag     (b_tag),
    .in_u_i     (b_u_i),
    .in_u_q     (b_u_q),
    .in_v_i     (b_v_i),
    .in_v_q     (b_v_q),
    .out_valid  (b_done),
    .out_tag    (b_done_tag),
    .out_a_i    (b_a_i),
    .out_a_q    (b_a_q),
    .out_b_i    (b_b_i),
    .out_b_q    (b_b_q)
  );

  // Unit for e = 0, 8, 16, 24: inverse stage 3, forward stage 2
  always_comb begin
    if (inverse_s3_valid) begin
      k_valid = 1'b1;
      k_dit = 1'b0;
      k_width = 2'd0;
      k_quadrant = inverse_s3_quadrant;
      k_tag = USER_INVERSE;
      k_u_i = 19'(inverse_s3_u_i);
      k_u_q = 19'(inverse_s3_u_q);
      k_v_i = 19'(inverse_s3_v_i);
      k_v_q = 19'(inverse_s3_v_q);
    end else begin
      k_valid = forward_s2_valid;
      k_dit = 1'b1;
      k_width = 2'd0;
      k_quadrant = forward_s2_quadrant;
      k_tag = USER_FORWARD;
      k_u_i = 19'(forward_s2_u_i);
      k_u_q = 19'(forward_s2_u_q);
      k_v_i = 19'(forward_s2_v_i);
      k_v_q = 19'(forward_s2_v_q);
    end
  end

  fdeq_fft_butterfly_k #(
    .TAG_BITS (2),
    .WIDTH    (19)
  ) u_butterfly_k (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (k_valid),
    .in_dit     (k_dit),
    .in_quadrant (k_quadrant),
    .in_width   (k_width),
    .in_tag     (k_tag),
    .in_u_i     (k_u_i),
    .in_u_q     (k_u_q),
    .in_v_i     (k_v_i),
    .in_v_q     (k_v_q),
    .out_valid  (k_done),
    .out_tag    (k_done_tag),
    .out_a_i    (k_a_i),
    .out_a_q    (k_a_q),
    .out_b_i    (k_b_i),
    .out_b_q    (k_b_q)
  );

  // Inverse stages 2 and 3
  fdeq_fft_inverse #(
    .PHASE (1'b0)
  ) u_inverse (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (inverse_start),
    .phase          (phase),
    .read_enable    (inverse_read),
    .read_addr      (inverse_read_addr),
    .read_data      (ram_read_data_q),
    .write_enable   (inverse_write),
    .write_addr     (inverse_write_addr),
    .write_data     (inverse_write_data),
    .stage2_valid   (inverse_s2_valid),
    .stage2_twiddle (inverse_s2_twiddle),
    .stage2_u_i     (inverse_s2_u_i),
    .stage2_u_q     (inverse_s2_u_q),
    .stage2_v_i     (inverse_s2_v_i),
    .stage2_v_q     (inverse_s2_v_q),
    .stage2_done    (a_done & (a_done_tag[TAG_BITS-1 -: 2] == USER_INVERSE)),
    .stage2_a_i     (a_a_i[15:0]),
    .stage2_a_q     (a_a_q[15:0]),
    .stage2_b_i     (a_b_i[15:0]),
    .stage2_b_q     (a_b_q[15:0]),
    .stage3_valid   (inverse_s3_valid),
    .stage3_quadrant (inverse_s3_quadrant),
    .stage3_u_i     (inverse_s3_u_i),
    .stage3_u_q     (inverse_s3_u_q),
    .stage3_v_i     (inverse_s3_v_i),
    .stage3_v_q     (inverse_s3_v_q),
    .stage3_done    (k_done & (k_done_tag == USER_INVERSE)),
    .stage3_a_i     (k_a_i[15:0]),
    .stage3_a_q     (k_a_q[15:0]),
    .stage3_b_i     (k_b_i[15:0]),
    .stage3_b_q     (k_b_q[15:0])
  );

  // Rest of the inverse transform, zeroing and forward transform
  fdeq_fft_forward #(
    .PHASE (1'b1)
  ) u_forward (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (forward_start),
    .phase          (phase),
    .done           (forward_done),
    .read_enable    (forward_read),
    .read_addr      (forward_read_addr),
    .read_data      (ram_read_data_q),
    .stage2_valid   (forward_s2_valid),
    .stage2_quadrant (forward_s2_quadrant),
    .stage2_u_i     (forward_s2_u_i),
    .stage2_u_q     (forward_s2_u_q),
    .stage2_v_i     (forward_s2_v_i),
    .stage2_v_q     (forward_s2_v_q),
    .stage2_done    (k_done & (k_done_tag == USER_FORWARD)),
    .stage2_a_i     (k_a_i),
    .stage2_a_q     (k_a_q),
    .stage2_b_i     (k_b_i),
    .stage2_b_q     (k_b_q),
    .stage3_valid   (forward_s3_valid),
    .stage3_twiddle (forward_s3_twiddle),
    .stage3_u_i     (forward_s3_u_i),
    .stage3_u_q     (forward_s3_u_q),
    .stage3_v_i     (forward_s3_v_i),
    .stage3_v_q     (forward_s3_v_q),
    .stage3_done    (a_done & (a_done_tag[TAG_BITS-1 -: 2] == USER_FORWARD)),
    .stage3_a_i     (a_a_i),
    .stage3_a_q     (a_a_q),
    .stage3_b_i     (a_b_i),
    .stage3_b_q     (a_b_q),
    .late_valid     (forward_late_valid),
    .late_last      (forward_late_last),
    .late_twiddle   (forward_late_twiddle),
    .late_width     (forward_late_width),
    .late_u_i       (forward_late_u_i),
    .late_u_q       (forward_late_u_q),
    .late_v_i       (forward_late_v_i),
    .late_v_q       (forward_late_v_q),
    .late_done      (b_done & (b_done_tag[TAG_BITS-1 -: 2] == USER_FORWARD)),
    .late_done_last (b_done_tag[0]),
    .late_a_i       (b_a_i),
    .late_a_q       (b_a_q),
    .late_b_i       (b_b_i),
    .late_b_q       (b_b_q),
    .cgrad_valid    (cgrad_valid),
    .cgrad_addr     (cgrad_addr),
    .cgrad_data     (cgrad_data),
    .cgrad_last     (cgrad_last)
  );

  // Reorder RAM
  // Column writes and inverse-pass writes belong to different states; the two passes read on
  // alternate cycles.
  assign ram_write = inverse_write | column_write_valid[0] | column_write_valid[1];
  assign ram_write_addr = inverse_write ? inverse_write_addr : column_write_addr[write_column];
  assign ram_write_data = inverse_write ? inverse_write_data : column_write_data[write_column];
  assign ram_read = inverse_read | forward_read;
  assign ram_read_addr = inverse_read ? inverse_read_addr : forward_read_addr;

  fdeq_rf128x64 u_reorder (
    .wclk  (clk),
    .wen   (ram_write),
    .waddr (ram_write_addr),
    .wdata (ram_write_data),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (ram_read),
    .raddr (ram_read_addr),
    .rdata (ram_read_data)
  );

  always_ff @(posedge clk) begin
    ram_read_data_q <= ram_read_data;
  end

  // The checks start with the first reset, because a gate-level run starts every flop at random.
  // Nothing but the assertions reads this flag, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Unit and port sharing rules that the schedule guarantees
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(inverse_s2_valid && forward_s3_valid))
        else $error("engine: inverse stage 2 and forward stage 3 met on the first unit");
      assert (!(inverse_s3_valid && forward_s2_valid))
        else $error("engine: inverse stage 3 and forward stage 2 met on the third unit");
      assert (!(inverse_read && forward_read))
        else $error("engine: both passes read the RAM in one cycle");
      assert (!(column_unit_valid[0] && (inverse_s2_valid || forward_s3_valid)))
        else $error("engine: column 0 met a transform on the first unit");
      assert (!(column_unit_valid[1] && forward_late_valid))
        else $error("engine: column 1 met a transform on the second unit");
      assert (!(inverse_write && (column_write_valid[0] || column_write_valid[1])))
        else $error("engine: read-out and inverse pass wrote the RAM in one cycle");
    end
  end

endmodule
