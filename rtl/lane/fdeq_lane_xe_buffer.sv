// Held-input SRAM port and the X/E buffer of sampled error blocks.
// Every sampled input beat is written to the held-input SRAM. An error block takes a free entry at
// its beat 0 (or is dropped when none is free), and each of its beats is stored together with a read
// of the matching held-input word, so the entry holds both X and E once its last read returns. The
// correlator is told of a block when its last error beat is in, and it frees the entry after use.
module fdeq_lane_xe_buffer
  import fdeq_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic                        dsp_clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // registered input beat
  input  logic                        beat_valid,
  input  logic [1:0]                  beat_index,
  input  logic [TAG_BITS-1:0]         beat_tag,
  input  logic [63:0]                 beat_data,

  // sampled error bins
  input  logic                        err_in_valid,
  input  logic                        err_in_first,
  input  logic [TAG_BITS-1:0]         err_in_tag,
  input  logic                        err_in_parity,
  input  logic [63:0]                 err_in_data,
  input  logic                        err_in_flush,

  // held-input SRAM
  output logic                        held_wen,
  output logic [5:0]                  held_waddr,
  output logic [63:0]                 held_wdata,
  output logic                        held_ren,
  output logic [5:0]                  held_raddr,
  input  logic [63:0]                 held_rdata,

  // completed blocks and entry state
  output logic                        arrival_valid,
  output logic [1:0]                  arrival_entry,
  output logic [TAG_BITS-1:0]         arrival_tag,
  output logic                        arrival_parity,
  output logic [ENTRIES-1:0]          entry_busy,
  output logic [ENTRIES-1:0]          entry_ready,
  output logic [ENTRIES-1:0]          entry_parity,
  input  logic [ENTRIES-1:0]          entry_release,

  // operands of one accumulator word
  input  logic [ENTRIES-1:0][LANE_BINS-1:0] read_select_a,
  input  logic [ENTRIES-1:0][LANE_BINS-1:0] read_select_b,
  input  logic [1:0]                  read_arm,
  output logic [1:0][SAMPLE_BITS-1:0] sample_a,
  output logic [1:0][SAMPLE_BITS-1:0] error_a,
  output logic [1:0][SAMPLE_BITS-1:0] sample_b,
  output logic [1:0][SAMPLE_BITS-1:0] error_b,

  // status
  output logic                        sts_xe_drop,
  output logic [1:0]                  sts_xe_level
);

  localparam int BEAT_BINS = LANE_BINS / BEATS;
  localparam int SLOT_SHIFT = $clog2(SAMPLE_STRIDE);
  localparam int SLOT_BITS = $clog2(HELD_SLOTS);

  // One block, [beat][bin][polarization][component]
  typedef logic [BEATS-1:0][BEAT_BINS-1:0][1:0][1:0][SAMPLE_BITS-1:0] block_t;

  // Held-input writes of sampled blocks
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      held_wen <= 1'b0;
      held_waddr <= '0;
    end else begin
      held_wen <= beat_valid && beat_tag[SLOT_SHIFT-1:0] == '0;
      held_waddr <= {beat_tag[SLOT_SHIFT+:SLOT_BITS], beat_index};
    end
  end

  always_ff @(posedge dsp_clk) begin
    held_wdata <= beat_data;
  end

  // At 64 bins the slot ends below the top tag bit.
  logic unused_tag;

  assign unused_tag = beat_tag[TAG_BITS-1];

  // Error input register
  logic                error_valid;
  logic                error_first;
  logic                error_flush;
  logic [TAG_BITS-1:0] error_tag;
  logic                error_parity;
  logic [63:0]         error_data;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_first <= 1'b0;
      error_flush <= 1'b0;
    end else begin
      error_valid <= err_in_valid;
      error_first <= err_in_first;
      error_flush <= err_in_flush;
    end
  end

  always_ff @(posedge dsp_clk) begin
    error_tag <= err_in_tag;
    error_parity <= err_in_parity;
    error_data <= err_in_data;
  end

  // Entry allocation.
  // A clear empties the buffer before the beat of the same cycle is taken. A block that stops short
  // of four beats gives up its entry when the next block starts, and that entry counts as free for it.
  logic                filling;
  logic [1:0]          fill_entry;
  logic [1:0]          fill_beat;
  logic [TAG_BITS-1:0] fill_tag;
  logic                fill_parity;

  logic [ENTRIES-1:0]  live_busy;
  logic                live_filling;
  logic [ENTRIES-1:0]  fill_mask;
  logic [ENTRIES-1:0]  free_entries;
  logic [1:0]          new_entry;
  logic                block_start;
  logic                accept;
  logic                beat_write;
  logic [1:0]          write_entry;
  logic [1:0]          write_beat;
  logic [SLOT_BITS-1:0] write_slot;
  logic                block_done;
  logic [ENTRIES-1:0]  accept_mask;
  logic [ENTRIES-1:0]  abandon_mask;

  assign live_busy = clear ? '0 : entry_busy;
  assign live_filling = filling && !clear;
  assign fill_mask = live_filling ? ENTRIES'(1) << fill_entry : '0;
  assign free_entries = ~live_busy | fill_mask;

  always_comb begin
    new_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_entries[e]) begin
        new_entry = 2'(e);
      end
    end
  end

  assign block_start = error_valid && error_first;
  assign accept = block_start && free_entries != '0;
  assign beat_write = accept || (error_valid && !error_first && live_filling);
  assign write_entry = block_start ? new_entry : fill_entry;
  assign write_beat = block_start ? 2'd0 : fill_beat;
  assign write_slot = block_start ? error_tag[SLOT_SHIFT+:SLOT_BITS] : fill_tag[SLOT_SHIFT+:SLOT_BITS];
  assign block_done = beat_write && write_beat == 2'(BEATS - 1);
  assign accept_mask = accept ? ENTRIES'(1) << new_entry : '0;
  // A flush also ends a block that stopped short, because the block that cut it off may not
  // have been forwarded to the lanes
  assign abandon_mask = (block_start || error_flush) ? fill_mask : '0;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_entry <= '0;
      fill_beat <= '0;
      fill_tag <= '0;
      fill_parity <= 1'b0;
    end else if (block_start) begin
      filling <= accept;
      fill_entry <= new_entry;
      fill_beat <= 2'd1;
      fill_tag <= error_tag;
      fill_parity <= error_parity;
    end else if (beat_write) begin
      filling <= !block_done;
      fill_beat <= fill_beat + 2'd1;
    end else if (clear || error_flush) begin
      filling <= 1'b0;
    end
  end

  // Held-input reads and their return.
  // The SRAM samples the read at the edge after held_ren and we register its data one edge later,
  // so the lookup carries entry and beat for three cycles. A clear cancels lookups already issued,
  // because their entry may be handed to a new block.
  logic [2:0]        lookup_valid;
  logic [2:0][1:0]   lookup_entry;
  logic [2:0][1:0]   lookup_beat;
  logic [63:0]       held_data;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      held_ren <= 1'b0;
      held_raddr <= '0;
      lookup_valid <= '0;
    end else begin
      held_ren <= beat_write;
      held_raddr <= {write_slot, write_beat};
      lookup_valid[0] <= beat_write;
      lookup_valid[1] <= lookup_valid[0] && !clear;
      lookup_valid[2] <= lookup_valid[1] && !clear;
    end
  end

  always_ff @(posedge dsp_clk) begin
    lookup_entry <= {lookup_entry[1:0], write_entry};
    lookup_beat <= {lookup_beat[1:0], write_beat};
  end

  always_ff @(posedge dsp_clk) begin
    held_data <= held_rdata;
  end

  // Entry state
  logic [ENTRIES-1:0] ready_set;

  assign ready_set = lookup_valid[2] && lookup_beat[2] == 2'(BEATS - 1) ? ENTRIES'(1) << lookup_entry[2] : '0;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_ready <= '0;
    end else begin
      entry_busy <= (live_busy & ~entry_release & ~abandon_mask) | accept_mask;
      entry_ready <= clear ? '0 : (entry_ready | ready_set) & ~accept_mask;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (accept) begin
      entry_parity[new_entry] <= error_parity;
    end
  end

  // Entry storage, one 64-bit beat word of E and of X at a time
  block_t [ENTRIES-1:0] sample_store;
  block_t [ENTRIES-1:0] error_store;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic [63:0] error_word;
      logic [63:0] sample_word;

      always_ff @(posedge dsp_clk) begin
        if (beat_write && write_entry == 2'(e) && write_beat == 2'(b)) begin
          error_word <= error_data;
        end
        if (lookup_valid[2] && lookup_entry[2] == 2'(e) && lookup_beat[2] == 2'(b)) begin
          sample_word <= held_data;
        end
      end

      assign error_store[e][b] = error_word;
      assign sample_store[e][b] = sample_word;
    end
  end

  // Operand read with one-hot selects of entry and bin; bin m sits in beat m / 2, and arm (p, q)
  // takes X of q and E of p. A block with no select bit set reads as zero.
  localparam int SOURCES = ENTRIES * LANE_BINS;

  logic [1:0][1:0][SAMPLE_BITS-1:0] sample_chain_a [SOURCES+1];
  logic [1:0][1:0][SAMPLE_BITS-1:0] error_chain_a [SOURCES+1];
  logic [1:0][1:0][SAMPLE_BITS-1:0] sample_chain_b [SOURCES+1];
  logic [1:0][1:0][SAMPLE_BITS-1:0] error_chain_b [SOURCES+1];

  assign sample_chain_a[0] = '0;
  assign error_chain_a[0] = '0;
  assign sample_chain_b[0] = '0;
  assign error_chain_b[0] = '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_source_entry
    for (genvar m = 0; m < LANE_BINS; m++) begin : g_source_bin
      localparam int S = e * LANE_BINS + m;
      logic [1:0][1:0][SAMPLE_BITS-1:0] sample_bin;
      logic [1:0][1:0][SAMPLE_BITS-1:0] error_bin;
      assign sample_bin = sample_store[e][m/BEAT_BINS][m%BEAT_BINS];
      assign error_bin = error_store[e][m/BEAT_BINS][m%BEAT_BINS];
      assign sample_chain_a[S+1] = sample_chain_a[S] | (read_select_a[e][m] ? sample_bin : '0);
      assign error_chain_a[S+1] = error_chain_a[S] | (read_select_a[e][m] ? error_bin : '0);
      assign sample_chain_b[S+1] = sample_chain_b[S] | (read_select_b[e][m] ? sample_bin : '0);
      assign error_chain_b[S+1] = error_chain_b[S] | (read_select_b[e][m] ? error_bin : '0);
    end
  end

  logic [1:0][1:0][SAMPLE_BITS-1:0] sample_bin_a;
  logic [1:0][1:0][SAMPLE_BITS-1:0] error_bin_a;
  logic [1:0][1:0][SAMPLE_BITS-1:0] sample_bin_b;
  logic [1:0][1:0][SAMPLE_BITS-1:0] error_bin_b;

  assign sample_bin_a = sample_chain_a[SOURCES];
  assign error_bin_a = error_chain_a[SOURCES];
  assign sample_bin_b = sample_chain_b[SOURCES];
  assign error_bin_b = error_chain_b[SOURCES];

  assign sample_a = sample_bin_a[read_arm[0]];
  assign error_a = error_bin_a[read_arm[1]];
  assign sample_b = sample_bin_b[read_arm[0]];
  assign error_b = error_bin_b[read_arm[1]];

  // Block completion
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= block_done;
    end
  end

  always_ff @(posedge dsp_clk) begin
    arrival_entry <= write_entry;
    arrival_tag <= fill_tag;
    arrival_parity <= fill_parity;
  end

  // Dropped blocks.
  // A block that finds no free entry is reported when its last beat is in, so that a block that is
  // then cut short is counted as short only.
  logic       dropping;
  logic [1:0] drop_beat;
  logic       drop_done;

  assign drop_done = dropping && error_valid && !error_first && drop_beat == 2'(BEATS - 1);

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      drop_beat <= '0;
    end else if (block_start) begin
      dropping <= !accept;
      drop_beat <= 2'd1;
    end else if (clear || error_flush || drop_done) begin
      dropping <= 1'b0;
    end else if (dropping && error_valid) begin
      drop_beat <= drop_beat + 2'd1;
    end
  end

  // Status
  logic [1:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_count = busy_count + 2'(entry_busy[e]);
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      sts_xe_drop <= 1'b0;
      sts_xe_level <= '0;
    end else begin
      sts_xe_drop <= drop_done;
      sts_xe_level <= busy_count;
    end
  end

endmodule
