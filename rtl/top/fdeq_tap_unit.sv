// Tap unit. The single-port tap RAM holds four sets of 64 words, and pointers name the set that
// plays each role (working, start, last good, spare). A command or update reads one set word by
// word and writes the spare, the snapshot RAM or the lanes, then commits by moving a pointer, so a
// reset never leaves a half-written set in use. Every word read is written or sent three cycles
// later, and writes take the port ahead of reads.
module fdeq_tap_unit
  import fdeq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // gradient engine
  input  logic                     cgrad_valid,
  input  logic [SET_ADDR_BITS-1:0] cgrad_addr,
  input  logic [175:0]             cgrad_data,
  input  logic                     cgrad_last,
  input  logic                     upd_req,
  input  logic [31:0]              upd_close_time,
  input  logic                     engine_busy,
  output logic                     upd_grant,
  output logic                     upd_allowed,

  // configuration
  input  logic [3:0]               step_shift,
  input  logic                     adapt_enable,
  input  logic [7:0]               lane_enable,
  input  logic                     lane_turned_on,

  // commands and host writes
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_code,
  input  logic                     host_wr_valid,
  input  logic [SET_ADDR_BITS-1:0] host_wr_addr,
  input  logic [127:0]             host_wr_data,
  output logic                     cmd_accepted,
  output logic                     cmd_refused,
  output logic                     host_wr_done,

  // status
  output logic                     cmd_busy,
  output logic                     working_valid,
  output logic                     start_valid,
  output logic                     last_good_valid,
  output logic                     snapshot_valid,
  output logic                     gate_change_ok,
  output logic                     update_applied,
  output logic [31:0]              applied_close_time,

  // block boundary from the input unit
  input  logic                     apply_ok,

  // lanes
  output logic                     tap_valid,
  output logic [SET_ADDR_BITS-1:0] tap_addr,
  output logic [127:0]             tap_data,
  output logic                     tap_apply,

  // snapshot RAM write side
  output logic                     snap_wen,
  output logic [SET_ADDR_BITS-1:0] snap_waddr,
  output logic [127:0]             snap_wdata
);

  localparam int STEP_BITS = TAP_BITS + 1;

  // The engine sends its words in pairs, at most two in eight consecutive cycles, and a word
  // leaves the queue two cycles after its read, so two words are enough.
  localparam int QUEUE_DEPTH = 2;
  localparam int SUM_SIGN_BITS = STEP_BITS - TAP_BITS + 2;
  localparam int RAM_ADDR_BITS = SET_ADDR_BITS + 2;
  localparam logic [SET_ADDR_BITS-1:0] LAST_WORD = SET_ADDR_BITS'(SET_WORDS - 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_UPDATE,
    PHASE_COPY,
    PHASE_FINISH
  } phase_t;

  // Command codes are those of the COMMAND register
  typedef enum logic [2:0] {
    JOB_NONE = 3'd0,
    JOB_LOAD_START = 3'd1,
    JOB_SAVE = 3'd2,
    JOB_RESTORE = 3'd3,
    JOB_SNAPSHOT = 3'd4,
    JOB_REBROADCAST = 3'd5,
    JOB_UPDATE = 3'd6
  } job_t;

  phase_t phase;
  job_t job;
  job_t cmd_job;

  logic cmd_pending;
  logic cmd_running;
  logic cmd_source_valid;
  logic cmd_take;
  logic update_waiting;
  logic rebroadcast_pending;
  logic host_pending;
  logic [SET_ADDR_BITS-1:0] host_addr;
  logic [127:0] host_word;

  logic start_update;
  logic start_command;
  logic start_rebroadcast;
  logic host_write;

  logic job_writes_set;
  logic job_broadcasts;
  logic [1:0] source_set;
  logic [SET_ADDR_BITS:0] copy_index;

  logic queue_read_ready;
  logic [SET_ADDR_BITS-1:0] queue_read_addr;
  logic [8*STEP_BITS-1:0] head_step;
  logic head_last;

  logic read_ready;
  logic issue_write;
  logic issue_read;
  logic [SET_ADDR_BITS-1:0] read_word;

  logic ram_ce;
  logic ram_we;
  logic [RAM_ADDR_BITS-1:0] ram_addr;
  logic [127:0] ram_rdata;
  logic [127:0] ram_word;
  logic [8*STEP_BITS-1:0] step_word;
  logic step_last;

  logic access_valid;
  logic [SET_ADDR_BITS-1:0] access_word;
  logic data_valid;
  logic [SET_ADDR_BITS-1:0] data_word;
  logic compute_valid;
  logic [SET_ADDR_BITS-1:0] compute_word;
  logic compute_last;
  logic [127:0] updated_word;
  logic [127:0] out_word_n;
  logic [SET_ADDR_BITS-1:0] out_addr;

  logic commit;
  logic [1:0] working_set;
  logic [1:0] start_set;
  logic [1:0] last_good_set;
  logic [1:0] spare_set;
  logic       host_clk;
  logic       data_clk;
  logic       out_clk;

  // Command intake
  always_comb begin
    case (job_t'(cmd_code))
      JOB_LOAD_START: cmd_source_valid = start_valid;
      JOB_SAVE: cmd_source_valid = working_valid;
      JOB_RESTORE: cmd_source_valid = last_good_valid;
      JOB_SNAPSHOT: cmd_source_valid = working_valid;
      default: cmd_source_valid = 1'b0;
    endcase
  end

  assign cmd_busy = cmd_pending | cmd_running;
  assign cmd_take = cmd_valid & cmd_source_valid & ~cmd_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_accepted <= 1'b0;
      cmd_refused <= 1'b0;
      cmd_pending <= 1'b0;
      cmd_job <= JOB_NONE;
    end else begin
      cmd_accepted <= cmd_take;
      cmd_refused <= cmd_valid & ~cmd_take;
      if (cmd_take) begin
        cmd_pending <= 1'b1;
        cmd_job <= job_t'(cmd_code);
      end else if (start_command) begin
        cmd_pending <= 1'b0;
      end
    end
  end

  // Update requests and lane rebroadcasts
  // We latch upd_req, so it may be a pulse or a level, and ignore it while an update owns the
  // port, because the engine can hold it for a cycle or two after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_waiting <= 1'b0;
      rebroadcast_pending <= 1'b0;
    end else begin
      update_waiting <= (update_waiting | upd_req & (job != JOB_UPDATE)) & ~start_update;
      rebroadcast_pending <= (rebroadcast_pending | lane_turned_on & working_valid) & ~start_rebroadcast;
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      applied_close_time <= upd_close_time;
    end
  end

  // Host writes into the start set
  fdeq_clock_gate u_host_gate (
    .clk_in      (clk),
    .enable      (host_wr_valid),
    .test_enable (test_enable),
    .clk_out     (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_addr <= host_wr_addr;
    host_word <= host_wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_wr_done <= 1'b0;
    end else begin
      host_pending <= (host_pending | host_wr_valid) & ~host_write;
      host_wr_done <= host_write;
    end
  end

  // Job start
  // The update goes first, and a host write waits for an accepted command so that LOAD_START
  // copies the start set that was valid when it was accepted.
  assign start_update = (phase == PHASE_IDLE) & (update_waiting | upd_req);
  assign start_command = (phase == PHASE_IDLE) & ~start_update & cmd_pending;
  assign start_rebroadcast = (phase == PHASE_IDLE) & ~start_update & ~cmd_pending & rebroadcast_pending;
  assign host_write = (phase == PHASE_IDLE) & host_pending & ~cmd_pending;

  // Job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      job <= JOB_NONE;
      cmd_running <= 1'b0;
      upd_grant <= 1'b0;
    end else begin
      upd_grant <= start_update;
      if (start_update) begin
        phase <= PHASE_UPDATE;
        job <= JOB_UPDATE;
      end else if (start_command) begin
        phase <= PHASE_COPY;
        job <= cmd_job;
        cmd_running <= 1'b1;
      end else if (start_rebroadcast) begin
        phase <= PHASE_COPY;
        job <= JOB_REBROADCAST;
      end else if (compute_valid && compute_last) begin
        phase <= PHASE_FINISH;
      end else if (commit) begin
        phase <= PHASE_IDLE;
        job <= JOB_NONE;
        cmd_running <= 1'b0;
      end
    end
  end

  always_comb begin
    job_writes_set = 1'b0;
    job_broadcasts = 1'b0;
    source_set = working_set;
    case (job)
      JOB_LOAD_START: begin
        job_writes_set = 1'b1;
        job_broadcasts = 1'b1;
        source_set = start_set;
      end
      JOB_SAVE: begin
        job_writes_set = 1'b1;
      end
      JOB_RESTORE: begin
        job_writes_set = 1'b1;
        job_broadcasts = 1'b1;
        source_set = last_good_set;
      end
      JOB_REBROADCAST: begin
        job_broadcasts = 1'b1;
      end
      JOB_UPDATE: begin
        job_writes_set = 1'b1;
        job_broadcasts = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Copy counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_index <= '0;
    end else if (start_command || start_rebroadcast) begin
      copy_index <= '0;
    end else if (issue_read && phase == PHASE_COPY) begin
      copy_index <= copy_index + 1'b1;
    end
  end

  // Gradient queue
  fdeq_tap_queue #(
    .DEPTH     (QUEUE_DEPTH),
    .STEP_BITS (STEP_BITS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (start_update),
    .step_shift    (step_shift),
    .push          (cgrad_valid && phase == PHASE_UPDATE),
    .push_addr     (cgrad_addr),
    .push_gradient (cgrad_data),
    .push_last     (cgrad_last),
    .read          (issue_read && phase == PHASE_UPDATE),
    .read_ready    (queue_read_ready),
    .read_addr     (queue_read_addr),
    .pop           (data_valid && job == JOB_UPDATE),
    .head_step     (head_step),
    .head_last     (head_last)
  );

  // RAM port schedule
  // A write is due exactly three cycles after its read, so it always wins the port. Reads fill
  // the other cycles, which gives one word per two cycles for copies and updates.
  assign read_ready = (phase == PHASE_COPY) ? ~copy_index[SET_ADDR_BITS]
                                            : (phase == PHASE_UPDATE) & queue_read_ready;
  assign issue_write = compute_valid & job_writes_set;
  assign issue_read = ~issue_write & read_ready;
  assign read_word = (phase == PHASE_UPDATE) ? queue_read_addr : copy_index[SET_ADDR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= issue_write | issue_read | host_write;
      ram_we <= issue_write | host_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      ram_addr <= {spare_set, compute_word};
    end else if (issue_read) begin
      ram_addr <= {source_set, read_word};
    end else if (host_write) begin
      ram_addr <= {start_set, host_addr};
    end
  end

  fdeq_ram256x128 u_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (~out_word_n),
    .rdata (ram_rdata)
  );

  // Read pipeline
  // The RAM view is typical-only and its output has no slack left for an add, so the word is
  // registered first, and the queue head with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      access_valid <= issue_read;
      data_valid <= access_valid;
      compute_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_word <= read_word;
    data_word <= access_word;
    compute_word <= data_word;
  end

  fdeq_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_word <= ram_rdata;
    step_word <= head_step;
    step_last <= head_last;
  end

  assign compute_last = (job == JOB_UPDATE) ? step_last : (compute_word == LAST_WORD);

  // Tap update of I and Q of four bins
  for (genvar c = 0; c < 8; c++) begin : gen_update
    logic [TAP_BITS-1:0] tap;
    logic [STEP_BITS-1:0] step;
    logic [STEP_BITS:0] sum;
    logic fits;

    assign tap = ram_word[c*TAP_BITS +: TAP_BITS];
    assign step = step_word[c*STEP_BITS +: STEP_BITS];
    assign sum = {{(STEP_BITS+1-TAP_BITS){tap[TAP_BITS-1]}}, tap} + {step[STEP_BITS-1], step};
    assign fits = sum[STEP_BITS:TAP_BITS-1] == {SUM_SIGN_BITS{sum[STEP_BITS]}};
    assign updated_word[c*TAP_BITS +: TAP_BITS] = fits ? sum[TAP_BITS-1:0]
                                                       : {sum[STEP_BITS], {(TAP_BITS-1){~sum[STEP_BITS]}}};
  end

  // Output word to the spare set, the lanes and the snapshot RAM
  always_ff @(posedge clk) begin
    if (compute_valid) begin
      out_addr <= compute_word;
    end
  end

  fdeq_clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (compute_valid | host_write),
    .test_enable (test_enable),
    .clk_out     (out_clk)
  );

  // The word goes to the tap RAM, the lanes and the snapshot RAM straight from the register. It
  // is held as its complement, so that the kit's inverted-output flops need no inverter there.
  always_ff @(posedge out_clk) begin
    if (compute_valid) begin
      out_word_n <= ~((job == JOB_UPDATE) ? updated_word : ram_word);
    end else begin
      out_word_n <= ~host_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      snap_wen <= 1'b0;
    end else begin
      tap_valid <= compute_valid & job_broadcasts;
      snap_wen <= compute_valid & (job == JOB_SNAPSHOT);
    end
  end

  assign tap_addr = out_addr;
  assign tap_data = ~out_word_n;
  assign snap_waddr = out_addr;
  assign snap_wdata = ~out_word_n;

  // Commit and apply
  // The last word is written or sent in the first finish cycle, so tap_apply comes at least one
  // cycle after the last tap_valid and the lanes never load and apply the same word together.
  assign commit = (phase == PHASE_FINISH) & (~job_broadcasts | apply_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_apply <= 1'b0;
      update_applied <= 1'b0;
    end else begin
      tap_apply <= commit & job_broadcasts;
      update_applied <= commit & (job == JOB_UPDATE);
    end
  end

  fdeq_tap_sets u_sets (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_first_written (host_write && host_addr == '0),
    .start_last_written  (host_write && host_addr == LAST_WORD),
    .working_commit      (commit && (job == JOB_LOAD_START || job == JOB_RESTORE || job == JOB_UPDATE)),
    .last_good_commit    (commit && job == JOB_SAVE),
    .snapshot_begin      (start_command && cmd_job == JOB_SNAPSHOT),
    .snapshot_commit     (commit && job == JOB_SNAPSHOT),
    .working_set         (working_set),
    .start_set           (start_set),
    .last_good_set       (last_good_set),
    .spare_set           (spare_set),
    .working_valid       (working_valid),
    .start_valid         (start_valid),
    .last_good_valid     (last_good_valid),
    .snapshot_valid      (snapshot_valid)
  );

  // Engine and gate handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_allowed <= 1'b0;
    end else begin
      upd_allowed <= adapt_enable & working_valid & (&lane_enable) & ~rebroadcast_pending & (job != JOB_REBROADCAST);
    end
  end

  assign gate_change_ok = ~engine_busy & (phase == PHASE_IDLE) & ~cmd_pending & ~rebroadcast_pending;

endmodule
