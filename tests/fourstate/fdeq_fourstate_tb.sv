// Four-state run of fdeq from an all-X start
`timescale 1ns/1ps

module fdeq_fourstate_tb;

  localparam int RESET_ACTED = 3;
  localparam int RESET_DSP_CYCLES = 16;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int TRAFFIC_START = 24;
  localparam int ERROR_DELAY = 96;
  localparam int RUN_CYCLES = 1600;
  localparam int RANDOM_BEATS = 32;
  localparam int WINDOW_WORDS = 256;
  localparam int EQ_LATENCY = 9;
  localparam int ACK_LIMIT = 200;

  // Register addresses
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] COMMAND = 16'h0003;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ERR_UNSAMPLED = 16'h0010;
  localparam logic [15:0] ERR_RESET = 16'h0013;
  localparam logic [15:0] WINDOWS_SKIPPED = 16'h0017;
  localparam logic [15:0] XE_HIGH_WATER = 16'h0018;

  logic         dsp_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [511:0] in_data = '0;
  logic         eq_valid;
  logic         eq_first;
  logic [7:0]   eq_tag;
  logic [639:0] eq_data;
  logic         err_valid = 1'b0;
  logic         err_first = 1'b0;
  logic [7:0]   err_tag = '0;
  logic [511:0] err_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fdeq dut (.*);

  // Clocks
  always begin
    #0.470 dsp_clk = 1'b1;
    #0.471 dsp_clk = 1'b0;
  end

  always #2.5 cfg_clk = ~cfg_clk;

  // Failure report
  initial begin
    $timeformat(-12, 0, " ps", 0);
  end

  task automatic fail(input string message);
    $display("FOURSTATE FAIL %s at %0t", message, $realtime);
    $fatal(1);
  endtask

  // Resets
  // Both pins are low from the start. A reset has acted 3 cycles of its clock after its pin falls,
  // and from then on eq_valid, eq_first and reg_ack must be known. eq_tag has no reset and becomes
  // known only once the cleared tag count has passed the output pipeline, so we check it from the
  // release of the dsp pin.
  int dsp_cycle = 0;
  int cfg_cycle = 0;
  bit dsp_acted = 1'b0;
  bit cfg_acted = 1'b0;

  always @(posedge dsp_clk) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  always @(negedge dsp_clk) begin
    if (dsp_cycle == RESET_ACTED) dsp_acted = 1'b1;
    if (dsp_cycle == RESET_DSP_CYCLES) dsp_rst_n = 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle == RESET_ACTED) cfg_acted = 1'b1;
    if (cfg_cycle == RESET_CFG_CYCLES) cfg_rst_n = 1'b1;
  end

  // Input and error beats
  // Only the first RANDOM_BEATS input beats carry random bins. After them every bin of the input
  // and of each sampled error block holds one repeated byte, because Icarus spends about a quarter
  // of a second on each change of the lanes' multiplier operands.
  logic [639:0] expected [$];
  int           beats_sent = 0;
  int           beats_seen = 0;
  int           readout_words = 0;
  logic [7:0]   input_tag = 8'd0;
  logic         error_valid_line [ERROR_DELAY];
  logic         error_first_line [ERROR_DELAY];
  logic [7:0]   error_tag_line [ERROR_DELAY];

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int w = 0; w < 16; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    return beat;
  endfunction

  function automatic logic [639:0] identity_output(input logic [511:0] beat);
    logic [639:0] result;
    for (int k = 0; k < 64; k++) begin
      result[10*k +: 10] = {{2{beat[8*k + 7]}}, beat[8*k +: 8]};
    end
    return result;
  endfunction

  initial begin
    for (int d = 0; d < ERROR_DELAY; d++) begin
      error_valid_line[d] = 1'b0;
      error_first_line[d] = 1'b0;
      error_tag_line[d] = 8'd0;
    end
  end

  always @(negedge dsp_clk) begin
    int slot;
    int position;
    logic [7:0] error_byte;

    slot = dsp_cycle % ERROR_DELAY;
    position = dsp_cycle - TRAFFIC_START;

    // Error beat of the input beat ERROR_DELAY cycles ago
    err_valid = error_valid_line[slot];
    err_first = error_first_line[slot];
    err_tag = error_tag_line[slot];
    if (err_first && err_tag[2:0] == 3'd0) begin
      error_byte = 8'($urandom_range(255));
      err_data = {64{error_byte}};
    end

    // Input beat
    if (position >= 0) begin
      in_valid = 1'b1;
      in_first = (position % 4) == 0;
      if (position < RANDOM_BEATS) begin
        in_data = random_beat();
      end else if (position == RANDOM_BEATS) begin
        in_data = {64{8'h35}};
      end
      if (in_first && position > 0) begin
        input_tag = input_tag + 8'd1;
      end
      expected.push_back(identity_output(in_data));
      beats_sent++;
    end
    error_valid_line[slot] = in_valid;
    error_first_line[slot] = in_first;
    error_tag_line[slot] = input_tag;
  end

  // Output checks
  always @(negedge dsp_clk) begin
    if (dsp_acted) begin
      if ($isunknown(eq_valid)) fail("eq_valid unknown");
      if ($isunknown(eq_first)) fail("eq_first unknown");
      if (dsp_rst_n === 1'b0 && eq_valid !== 1'b0) fail("eq_valid high in dsp reset");
    end
    if (dsp_rst_n === 1'b1) begin
      if ($isunknown(eq_tag)) fail("eq_tag unknown");
      if (eq_valid === 1'b1) begin
        if ($isunknown(eq_data)) fail("eq_data unknown on a valid beat");
        if (expected.size() == 0) fail("eq_valid without an input beat");
        if (eq_data !== expected.pop_front()) fail("eq_data differs from the input under identity taps");
        beats_seen++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_acted) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack");
      if (cfg_rst_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack high in cfg reset");
    end
  end

  // Gradient read-out of every lane
  // The accumulator SRAMs start at X, so a word that no error block wrote must still leave its
  // lane as a known 0. These are internal signals of fdeq.
  always @(negedge dsp_clk) begin
    if (dsp_rst_n === 1'b1) begin
      for (int l = 0; l < 8; l++) begin
        if ($isunknown(dut.grad_rd_valid[l])) fail($sformatf("grad_rd_valid of lane %0d unknown", l));
        if (dut.grad_rd_valid[l] === 1'b1) begin
          if ($isunknown(dut.grad_rd_data[l])) fail($sformatf("grad_rd_data of lane %0d unknown", l));
          readout_words++;
        end
      end
    end
  end

  // Register accesses
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) fail($sformatf("no reg_ack for address 0x%04x", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    $display("read 0x%04x = 0x%08x", address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x", address, data,
                     value, mask));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;

    wait (cfg_rst_n === 1'b1);
    repeat (2) @(posedge cfg_clk);

    // Identity, status and configuration
    expect_read(ID, 32'hFFFF_FFFF, 32'h4644_0040);
    expect_read(STATUS, 32'h0000_00E0, 32'h0000_0000);
    write(CONTROL, 32'h000A_0300);
    expect_read(CONTROL, 32'hFFFF_FFFF, 32'h000A_0300);

    // LOAD_START without a start set is refused
    write(COMMAND, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_0080, 32'h0000_0080);
    write(STATUS, 32'h0000_0080);
    expect_read(STATUS, 32'h0000_0080, 32'h0000_0000);

    // Counters once the first window has closed
    // Adaptation is off, so the closed window is read out and counted as skipped.
    wait (dsp_cycle >= RUN_CYCLES);
    expect_read(ERR_UNSAMPLED, 32'h0000_0000, 32'h0000_0000);
    expect_read(ERR_RESET, 32'h0000_0000, 32'h0000_0000);
    expect_read(WINDOWS_SKIPPED, 32'hFFFF_FFFF, 32'h0000_0001);
    access(1'b0, XE_HIGH_WATER, '0, data);
    $display("read 0x%04x = 0x%08x", XE_HIGH_WATER, data);
    if (data == 32'd0) fail("no sampled error block reached the lanes");

    if (readout_words != WINDOW_WORDS) fail($sformatf("%0d gradient words read out", readout_words));
    if (beats_seen < beats_sent - EQ_LATENCY - 1) begin
      fail($sformatf("%0d equalized beats for %0d input beats", beats_seen, beats_sent));
    end
    $display("dsp cycles %0d, input beats %0d, equalized beats %0d, gradient words %0d", dsp_cycle,
             beats_sent, beats_seen, readout_words);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
