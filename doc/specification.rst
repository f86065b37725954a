Drywall-FDEQ specification
==========================

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It takes 64-bin overlap-save blocks of both polarizations, multiplies
each bin by a 2x2 matrix of complex taps, and sends the equalized bins on. The carrier-recovery
neighbor returns the error as bins, which we correlate with the held input to adapt the taps once
every 1,024 cycles. The block runs at dsp_clk = 1.0625 GHz (941 ps) in ASAP7 and is hardened as two
levels: ``fdeq_lane`` (one layout, eight instances) and the top ``fdeq``.

What is seen at the ports and registers is in the interface page. This page covers the arithmetic,
the partition into units, the internal interfaces, clocking, the floorplan and the budgets.

Rates
-----

A block is N = 64 bins (``BLOCK_BINS``). Bins arrive 16 to a beat, so a block is 4 beats and a new
block starts every 4 cycles. At 50% overlap and T/2 spacing a block carries 32 new samples, which is
16 symbols per polarization, so the equalizer sustains 4 symbols per cycle per polarization. A
window is 256 blocks (one cycle of the 8-bit tag, 1,024 cycles). A block is sampled for the gradient
when its tag is a multiple of 8, so a window has 32 sampled blocks, taken in 16 pairs (tags 16k and
16k + 8).

Lane l (0 to 7) owns bins 2l and 2l+1 of every beat, that is bins 16b + 2l + i of the block for beat
b = 0 to 3 and i = 0, 1. Inside the lane these are local bins m = 2b + i (0 to 7).

Arithmetic
----------

All values are two's complement. ``x >>> n`` is an arithmetic shift right (rounds toward minus
infinity), and ``sat_B(x)`` clamps x to [-2^(B-1), 2^(B-1) - 1]. Complex values are written
(I, Q). The four arms are a = 0 (Wxx), 1 (Wxy), 2 (Wyx) and 3 (Wyy); arm W_pq maps input
polarization q to output p, so arm a has p = a / 2 and q = a mod 2 (x = 0, y = 1).

Butterfly
~~~~~~~~~

Input samples X are 8 bits, taps W are 16 bits with 1.0 = 2^14. For each bin and output
polarization p the lane forms the exact sums

.. code-block:: text

   S.I = sum over q of (W_pq.I * X_q.I - W_pq.Q * X_q.Q)
   S.Q = sum over q of (W_pq.I * X_q.Q + W_pq.Q * X_q.I)
   Y_p = sat_10((S + 2^13) >>> 14)          for I and Q alike

S fits in 26 bits. After a dsp reset the working taps are the identity (Wxx = Wyy = (16384, 0),
Wxy = Wyx = (0, 0)), so Y = X.

Correlator
~~~~~~~~~~

For a sampled block with held input X and error E, arm a = (p, q) of bin k gets the product
conj(X_q)·E_p:

.. code-block:: text

   P.I = X_q.I * E_p.I + X_q.Q * E_p.Q
   P.Q = X_q.I * E_p.Q - X_q.Q * E_p.I

A product fits in 17 bits. The accumulator word of (window parity, arm, bin) is the 32-bit sum, with
wrap-around, of P over every sampled error block of the window that was used. With at most 32 blocks
it never wraps. A word that no block wrote in the window reads as 0.

Read-out scaling
~~~~~~~~~~~~~~~~

The engine takes the window's gradient G_a[k] (32 bits) and forms
``g_a[k] = sat_16(G_a[k] >>> grad_shift)`` for I and Q, with grad_shift from CONTROL (0 to 31).

Gradient constraint
~~~~~~~~~~~~~~~~~~~

Each arm is constrained on its own. Twiddles come from the table

.. code-block:: text

   c[e] = round(2^14 * cos(2*pi*e/64)),  s[e] = round(2^14 * sin(2*pi*e/64)),  e = 0 .. 31

with round-half-away-from-zero (c[0] = 16384, s[16] = 16384, c[16] = 0).

The inverse transform is a radix-2 decimation-in-frequency IFFT with a scale of 1/2 in each of its
six stages. The array d holds g in natural order. For stage s = 0 to 5 with half-span h = 32 >> s,
for every group base (a multiple of 2h) and i = 0 to h-1, with u = d[base+i], v = d[base+i+h] and
e = i << s:

.. code-block:: text

   t = u - v
   m.I = t.I * c[e] - t.Q * s[e]
   m.Q = t.I * s[e] + t.Q * c[e]
   d[base+i]   = sat_16((u + v + 1) >>> 1)
   d[base+i+h] = sat_16((m + 2^14) >>> 15)

After six stages d[r] holds time sample n = bitreverse6(r). Time samples n = 32 to 63 are set to 0
(in bit-reversed order these are the odd positions r).

The forward transform is a radix-2 decimation-in-time FFT that takes d as it stands (bit-reversed
order) and ends in natural order. For stage s = 0 to 5 with half-span h = 1 << s, for every group
base and i = 0 to h-1, with u = d[base+i], v = d[base+i+h] and e = i << (5 - s):

.. code-block:: text

   m.I = v.I * c[e] + v.Q * s[e]
   m.Q = v.Q * c[e] - v.I * s[e]
   r   = (m + 2^13) >>> 14
   d[base+i]   = sat_(17+s)(u + r)
   d[base+i+h] = sat_(17+s)(u - r)

The constrained gradient G'_a[k] = d[k] is 22 bits.

Tap update
~~~~~~~~~~

``W_new = sat_16(W + (G' >>> step_shift))`` for I and Q of every tap, with step_shift from CONTROL
(0 to 15). The working taps W are read from the working set of the tap RAM, and W_new is written to
the spare set, which then becomes the working set.

Which blocks enter the gradient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gradient of a window is the sum over the sampled error blocks that the error unit forwarded for
that window and that the lane did not drop (interface page, *Error bins*). In normal operation,
with every lane clock on and a whole error block for every tag, in tag order, at most 480 cycles
late and no restart, every sampled block is used. After skipped tags, short blocks or a restart,
sampled blocks can come closer together than the lanes take them, or arrive while the window before
is read out with priority (see *Budgets*), and those that find the X/E buffer full are dropped
(ERR_FULL). Which blocks are dropped follows from the lane's rules below, but the interface
leaves it open, and the testbench treats every block that may meet a full buffer as at risk. The window of an error block is that of its input block. The
error unit finds it from the distance between the error tag and the current input tag, since the
error is at most 120 blocks old.

Lane ``fdeq_lane``
------------------

The lane has no memory of its own. Its two SRAMs (held input and gradient accumulator) are placed
at the top, at the lane's west end, and the lane drives their pins through its ``held_*`` and
``acc_*`` ports. Every lane port is registered inside the lane, so a boundary path is flop to pin
or pin to flop. The lane is instantiated eight times with no parameter override, and its index
arrives on ``ctl_lane_id``, tied at the top.

.. list-table:: Lane ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - dsp_clk
     - in
     - 1
     - the lane's gated clock; carries scan_clk in shift mode
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, already synchronized at the top
   * - ctl_lane_id
     - in
     - 3
     - lane index l, tied at the top
   * - ctl_acc_clear
     - in
     - 1
     - pulse: clear every written bit of both buffers, empty the X/E buffer and the job queue, and
       set the share count as after a long idle time
   * - ctl_readout_active
     - in
     - 1
     - level: the engine is reading out a window, so jobs of the other window keep their spacing
   * - ctl_readout_priority
     - in
     - 1
     - level, only with ctl_readout_active: jobs of the other window wait until the read-out ends
   * - bin_in_valid, bin_in_first, bin_in_tag[7:0], bin_in_data[63:0]
     - in
     -
     - one beat of the lane's two bins, bin 2l at [31:0]; tag valid on every beat
   * - bin_out_valid, bin_out_first, bin_out_data[79:0]
     - out
     -
     - one beat of the lane's two equalized bins, bin 2l at [39:0]
   * - err_in_valid, err_in_first, err_in_tag[7:0], err_in_parity, err_in_data[63:0]
     - in
     -
     - one beat of a sampled, accepted error block; tag and window parity valid on every beat
   * - err_in_flush
     - in
     - 1
     - pulse: a pending lone first block of a pair runs alone, and a block still being received is
       discarded
   * - held_wen, held_waddr[5:0], held_wdata[63:0], held_ren, held_raddr[5:0]
     - out
     -
     - held-input SRAM pins (fakeregfile_64x64; the top ties wmask to ones)
   * - held_rdata[63:0]
     - in
     -
     - held-input SRAM read data
   * - acc_wen, acc_waddr[5:0], acc_wdata[63:0], acc_ren, acc_raddr[5:0], acc_rdata[63:0]
     -
     -
     - accumulator SRAM, as held_*
   * - grad_rd_req
     - in
     - 1
     - pulse: stream out the buffer of the parity on grad_rd_parity
   * - grad_rd_parity
     - in
     - 1
     - level, the same in every lane: the window parity being read out, valid while
       ctl_readout_active is 1
   * - grad_rd_valid, grad_rd_data[63:0]
     - out
     -
     - one accumulator word {Q[31:0], I[31:0]}
   * - tap_valid, tap_addr[5:0], tap_data[127:0]
     - in
     -
     - tap broadcast, one word of the tap RAM layout
   * - tap_apply
     - in
     - 1
     - copy the staging taps to the working taps
   * - sts_xe_drop
     - out
     - 1
     - pulse: a sampled error block that found the X/E buffer full has received its last beat
   * - sts_xe_level
     - out
     - 2
     - blocks held in the X/E buffer
   * - test_mode, scan_enable, scan_in[1:0], scan_out[1:0]
     -
     -
     - scan; the RTL ties scan_out to 0 and the flow stitches the chains

Lane timing
~~~~~~~~~~~

The lane's equalization latency is 5 cycles: a beat at the ``bin_in`` ports before clock edge t
appears at the ``bin_out`` ports after edge t+4 (input register, two multiplier stages, arm sum with
rounding, saturation into the output register).

The lane counts beats from ``bin_in_first`` and selects the taps of local bins 2b and 2b+1 for beat
b. The top raises ``tap_apply`` only in the cycle in which it presents beat 0 of a block on
``bin_in`` (or in a cycle with no block in progress). The lane loads the working taps from the
staging taps at the edge that registers ``tap_apply``, which is the edge that registers that beat 0,
so the whole block uses the new taps. A ``tap_valid`` word loads the staging taps at the edge that
registers it. The lane takes word a·16 + j when j mod 4 = l / 2, and from it the bins at positions
2(l mod 2) and 2(l mod 2) + 1 of the word, which are its local bins 2(j / 4) and 2(j / 4) + 1 of
arm a.

SRAM reads have a latency of two cycles from the lane's read-enable register: the SRAM samples the
address at the next edge, and the lane registers ``*_rdata`` at the edge after that.

Correlator
~~~~~~~~~~

A sampled input block (bin_in_tag mod 8 = 0) is written to the held-input SRAM at word slot·4 +
beat, slot = tag[6:3]. A slot is reused after 128 blocks (512 cycles), which is later than the
oldest error (120 blocks) plus the lane's read.

An error block arrives as 4 beats on ``err_in``. At beat 0 the lane takes a free entry of its X/E
buffer (3 entries), or drops the block if none is free, and pulses ``sts_xe_drop`` once the
dropped block's last beat is in. A dropped block that is cut short or flushed gives no pulse,
because the error unit counts it as short. For an accepted block the lane stores the 4 error beats
and reads the block's 4 held-input words at once into the same entry, so the read never waits
behind the multiplier.

Blocks are paired by tag: tag[3] = 0 is the first of pair tag[7:4], tag[3] = 1 the second. A
second whose first is pending in the buffer (same pair number and parity) starts the pair. A first
waits for its second. The error unit also pulses ``err_in_flush`` when a forwarded block is cut
short by an error block that is not forwarded, because the lane would otherwise keep the short
block's entry, and when the second of the last forwarded first can no longer arrive: the first has
become more than 128 blocks old, or a block that is not forwarded, or is cut short, carries a tag
other than the seven that follow the first. That pulse waits while a forwarded block is arriving,
and a forwarded block that completes first makes it unnecessary, so it is not sent. The pulse for a
block cut short comes with the beat 0 that cuts it, and the one for a window timeout (see *Internal
interfaces*) in a cycle without a beat 0, so no flush reaches the lanes in the cycle of a forwarded
block's beat 0. A pending
first runs alone when ``err_in_flush`` pulses, when another first
arrives, when a second of another pair arrives, or while ``ctl_readout_active`` is 1 and
``grad_rd_parity`` names its parity. The lane takes that flag and parity from its input registers,
not from its own read-out request, because the top asks the lanes of a column one after the other
and every lane must release the block in the same cycle.
A pair (or a lone block) runs as 32 read-modify-writes back to back, one per accumulator word
(arm, m), adding both blocks' products. A lone block at the head of the queue takes the next queued
job along when that is a lone block of the same parity whose beats are all in, and the two run as
one job. The gradient is a sum, so which blocks share a job changes no result. A write to a word whose written bit is clear skips the
read and writes the sum alone. Blocks run in the order they arrived. The accumulator address is
{parity, arm[1:0], m[2:0]}.

While ``ctl_readout_active`` is 1, a job of the other parity than the one read out starts only
after the read port has been free of correlator jobs for 31 cycles since the last job ended (the
read-out's own reads do not count), and since a job of the
parity being read out left the pipeline (one cycle after its product stage). With the cycle in
which it starts, the read-out then has 32 free read cycles after every job, whatever the error
stream, and the first lane of a column, which waits for that pipeline, streams its 32 words
without a break.
Jobs of the parity being read out run at once, because the read-out waits for them. While
``ctl_readout_priority`` is also 1, no job of the other parity starts until the read-out ends, so
the lanes stream their words without a break and blocks of the other window wait in the X/E buffer.
Every lane sees the flags and ``grad_rd_parity`` in the same cycle, so all lanes delay and drop the
same blocks. Blocks that come closer together than one job every 64 cycles during a read-out, or
more than two blocks during a priority read-out, fill the X/E buffer, and those that find it full
are dropped.

The read-out request ``grad_rd_req`` names a parity. The lane first finishes every block of that
parity in its X/E buffer, then streams the 32 words in order arm·8 + m on ``grad_rd_valid`` and
``grad_rd_data``, using read-port cycles that the correlator leaves free. A word whose written bit
is clear is sent as 0. Each word read clears its written bit. The top sends a new request to a lane
only after the 32 words of the last one have arrived, and only after ``win_close``, because the
lane waits until no block of the requested parity is in its buffer, including blocks that arrive
after the request. A second request while one is streaming is ignored.

Some further rules settle cases that the description above leaves open. A block takes its X/E
entry at beat 0 but is paired only once its last beat is in. In one cycle, a flush or a read-out of
its parity releases a pending first block before an arriving block is paired. A block cut short by a
new ``err_in_first`` before its fourth beat is discarded and its entry reused. ``ctl_acc_clear``
stops the running job, and the words that it has already read are written but stay unwritten, so
they read as 0. A block still being received is discarded without a ``sts_xe_drop`` pulse, and a
block whose beat 0 arrives in the clear cycle is kept. ``sts_xe_drop`` pulses one cycle after the last beat of a
dropped block, and ``sts_xe_level`` lags the buffer by one cycle.

The tap broadcast (``tap_valid``, ``tap_addr``, ``tap_data``, ``tap_apply``) is registered at the lane
input like every other port. A beat that arrives with an apply reads the staging taps directly, so
the behaviour at the ports is the one described under *Lane timing*. After reset the working taps
read as the identity until the first apply, which the lane keeps as a flag rather than as 1,024
reset flops.

Top ``fdeq``
------------

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Input unit
     - fdeq_input_unit
     - dsp
     - registers in_* at the west edge, counts beats, tags and window parity, sends each lane its
       64 bits
   * - Error unit
     - fdeq_error_unit
     - dsp
     - registers err_* at the notch, finds each block's window, drops and counts, forwards sampled
       blocks to all lanes, issues flush and window close
   * - Output unit
     - fdeq_output_unit
     - dsp
     - carries first and tag alongside the lanes, registers eq_* at the east edge
   * - Gradient engine
     - fdeq_grad_engine
     - dsp
     - reads the eight lane buffers over two column buses into the reorder RAM, runs IFFT, zeroing
       and FFT, and streams the constrained gradient in tap words
   * - Tap unit
     - fdeq_tap_unit
     - dsp
     - tap RAM arbiter and set pointers, update, copies, host writes, broadcast and apply, snapshot
       copy
   * - Register block
     - fdeq_reg_block
     - cfg
     - register port, STATUS, handover to the dsp domain, snapshot read window
   * - Control
     - fdeq_dsp_control
     - dsp
     - dsp side of the handover: CONTROL, LANE_CLOCK_ENABLE, commands, counters
   * - Clocks and resets
     - fdeq_clock_reset
     - both
     - root clock muxes, lane clock gates, reset synchronizers and reset pipelines

The equalization path through the top is: input register at the port, distribution register, the
lane's 5 cycles, an output pipeline register and the output register at the port, 9 cycles in all
(budget 10). Every lane has the same number of stages to the port.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Window close. The error unit raises ``win_close`` for one cycle with ``win_close_parity`` and
``win_close_used`` (1 if a forwarded block of the window completed, even if the lanes then
dropped it as full) and
``win_close_tainted`` (1 if any input beat of the window left the distribution register while a
lane clock was off, or if a lane clock was off while the window still took error blocks) once per window, when
a whole block of the window's tag 248 has been forwarded (a tag 248 cut short does not close it),
or when an error block of a later
window arrives, or when tag 248 can no longer arrive (its age exceeds 121 blocks, one block after
the age limit for a block's beat 0, so that a tag 248 taken at that limit still completes). In the
last case the window closes even while a block forwarded into it is incomplete, since its missing beats
can no longer arrive either. The error unit then forwards no further beat of that block and pulses
``err_in_flush``, so the lanes discard it, and counts it as short at the next ``err_first``. No
window is therefore still open when the next window of its parity starts. ``win_close_late`` is 1
when tag 248 of the closing window is more than 100 blocks old at the close. ``win_recent[p]`` is 1
once an error block of the window of parity p has started at most 92 blocks old (any tag, dropped
or not, outside the reset window, the age taken as for ERR_LATE) at or after a block of that window
that starts with a tag other than the last one plus 1, or that cuts a block short (any block
outside the reset window, dropped or not, in the window that its age gives; a beat 0 after a short
block cuts it however late it comes). Both flags of a parity are cleared when the
input enters the next window of that parity. A pause of the input also makes later blocks younger,
but it delays the window ends as much, so it alone gives no priority. The window
end for the update-loop budget is that cycle. The engine keeps the cycle count of each close with
the window, and the tap unit takes it with the grant, so UPDATE_CYCLES times every update from its
own window's close.

Gradient stream. The engine sends the constrained gradient to the tap unit as tap words:
``cgrad_valid``, ``cgrad_addr[5:0]`` (word a·16 + j) and ``cgrad_data``, four bins of 2 x 22 bits,
bin 4j+i at [44i +: 44] = {Q, I}, ``cgrad_last`` on the 64th word. Words come in pairs (j, then
j + 8 in the next cycle) and at most two in any eight consecutive cycles, because the forward pass
completes one bin pair at most every other cycle. The tap unit must accept every word (no
back-pressure), so it keeps a queue of two words, which that rule keeps from overflowing (the port
needs a read and a write per word, and a word leaves the queue two cycles after its read).

Read-out priority. The engine raises ``ctl_readout_priority`` with ``ctl_readout_active`` when the
close waited for the engine to finish the window before (its read-out or transforms; the apply at
the next block boundary is the tap unit's and does not hold the engine), and when the window closed late
(``win_close_late``) and ``win_recent`` of the other parity is 1, from the cycle after it rises
until the read-out ends. The *Budgets* section derives both ages.

Update ownership. The engine decides in the first cycle of a window's read-out whether the window
will update (adapt_enable, working_valid, tainted and the lane set), and raises ``upd_req`` then. The tap unit answers ``upd_grant`` once no command is
running, and from then on starts no command until it has applied the update. A command that is
running at window close (at most one copy and broadcast, 192 port cycles) therefore ends during
the read-out. The engine starts its transforms only after both the read-out and the grant. The tap unit reports ``upd_allowed`` (adapt_enable, working_valid, no lane
gated, no command pending on the gates) so that the engine knows whether to transform a window at
all. A tainted window is read out but not transformed, and a window that is read out but not
transformed counts as skipped. The columns ask only the lanes whose clock is on, since a
lane that is off cannot answer, and a turn-on clears every lane anyway. The engine takes both the
lane set and its decision from the lane clock enables of the read-out's first cycle, because
``upd_allowed`` follows a change one cycle later, and ``gate_change_ok`` is 0 in the close cycle as
well as while the engine is busy.

Snapshot reads. The snapshot RAMs are written on dsp_clk and read on cfg_clk, and a read of a word
in the same instant as its write returns undefined data, which no timing check sees. A SNAPSHOT
clears snapshot_valid at least three dsp_clk cycles before its first write and sets it after its
last. The register block reads the RAM one cfg_clk cycle after it takes the request and uses the
word only if the synchronized snapshot_valid was 1 in a sample taken before the read and in one
taken a cfg_clk cycle after it. Otherwise the read returns 0. A read that is used therefore came
at least 5 ns before the first write of a snapshot and at least 5 ns after the last write of the
one before. A snapshot read takes 6 cfg_clk cycles.

Apply. The input unit raises ``apply_ok`` in the cycle before it presents beat 0 of a block to the
lanes, or whenever no block is in progress; the tap unit raises ``tap_apply`` in the next cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Macro
     - Write clock
     - Read clock
     - Use
   * - Held input
     - 8
     - fakeregfile_64x64
     - dsp
     - dsp
     - one per lane, 16 slots of 4 beats
   * - Gradient accumulator
     - 8
     - fakeregfile_64x64
     - dsp
     - dsp
     - one per lane, 2 window buffers x 32 words
   * - Tap sets
     - 1
     - fakeram_256x128
     - dsp
     - dsp
     - 4 sets of 64 words
   * - Snapshot
     - 2
     - fakeregfile_64x64
     - dsp
     - cfg
     - working set, low and high 64 bits of each word
   * - Constraint reorder
     - 1
     - fakeregfile_128x64
     - dsp
     - dsp
     - 256 values, G[k] and G[k+32] of one arm in a word

Each macro sits behind a wrapper (``fdeq_rf64x64``, ``fdeq_rf128x64``, ``fdeq_ram256x128``), and
the project keeps behavioral models of the three macros with the pins of their LEF. A register
file writes on ``wclk`` when ``wen_in`` is 1, bit by bit where ``wmask_in`` is 1, and reads on
``rclk`` when ``ren_in`` is 1; its read data holds between reads. A read and a write of the same
word at the same edge return the old word. The single-port RAM acts on ``clk`` when ``ce_in`` is 1,
writes when ``we_in`` is 1, and returns the old word of the address on ``rd_out`` in either case.
The views are typical-only, so SRAM-based figures are estimates.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - dsp_clk
     - dsp_clk
     - 941 ps
     - datapath, lanes, engine, 18 SRAMs, the two snapshot write ports
   * - cfg_clk
     - cfg_clk
     - 5 ns, asynchronous to dsp_clk
     - register block, the two snapshot read ports
   * - scan_clk
     - scan_clk
     - 10 ns
     - shift only, selected at both roots by test_mode

The modes are ``func`` and ``shift``. In ``shift`` mode test_mode selects scan_clk at the roots of
dsp_clk and cfg_clk, and every clock gate is enabled through its test pin. test_mode stays high
through capture cycles too, so scan tests hold every gate open and never exercise the gate enables.

The dsp_clk tree goes from the root mux up the trunk to one clock gate per lane (``ICGx2`` behind
``fdeq_clock_gate``), whose output is the lane's ``dsp_clk`` port and the clock of that lane's two
SRAMs. Inside the top, the gradient engine and the tap unit load their wide registers that change
only on an enable (commutators, read-out banks and write queues, tap words) through 62 more gates
of the same wrapper on the top's own branch. The targets are 245 ps at every lane clock port and
595 ps at every register and SRAM clock pin of the block, so the lane's own tree is 350 ps. Skew is
held to 80 ps within a lane and 100 ps across the block. The lane SRAMs are clocked about 40 ps
before the lane's registers, because their typical-only view asks 50 ps of hold at every corner.
Their read paths have over 300 ps of setup slack, so the early clock costs nothing there. The
floorplan chapter derives the figures.

Each reset pin goes through a two-stage synchronizer in its domain (asynchronous assertion,
synchronous release) and then through two plain flops, whose output is the synchronous reset of the
domain. Both reset edges are therefore synchronous to the clock and timed, and every register
behind the reset sees it at the same edge. The dsp reset reaches the lanes as their ``rst_n`` port.
The lane clock gates are forced on while the dsp reset is active, so a gated lane is reset too.
The cfg domain sees the dsp reset through a synchronizer of its own, which drives
STATUS.dsp_in_reset and completes dsp accesses at once during a dsp reset.

The register block hands requests to the dsp domain by a four-phase request and acknowledge. The
request and acknowledge levels cross through two-flop synchronizers, and the address, data and read
data cross unsynchronized while they are held stable. After a dsp reset the dsp side acts on a
request only once it has seen the request low, so a request left high by the cfg side is never
taken twice. Status levels for STATUS cross through two-flop synchronizers one bit at a time.

Budgets
-------

Latency. From the input port to the output port a beat passes the input port register, the
distribution register, the lane's five stages, the output pipeline register and the output port
register, which is 9 cycles against the bound of 10. The output pipeline register gives the far
lanes a full cycle to reach the east edge.

Update loop. From window close to tap apply the engine reads 256 words over two column buses,
then runs both transforms and the update. The read-out has four parts, all counted in cycles after
the window close.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles at most
     - Why
   * - Read-out start
     - 4
     - close register, engine state, column request and the lane's request register
   * - Work of the window still in the lane
     - 72
     - at most three blocks in the X/E buffer. Two lone blocks of one window share a job once both
       are queued, so this is the rest of the running job and one more job, or, where the running
       job ends before the pending first is released (4 cycles after the close), two jobs after
       it, and the 4-cycle pipeline after the last one
   * - First lane of each column
     - 42
     - its 32 words at once, since the share rule counts its 31 free cycles from the end of that
       pipeline, and 10 cycles until the next lane's first word can issue
   * - Three further lanes
     - 3 x 74
     - one job that starts just before the lane's request, or one job that splits its words, then
       its 32 words and the 10 cycles to the next lane
   * - Last words into the reorder RAM
     - 31
     - stages 0 and 1 and the write queue

That is at most 371 cycles for the read-out. From the end of the read-out to tap apply the engine
takes 389 to 393 cycles in every run of the testbench (both transforms at 2 samples a cycle on
shared units, the update and the apply at the next block boundary), because nothing else waits on
the engine then. A command that is running at window close ends during the read-out, because the
engine asks for the tap RAM port as the read-out starts. The loop is therefore at most about 765
cycles against the bound of 800. The workload run measures 689 cycles, and the testbench's runs
with windows that end on bursts of their own blocks stay at or below the figures in the README.
The bound holds while input blocks keep arriving, since windows close on the input's tags.

The table assumes that the engine is idle at the close. When the neighbor answers one window W
late and, after a restart, the next window W+1 early, the two closes can come as little as about
530 cycles apart (1,024 cycles between the two tag-248 input blocks, less W's close at most about
494 cycles after its tag 248, the window's age limit of 121 blocks and the close pipeline). W+1's read-out
then waits for W's transforms. Two rules keep both loops within the bound:

* A read-out whose close waited for the engine runs with priority, so the lanes start no job of the
  other window until it ends. Its own window's work is done while it waits, so it takes at most 4
  cycles to start, 36 for one job of the other window that had already started, 4 x 42 for the
  four lanes and 31 for the last words, which is 239 cycles (275 when it waited less than 72
  cycles, as in the table without the waits of the share rule).
* A window whose tag 248 is more than 100 blocks old at its close is read out with priority from
  the point where an error block of W+1 starts at most 92 blocks old, once W+1 has had a skipped
  tag or a short block (``win_recent``). Only those shed latency. A late window closes at most two
  blocks after its tag 248 started, so without them every later block is at least 99 blocks old
  while the input runs, and a pause of the input, which makes blocks younger, delays W+1's end as
  much. In normal operation no read-out of a late window gets priority.

If W's tag 248 is at most 100 blocks old at its close, W closes at most about 405 cycles after that
input block, so W+1 closes at least about 619 cycles after W. W's read-out and transforms take at
most 371 + 393 = 764 cycles, W+1 waits at most 145 cycles, and its loop is at most 145 + 239 + 393 =
777 cycles. If W's tag 248 is older and the first block of W+1 that reaches the lanes during W's
read-out is a young one, W's read-out runs as a priority read-out and takes at most 275 cycles, its
engine run 668, so W+1 waits at most 138 cycles and its loop is at most 770. That is the case of a
restart from a late W to an early W+1. A priority read-out costs blocks of the other window. Blocks
that arrive while it runs wait in the X/E buffer, and once that is full the rest are dropped as
ERR_FULL, the same ones in every lane.

One case is not bounded by these figures. If blocks of W+1 that are older than 92 blocks share the
port with W's read-out first, or the young blocks come only after it, W's read-out can take up to
371 cycles, and W+1's loop is bounded only by 371 + 393 - 530 + 239 + 393 = 866 cycles. Reaching
more than 800 takes a neighbor that answers W more than 400 cycles late, keeps W+1's blocks old
through W's read-out, and then skips tags or sends short blocks so that W+1's tag 248 comes less than about 66 cycles
after its input block, with the share rule's worst wait on every lane. No testbench stream does
this.

A neighbor that stops inside an error block does not hold its window open. The window closes when
its tag 248 can no longer arrive, and the block is discarded (see *Internal interfaces*).

The engine is built for 64 bins only. With BLOCK_BINS at 32 or 128 the RTL still compiles, but the
gradient word addresses are cut or widened without an error, so no other block size is supported
by this implementation.

Held-input reuse. The held-input SRAM has 1024/N slots of N/16 words, so a slot is reused after
1024/N sampled-block intervals of 8 blocks, which is 8·(1024/N)·(N/16) = 512 cycles at 32, 64 and
128 bins alike. The oldest usable error is 480 cycles old, and the lane reads the held input in the
cycles right after the error's beat 0 arrives, so the slot is read before it is overwritten.

Accumulator read port. A pair takes 32 reads back to back. When every tag is answered, pairs come
at most every 64 cycles (16 blocks). Sampled blocks after skipped tags or a restart can come every 4
cycles, so during a read-out the correlator spaces its jobs itself, and at least 32 of every 64
read cycles are free for the engine's read-out.

Cell count. The plan counts 29,000 cells for a lane and 18,000 for the top's own logic, about
250,000 as placed. The measured counts are in the README with the run that made them.
