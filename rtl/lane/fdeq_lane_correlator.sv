// Gradient correlator: pairs sampled error blocks and accumulates conj(X) * E into the accumulator SRAM.
// Completed blocks are paired by tag into jobs, which run in arrival order. A job issues its 32
// accumulator words back to back, one read-modify-write per word with the products of both blocks
// added, and skips the read of a word whose written bit is clear. The read-out shares the SRAM read
// port in the cycles in which no job runs.
module fdeq_lane_correlator
  import fdeq_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic                        dsp_clk,
  input  logic                        rst_n,
  input  logic                        ctl_acc_clear,
  input  logic                        ctl_readout_active,
  input  logic                        ctl_readout_priority,
  input  logic                        err_in_flush,
  output logic                        clear,

  // X/E buffer
  input  logic                        arrival_valid,
  input  logic [1:0]                  arrival_entry,
  input  logic [TAG_BITS-1:0]         arrival_tag,
  input  logic                        arrival_parity,
  input  logic [ENTRIES-1:0]          entry_busy,
  input  logic [ENTRIES-1:0]          entry_ready,
  input  logic [ENTRIES-1:0]          entry_parity,
  output logic [ENTRIES-1:0]          entry_release,
  output logic [ENTRIES-1:0][LANE_BINS-1:0] read_select_a,
  output logic [ENTRIES-1:0][LANE_BINS-1:0] read_select_b,
  output logic [1:0]                  read_arm,
  input  logic [1:0][SAMPLE_BITS-1:0] sample_a,
  input  logic [1:0][SAMPLE_BITS-1:0] error_a,
  input  logic [1:0][SAMPLE_BITS-1:0] sample_b,
  input  logic [1:0][SAMPLE_BITS-1:0] error_b,

  // read-out
  input  logic                        readout_streaming,
  input  logic                        readout_parity,
  input  logic                        request_parity,
  input  logic                        readout_issue,
  input  logic [5:0]                  readout_address,
  output logic                        port_busy,
  output logic [1:0]                  parity_busy,
  output logic                        readout_written,
  output logic [1:0][ACC_BITS-1:0]    acc_data,

  // accumulator SRAM
  output logic                        acc_wen,
  output logic [5:0]                  acc_waddr,
  output logic [63:0]                 acc_wdata,
  output logic                        acc_ren,
  output logic [5:0]                  acc_raddr,
  input  logic [63:0]                 acc_rdata
);

  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int WORDS = ACC_BUFFER_WORDS;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int PAIR_SHIFT = $clog2(2 * SAMPLE_STRIDE);
  localparam int PAIR_BITS = TAG_BITS - PAIR_SHIFT;
  localparam int SECOND_BIT = $clog2(SAMPLE_STRIDE);

  typedef struct packed {
    logic [1:0] entry_a;
    logic [1:0] entry_b;
    logic       paired;
    logic       parity;
  } job_t;

  // Control input register
  logic flush;
  logic sharing;
  logic exclusive;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      flush <= 1'b0;
      sharing <= 1'b0;
      exclusive <= 1'b0;
    end else begin
      clear <= ctl_acc_clear;
      flush <= err_in_flush;
      sharing <= ctl_readout_active;
      exclusive <= ctl_readout_priority;
    end
  end

  // Pairing.
  // A flush, or a read-out of the pending first's window, releases it before the block that arrives
  // in the same cycle is looked at, so that block then runs alone too. The read-out is taken from the
  // registered broadcast flag and parity, not from this lane's own request, because the top asks the
  // lanes of a column one after the other and every lane must release in the same cycle.
  logic                 pending_valid;
  logic [1:0]           pending_entry;
  logic [PAIR_BITS-1:0] pending_pair;
  logic                 pending_parity;

  logic                 arrival_second;
  logic                 pending_forced;
  logic                 arrival_matches;
  logic                 pair_formed;
  logic                 pending_alone;
  logic                 arrival_alone;
  logic                 arrival_waits;
  job_t                 pending_job;
  job_t                 arrival_job;

  assign arrival_second = arrival_tag[SECOND_BIT];
  assign pending_forced = flush || (sharing && request_parity == pending_parity);
  assign arrival_matches = arrival_second && arrival_tag[PAIR_SHIFT+:PAIR_BITS] == pending_pair && arrival_parity == pending_parity;
  assign pair_formed = arrival_valid && pending_valid && !pending_forced && arrival_matches;
  assign pending_alone = pending_valid && (pending_forced || (arrival_valid && !arrival_matches));
  assign arrival_alone = arrival_valid && arrival_second && !pair_formed;
  assign arrival_waits = arrival_valid && !arrival_second;

  assign pending_job.entry_a = pending_entry;
  assign pending_job.entry_b = '0;
  assign pending_job.paired = 1'b0;
  assign pending_job.parity = pending_parity;
  assign arrival_job.entry_a = pair_formed ? pending_entry : arrival_entry;
  assign arrival_job.entry_b = arrival_entry;
  assign arrival_job.paired = pair_formed;
  assign arrival_job.parity = arrival_parity;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
    end else if (arrival_waits) begin
      pending_valid <= 1'b1;
    end else if (pending_alone || pair_formed) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (arrival_waits) begin
      pending_entry <= arrival_entry;
      pending_pair <= arrival_tag[PAIR_SHIFT+:PAIR_BITS];
      pending_parity <= arrival_parity;
    end
  end

  // Job queue.
  // Every queued job holds at least one entry that no other job or the pending first holds, so
  // the queue never needs more places than there are entries.
  job_t [ENTRIES-1:0] queue;
  logic [1:0]         queue_count;
  job_t [ENTRIES-1:0] queue_next;
  logic [1:0]         queue_count_next;
  logic               push_pending;
  logic               push_arrival;
  logic               job_start;
  job_t               head;
  job_t               next;
  job_t               start_job;
  logic               head_ready;
  logic               merge;

  assign push_pending = pending_alone;
  assign push_arrival = pair_formed || arrival_alone;

  always_comb begin
    queue_next = queue;
    queue_count_next = queue_count;
    if (job_start && merge) begin
      for (int i = 0; i < ENTRIES - 2; i++) begin
        queue_next[i] = queue[i+2];
      end
      queue_count_next = queue_count_next - 2'd2;
    end else if (job_start) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        queue_next[i] = queue[i+1];
      end
      queue_count_next = queue_count_next - 2'd1;
    end
    if (push_pending) begin
      queue_next[queue_count_next] = pending_job;
      queue_count_next = queue_count_next + 2'd1;
    end
    if (push_arrival) begin
      queue_next[queue_count_next] = arrival_job;
      queue_count_next = queue_count_next + 2'd1;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge dsp_clk) begin
    queue <= queue_next;
  end

  logic [WORD_BITS-1:0] free_cycles;
  logic                 free_enough;

  // Job start: the head waits for its data and for a read-out of its parity to finish.
  // A lone head takes a lone block of its parity queued behind it along as its partner, so two lone
  // blocks cost one pass over the accumulator. This keeps the work that a read-out waits for to two
  // jobs, whatever the X/E buffer holds.
  assign head = queue[0];
  assign next = queue[1];
  assign head_ready = entry_ready[head.entry_a] && (!head.paired || entry_ready[head.entry_b]);
  assign merge = queue_count >= 2'd2 && !head.paired && !next.paired && next.parity == head.parity
              && entry_ready[next.entry_a];

  assign start_job.entry_a = head.entry_a;
  assign start_job.entry_b = merge ? next.entry_a : head.entry_b;
  assign start_job.paired = head.paired || merge;
  assign start_job.parity = head.parity;
  assign job_start = queue_count != '0 && head_ready && !(readout_streaming && readout_parity == head.parity) && !port_busy
                  && !(sharing && (exclusive || !free_enough) && head.parity != request_parity);

  // Word issue
  logic                 running;
  job_t                 run_job;
  logic [WORD_BITS-1:0] run_word;
  logic [5:0]           run_address;
  logic [2*WORDS-1:0]   written;

  assign port_busy = running;
  assign run_address = {run_job.parity, run_word};

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_job <= '0;
      run_word <= '0;
    end else if (clear) begin
      running <= 1'b0;
    end else if (job_start) begin
      running <= 1'b1;
      run_job <= start_job;
      run_word <= '0;
    end else if (running) begin
      running <= run_word != WORD_BITS'(WORDS - 1);
      run_word <= run_word + 1'b1;
    end
  end

  // Operand selects, one-hot over entry and bin, so that the X/E read mux needs no decode.
  // A lone block selects nothing for its partner, which then reads as zero.
  logic [ENTRIES-1:0][LANE_BINS-1:0] select_a;
  logic [ENTRIES-1:0][LANE_BINS-1:0] select_b;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select_entry
    for (genvar m = 0; m < LANE_BINS; m++) begin : g_select_bin
      assign select_a[e][m] = run_job.entry_a == 2'(e) && run_word[2:0] == 3'(m);
      assign select_b[e][m] = run_job.paired && run_job.entry_b == 2'(e) && run_word[2:0] == 3'(m);
    end
  end

  // Issue register and SRAM read
  logic                 issue_valid;
  logic                 issue_last;
  job_t                 issue_job;
  logic [WORD_BITS-1:0] issue_word;
  logic                 issue_old;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      issue_old <= 1'b0;
      acc_ren <= 1'b0;
      acc_raddr <= '0;
    end else begin
      issue_valid <= running && !clear;
      issue_last <= run_word == WORD_BITS'(WORDS - 1);
      issue_old <= written[run_address];
      acc_ren <= (running && !clear && written[run_address]) || readout_issue;
      acc_raddr <= running ? run_address : readout_address;
    end
  end

  // These follow reset registers every cycle, so they are known before a reset ends.
  always_ff @(posedge dsp_clk) begin
    issue_job <= run_job;
    issue_word <= run_word;
    read_select_a <= select_a;
    read_select_b <= select_b;
  end

  // Written bits: set at issue, cleared by the read-out and by ctl_acc_clear
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (clear) begin
      written <= '0;
    end else begin
      if (running) begin
        written[run_address] <= 1'b1;
      end
      if (readout_issue) begin
        written[readout_address] <= 1'b0;
      end
    end
  end

  assign readout_written = written[readout_address];

  // Entries are free once the last word has read its operands
  logic [ENTRIES-1:0] release_a;
  logic [ENTRIES-1:0] release_b;

  assign release_a = ENTRIES'(1) << issue_job.entry_a;
  assign release_b = issue_job.paired ? ENTRIES'(1) << issue_job.entry_b : '0;
  assign entry_release = issue_valid && issue_last ? release_a | release_b : '0;

  // Booth encoding of the selected samples
  assign read_arm = issue_word[WORD_BITS-1:WORD_BITS-2];

  logic [1:0][1:0][DIGITS-1:0] sample_one;
  logic [1:0][1:0][DIGITS-1:0] sample_two;
  logic [1:0][1:0][DIGITS-1:0] sample_negative;

  for (genvar c = 0; c < 2; c++) begin : g_encode
    fdeq_lane_booth_encoder u_encoder_a (
      .value    (sample_a[c]),
      .one      (sample_one[0][c]),
      .two      (sample_two[0][c]),
      .negative (sample_negative[0][c])
    );

    fdeq_lane_booth_encoder u_encoder_b (
      .value    (sample_b[c]),
      .one      (sample_one[1][c]),
      .two      (sample_two[1][c]),
      .negative (sample_negative[1][c])
    );
  end

  // Operand register, [block][component]
  logic                             operand_valid;
  logic [5:0]                       operand_address;
  logic                             operand_old;
  logic [1:0][1:0][DIGITS-1:0]      operand_one;
  logic [1:0][1:0][DIGITS-1:0]      operand_two;
  logic [1:0][1:0][DIGITS-1:0]      operand_negative;
  logic [1:0][1:0][SAMPLE_BITS-1:0] operand_error;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_address <= '0;
      operand_old <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      operand_address <= {issue_job.parity, issue_word};
      operand_old <= issue_old;
    end
  end

  always_ff @(posedge dsp_clk) begin
    operand_one[0] <= sample_one[0];
    operand_two[0] <= sample_two[0];
    operand_negative[0] <= sample_negative[0];
    operand_one[1] <= sample_one[1];
    operand_two[1] <= sample_two[1];
    operand_negative[1] <= sample_negative[1];
    operand_error[0] <= error_a;
    operand_error[1] <= error_b;
  end

  // Products of both blocks in carry-save form.
  // Component c of conj(X) * E takes, for each block, sample component k times error component
  // k xor c, and only X.Q * E.I of the Q component is subtracted.
  logic [1:0][ACC_BITS-1:0] product_sum;
  logic [1:0][ACC_BITS-1:0] product_carry;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [3:0][DIGITS-1:0]      one;
    logic [3:0][DIGITS-1:0]      two;
    logic [3:0][DIGITS-1:0]      negative;
    logic [3:0][SAMPLE_BITS-1:0] multiplicand;

    for (genvar b = 0; b < 2; b++) begin : g_block
      for (genvar k = 0; k < 2; k++) begin : g_kind
        localparam int J = 2 * b + k;
        localparam bit SUBTRACT = c == 1 && k == 1;
        assign one[J] = operand_one[b][k];
        assign two[J] = operand_two[b][k];
        assign negative[J] = operand_negative[b][k] ^ {DIGITS{SUBTRACT}};
        assign multiplicand[J] = operand_error[b][k^c];
      end
    end

    fdeq_lane_booth_sum #(
      .PRODUCTS          (4),
      .MULTIPLICAND_BITS (SAMPLE_BITS),
      .WIDTH             (ACC_BITS),
      .BIAS              (0)
    ) u_sum (
      .one          (one),
      .two          (two),
      .negative     (negative),
      .multiplicand (multiplicand),
      .sum          (product_sum[c]),
      .carry        (product_carry[c])
    );
  end

  // Product register
  logic                     product_valid;
  logic [5:0]               product_address;
  logic                     product_old;
  logic [1:0][ACC_BITS-1:0] sum_value;
  logic [1:0][ACC_BITS-1:0] carry_value;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_address <= '0;
      product_old <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_address <= operand_address;
      product_old <= operand_old;
    end
  end

  always_ff @(posedge dsp_clk) begin
    sum_value <= product_sum;
    carry_value <= product_carry;
  end

  // SRAM read data, two cycles after acc_ren
  always_ff @(posedge dsp_clk) begin
    acc_data <= acc_rdata;
  end

  // Accumulate, starting an unwritten word from zero
  logic [1:0][ACC_BITS-1:0] accumulated;

  for (genvar c = 0; c < 2; c++) begin : g_accumulate
    logic [2:0][ACC_BITS-1:0] rows;
    logic [ACC_BITS-1:0]      sum;
    logic [ACC_BITS-1:0]      carry;

    assign rows[0] = product_old ? acc_data[c] : '0;
    assign rows[1] = sum_value[c];
    assign rows[2] = carry_value[c];

    fdeq_lane_csa_tree #(
      .ROWS  (3),
      .WIDTH (ACC_BITS)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign accumulated[c] = sum + carry;
  end

  // SRAM write
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      acc_wen <= 1'b0;
      acc_waddr <= '0;
    end else begin
      acc_wen <= product_valid;
      acc_waddr <= product_address;
    end
  end

  always_ff @(posedge dsp_clk) begin
    acc_wdata <= accumulated;
  end

  // Work of each parity still ahead of the SRAM write stage
  logic [1:0] pipeline_busy;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [ENTRIES-1:0] entry_match;
    assign entry_match = entry_busy & (p == 1 ? entry_parity : ~entry_parity);
    assign pipeline_busy[p] = (issue_valid && issue_job.parity == 1'(p))
                              || (operand_valid && operand_address[5] == 1'(p))
                              || (product_valid && product_address[5] == 1'(p));
    assign parity_busy[p] = entry_match != '0 || pipeline_busy[p];
  end

  // Read-out share.
  // While the top reads out a window, a job of the other window starts only after the read port has
  // been free for 31 cycles since the last job, so with the cycle of its start the read-out gets 32
  // of every 64 port cycles whatever the error stream. Jobs of the window being read run at once,
  // since the read-out waits for them. The count also starts again while the last of those jobs is
  // in the pipeline and for one cycle after, because a lane's stream waits for that pipeline and
  // must still find 32 free cycles. A priority read-out holds back every job of the other window.
  // Every lane sees the same flags and parity in the same cycle, so all lanes delay and drop the
  // same blocks. A clear sets the count as after a long idle time, so that lanes whose clocks were
  // stopped count alike with the others.
  logic drain;
  logic drain_late;

  assign drain = sharing && pipeline_busy[request_parity];
  assign free_enough = free_cycles == WORD_BITS'(WORDS - 1);

  always_ff @(posedge dsp_clk) begin
    if (!rst_n || clear) begin
      drain_late <= 1'b0;
    end else begin
      drain_late <= drain;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n || clear) begin
      free_cycles <= WORD_BITS'(WORDS - 1);
    end else if (port_busy || drain || drain_late) begin
      free_cycles <= '0;
    end else if (!free_enough) begin
      free_cycles <= free_cycles + 1'b1;
    end
  end

endmodule
