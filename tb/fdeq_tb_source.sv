// Input bins: symbols through a fixed 2x2 channel, one beat per cycle unless gaps are asked for
module fdeq_tb_source (
  input  logic         dsp_clk,
  output logic         in_valid,
  output logic         in_first,
  output logic [511:0] in_data
);
  import fdeq_tb_reference::*;
  import fdeq_tb_state::*;

  int beat = 0;
  int id = -1;

  initial begin
    in_valid = 0;
    in_first = 0;
    in_data = '0;
  end

  function automatic int symbol_level();
    int level;
    level = (random_below(2) == 0) ? source_level : 3 * source_level;
    return (random_below(2) == 0) ? level : -level;
  endfunction

  function automatic void new_block(int block);
    int slot;
    int block_number;
    slot = block % BLOCK_RING;
    block_start[slot] = cycle;
    block_epoch[slot] = epoch;
    block_output[slot] = 0;
    block_tag[slot] = -1;
    case (dsp_domain(cycle))
      DOMAIN_RUNNING: block_accept[slot] = ACCEPT_SURE;
      DOMAIN_UNSURE: block_accept[slot] = ACCEPT_MAYBE;
      default: block_accept[slot] = ACCEPT_NO;
    endcase

    if (block_accept[slot] == ACCEPT_SURE && first_input_epoch != epoch) begin
      first_input_epoch = epoch;
      first_input_cycle = cycle;
    end

    // Symbols and channel
    for (int k = 0; k < BINS; k++) begin
      int s [4];
      logic [31:0] x;
      /*verilator unroll_disable*/
      for (int f = 0; f < 4; f++) begin
        /*verilator unroll_disable*/
        s[f] = symbol_level();
        block_s[slot][k][8 * f +: 8] = 8'(s[f]);
      end
      for (int p = 0; p < 2; p++) begin
        longint sum_i;
        longint sum_q;
        /*verilator unroll_disable*/
        sum_i = 0;
        sum_q = 0;
        for (int q = 0; q < 2; q++) begin
          int a;
          /*verilator unroll_disable*/
          a = 2 * p + q;
          sum_i += channel_re[a][k] * s[2 * q] - channel_im[a][k] * s[2 * q + 1];
          sum_q += channel_re[a][k] * s[2 * q + 1] + channel_im[a][k] * s[2 * q];
        end
        x[16 * p +: 8] = 8'(saturate((sum_i + 8192) >>> 14, 8));
        x[16 * p + 8 +: 8] = 8'(saturate((sum_q + 8192) >>> 14, 8));
      end
      block_x[slot][k] = x;
    end

    // A window ends at the latest when its tag 248 would be more than 120 blocks old
    last_start_id = block;
    block_number = block_sequence(block);
    note_input_block(block_number);
    if (block_number >= 248 + LATE_BLOCKS + 1 && (block_number - 248 - LATE_BLOCKS - 1) % 256 == 0) begin
      end_windows_through((block_number - 248 - LATE_BLOCKS - 1) / 256, cycle, 0);
    end
  endfunction

  always @(negedge dsp_clk) begin
    int slot;
    int accept;
    int domain;
    bit send;
    slot = cycle & 63;
    ring_cycle[slot] = cycle;
    ring_id[slot] = -1;
    send = 0;
    if (beat != 0 && cycle < source_hold_until) begin
      send = 0;
    end else if (beat != 0) begin
      send = source_gap_percent == 0 || random_below(100) >= source_gap_percent;
    end else if (source_on && cycle >= source_idle_until) begin
      send = source_gap_percent == 0 || random_below(100) >= source_gap_percent;
    end

    if (send) begin
      if (beat == 0) begin
        id = next_id;
        next_id++;
        new_block(id);
      end
      domain = dsp_domain(cycle);
      accept = block_accept[id % BLOCK_RING];
      if (domain == DOMAIN_RESET || block_epoch[id % BLOCK_RING] != epoch) accept = ACCEPT_NO;
      else if (domain == DOMAIN_UNSURE && accept == ACCEPT_SURE) accept = ACCEPT_MAYBE;
      ring_id[slot] = id;
      ring_beat[slot] = beat;
      ring_accept[slot] = accept;
      in_valid <= 1'b1;
      in_first <= beat == 0;
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        in_data[32 * j +: 32] <= block_x[id % BLOCK_RING][16 * beat + j];
      end
      beat = (beat + 1) % 4;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= {16{32'hA5C3_3C5A}};
    end
  end

endmodule
