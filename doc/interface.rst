Interface of fdeq
=================

This page gives everything that can be seen at the ports and registers of ``fdeq``, which is the
equalizer for one digital subcarrier. It is written so that a testbench can be built from it alone.
The arithmetic that produces the equalized bins and the new taps is given in the specification,
section *Arithmetic*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - dsp_clk
     - in
     - 1
     -
     - datapath clock, 1.0625 GHz (941 ps)
   * - cfg_clk
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to dsp_clk
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only when test_mode is 1
   * - dsp_rst_n
     - in
     - 1
     - async
     - reset of the dsp_clk domain, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - reset of the cfg_clk domain, active low
   * - in_valid
     - in
     - 1
     - dsp_clk
     - one beat of input bins
   * - in_first
     - in
     - 1
     - dsp_clk
     - marks beat 0 of a block, ignored while in_valid is 0
   * - in_data
     - in
     - 512
     - dsp_clk
     - 16 bins, bin j at ``in_data[32j +: 32] = {Yq, Yi, Xq, Xi}``, 8-bit two's complement each,
       ignored while in_valid is 0
   * - eq_valid
     - out
     - 1
     - dsp_clk
     - one beat of equalized bins
   * - eq_first
     - out
     - 1
     - dsp_clk
     - marks beat 0 of a block
   * - eq_tag
     - out
     - 8
     - dsp_clk
     - tag of the block, valid with every beat
   * - eq_data
     - out
     - 640
     - dsp_clk
     - 16 bins, bin j at ``eq_data[40j +: 40] = {Yq, Yi, Xq, Xi}``, 10-bit two's complement each
   * - err_valid
     - in
     - 1
     - dsp_clk
     - one beat of error bins
   * - err_first
     - in
     - 1
     - dsp_clk
     - marks beat 0 of an error block, ignored while err_valid is 0
   * - err_tag
     - in
     - 8
     - dsp_clk
     - tag of the input block that the error belongs to, valid with beat 0, ignored while
       err_valid is 0
   * - err_data
     - in
     - 512
     - dsp_clk
     - 16 error bins, same layout as in_data, ignored while err_valid is 0
   * - reg_req, reg_write, reg_addr[15:0], reg_wdata[31:0]
     - in
     -
     - cfg_clk
     - register request
   * - reg_ack, reg_rdata[31:0]
     - out
     -
     - cfg_clk
     - register acknowledge and read data
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at both clock roots and forces every clock gate on
   * - scan_enable
     - in
     - 1
     - scan_clk
     - shift enable of the scan chains
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - one bit per scan chain

Input and output bins
---------------------

A block is 64 bins, sent as 4 beats of 16 bins. Beat b of a block carries bins 16b to 16b+15, and
bin j of the beat is bin 16b + j of the block. ``in_first`` is 1 on beat 0. The input normally
never pauses (a new beat every cycle), but ``in_valid`` may be low for any number of cycles between
beats or blocks, and the equalizer treats the beats as they come. A block is counted from its beat
0: the first block after a dsp reset gets tag 0, and every later ``in_first`` beat adds one
(modulo 256). Beats that arrive after a dsp reset and before the first ``in_first`` are ignored. A
beat with ``in_first`` = 0 after beat 3 of a block is ignored too. An ignored beat gives no
equalized beat.

Every input beat that is not ignored leaves as an equalized beat exactly ``EQ_LATENCY`` = 9 cycles
later, with the same ``first`` and the block's tag on ``eq_tag``. Between beats ``eq_valid`` is 0
and ``eq_data`` holds no defined value. In the X polarization of bin k, ``eq`` = Wxx[k]·Xx +
Wxy[k]·Xy, and in the Y polarization Wyx[k]·Xx + Wyy[k]·Xy, rounded and saturated as the
specification's *Arithmetic* section says. The taps W that a block uses are those applied at its
beat 0: a tap apply never takes effect inside a block.

Error bins
----------

The carrier-recovery neighbor returns an error block for input blocks in tag order, beat-aligned
like the input (4 beats, ``err_first`` on beat 0, ``err_tag`` valid on beat 0). Beat b of an error
block arrives at most 480 cycles after beat b of its input block, and not before the cycle after
equalized beat b has left. A stall inside a block must not carry a beat past that bound. The
neighbor may restart or skip tags, which is legal. Only sampled blocks (tag mod 8 = 0) are used.
The error unit drops and counts:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - the tag is not a multiple of 8
     - ERR_UNSAMPLED
   * - the block is older than 120 blocks, that is (current input tag - err_tag) mod 256 > 120,
       where the current input tag is that of the last input beat 0 received
     - ERR_LATE
   * - the lanes' X/E buffers are full; counted once the block's last beat has arrived. Which
       blocks meet full buffers is left open here (the specification gives the lanes' rules)
     - ERR_FULL
   * - the block starts within 512 cycles after dsp reset was released
     - ERR_RESET
   * - the block is incomplete (a new err_first before beat 3, or beats missing); counted when the
       next err_first arrives, and the partial block is dropped
     - ERR_SHORT

The age is taken at the error block's beat 0 against the last input beat 0 received in an earlier
cycle, so a block whose beat 0 arrives up to 484 cycles after its input's beat 0 is still used. The
reset window counts 512 cycles from the point where the reset takes effect inside, and a block that
starts before the first input beat 0 after a reset is also counted as ERR_RESET. Each dropped block
is counted once. A short block is counted as ERR_SHORT alone, when the next err_first arrives, even
if it also found the X/E buffers full, and any other in the order reset, unsampled, late. A block of a window that has already closed counts
as late. TAG_SKIPS compares each err_first tag with the previous one, dropped blocks included,
except the first after a reset.

Every error block that is not dropped is used for the gradient of the window of its input block. A
block is forwarded when it is accepted at beat 0 (not unsampled, late or in the reset window),
whether or not the lanes then drop it as ERR_FULL. A
window stops taking blocks once a whole block of its tag 248 has been forwarded (a tag 248 cut
short does not end it), once a block of the next window has started, or once its tag 248 would be older than 121 blocks, whichever comes first. It counts
as used if at least one block of it was accepted at beat 0 and received whole, even if the lanes
then dropped it as ERR_FULL. A window does not close while a block forwarded into it is still
arriving, unless its tag 248 grows older than 121 blocks. The window then
closes, the rest of that block is not used, and the block counts as ERR_SHORT when the next
err_first arrives (or as ERR_LATE if its last beat still arrives).

Register port
-------------

A request is held on ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until the
cfg_clk cycle in which ``reg_ack`` is 1. In that cycle the transfer completes, and ``reg_rdata``
holds the read data (0 for a write). ``reg_write``, ``reg_addr`` and ``reg_wdata`` are ignored while
``reg_req`` is 0. ``reg_ack`` is 1 for one cycle per request. The host may drop ``reg_req`` or
present the next request in the following cycle. A request is never acknowledged in the cycle in
which it is first presented, so the shortest access takes two cycles. ``reg_addr`` is a register
index, one 32-bit register per address. An address not listed reads 0, and a write to it is ignored
and acknowledged.

Registers marked *dsp* need the dsp_clk domain. Such an access is handed over to dsp_clk and back,
and takes up to about 20 cfg_clk cycles (longer for a host tap write while an update or a command
owns the tap RAM). While the dsp domain is in reset, such an access completes at once: a read
returns 0, a write is dropped, and STATUS.access_dropped is set.

Bits outside the listed fields read 0, and writes to them are ignored (COMMAND decodes [2:0] alone).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x46440040
     - constant; the low byte is BLOCK_BINS
   * - 0x0001
     - CONTROL
     - RW, dsp
     - 0
     - [0] adapt_enable, [11:8] step_shift s, [20:16] grad_shift
   * - 0x0002
     - LANE_CLOCK_ENABLE
     - RW, dsp
     - 0xFF
     - [7:0] clock enable of lanes 0 to 7
   * - 0x0003
     - COMMAND
     - WO, dsp
     -
     - [2:0] 1 LOAD_START, 2 SAVE, 3 RESTORE, 4 SNAPSHOT; reads 0
   * - 0x0004
     - STATUS
     - RO, W1C
     -
     - see below
   * - 0x0005
     - TAP_WRITE_ADDR
     - RW
     - 0
     - [5:0] next word of the start set that TAP_WRITE_DATA3 writes
   * - 0x0006 to 0x0009
     - TAP_WRITE_DATA0 to 3
     - RW; a write of DATA3 is dsp
     - 0
     - bits [32i +: 32] of the tap word; writing DATA3 writes the word
   * - 0x0010
     - ERR_UNSAMPLED
     - RO, dsp
     - 0
     - error blocks dropped, unsampled tag
   * - 0x0011
     - ERR_LATE
     - RO, dsp
     - 0
     - error blocks dropped, older than 120 blocks
   * - 0x0012
     - ERR_FULL
     - RO, dsp
     - 0
     - sampled error blocks dropped, X/E buffer full
   * - 0x0013
     - ERR_RESET
     - RO, dsp
     - 0
     - error blocks dropped after a dsp reset
   * - 0x0014
     - ERR_SHORT
     - RO, dsp
     - 0
     - incomplete error blocks
   * - 0x0015
     - TAG_SKIPS
     - RO, dsp
     - 0
     - error blocks whose tag is not the previous error tag plus one
   * - 0x0016
     - UPDATES
     - RO, dsp
     - 0
     - tap updates applied
   * - 0x0017
     - WINDOWS_SKIPPED
     - RO, dsp
     - 0
     - windows that ended without an update
   * - 0x0018
     - XE_HIGH_WATER
     - RO, dsp
     - 0
     - [1:0] most blocks ever held in a lane's X/E buffer
   * - 0x0019
     - UPDATE_CYCLES
     - RO, dsp
     - 0
     - dsp_clk cycles from the window end of the last update applied to its tap apply
   * - 0x0400 to 0x04FF
     - SNAPSHOT
     - RO
     -
     - snapshot word w, bits [32i +: 32], at 0x0400 + 4w + i

A write to ID, STATUS bits other than 6 and 7, or a counter, and a read of COMMAND, are answered
in the cfg domain with no effect and never set access_dropped. Reading LANE_CLOCK_ENABLE returns
the value written, while STATUS.lanes_gated follows the value applied. A dsp access is still
dropped for about 4 to 5 cfg_clk cycles after dsp_rst_n rises, because the cfg side's view of the
dsp reset is released that much later. A dropped write of TAP_WRITE_DATA3 changes neither the
register nor TAP_WRITE_ADDR. A write of CONTROL or LANE_CLOCK_ENABLE that a cfg reset cuts off
may or may not take effect, and the first dsp access after a cfg reset waits until the dsp side has
finished the access that the reset cut off. A local register answers in 2 cycles, a snapshot read
in 6, and a dsp register in about 4 to 20.

Counters are 32 bits, wrap, and return to 0 on a dsp reset. STATUS is on the cfg side:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - a command is running in the dsp domain
   * - 1
     - working_valid
     - the working set is whole and is what the lanes use
   * - 2
     - start_valid
     - the host start set is whole
   * - 3
     - last_good_valid
     - the last-good set is whole
   * - 4
     - snapshot_valid
     - the snapshot RAM holds a whole copy of the working set
   * - 5
     - dsp_in_reset
     - the dsp domain is in reset
   * - 6
     - access_dropped
     - sticky: a dsp access completed without effect during a dsp reset; write 1 to clear
   * - 7
     - command_refused
     - sticky: a command was refused; write 1 to clear
   * - 8
     - lanes_gated
     - at least one lane clock is off

Bits 0 to 4 and 8 are dsp-side levels passed through synchronizers, so a read can see them up to
about four cfg_clk cycles late. A command is acknowledged on the register port when the dsp side
has accepted or refused it, and STATUS.busy is already 1 in the first STATUS read after an accepted
command's acknowledge.

Taps and commands
-----------------

The tap RAM holds four sets of 64 words: working, host start, last good and a spare. Tap word
a·16 + j of a set holds bins 4j to 4j+3 of arm a, bin 4j+i at bits [32i +: 32] = {Q, I}, 16 bits
each, two's complement with 1.0 = 2^14. The arms are a = 0 (Wxx), 1 (Wxy), 2 (Wyx), 3 (Wyy).

The host loads the start set through TAP_WRITE_ADDR and TAP_WRITE_DATA0 to 3. A write to
TAP_WRITE_DATA3 writes the 128-bit word to start-set word TAP_WRITE_ADDR and then adds one to
TAP_WRITE_ADDR (modulo 64). Writing word 0 clears start_valid, and writing word 63 sets it, so the
host writes the words in order from 0 to 63.

.. list-table::
   :header-rows: 1

   * - Command
     - Needs
     - Effect
   * - LOAD_START
     - start_valid
     - copies the start set to working, sends it to the lanes and applies it; working_valid is set
       when the lanes apply it
   * - SAVE
     - working_valid
     - copies the working set to last good; last_good_valid is set at the end
   * - RESTORE
     - last_good_valid
     - copies last good to working, sends it to the lanes and applies it
   * - SNAPSHOT
     - working_valid
     - copies the working set to the snapshot RAM; snapshot_valid is cleared at the start and set at
       the end

A command is refused (STATUS.command_refused) when what it needs is not valid, when another
command is running, or when the code is not one of the four. A copy writes the spare set and then
makes it the target by a pointer change, so the target set is always whole. Commands and updates
never interleave: a running command finishes before an update starts, and a command that arrives
while an update runs waits until the update has applied its taps. A tap write waits while a
command or an update owns the tap RAM, so a LOAD_START that it meets copies the old word. The
snapshot RAM can be read at any time. A read while a snapshot runs returns old or new words, and a
read while snapshot_valid is 0 returns 0.

Adaptation
----------

When CONTROL.adapt_enable is 1 and working_valid is 1, every window (256 blocks of one tag cycle)
that counts as used (see *Error bins*) ends with a tap update, unless it is skipped
because of a lane clock (see *Lane clock enables*). The constrained gradient of the window is added
to the working taps (see *Arithmetic*), written as the new working set, sent to the lanes and
applied at a block boundary. The update is applied at most 800 cycles after the window end, which
is the end of the last use of an error block of that window (the window's last sampled error block,
or the point where it can no longer arrive). The bound holds while input blocks keep arriving,
because the apply waits for a block boundary; if the input stops inside a block, the apply waits
for the block to complete. To hold the bound when two windows end close together (a late window
followed by an early one after a restart), the gradient of a window that ends while the update of
the one before is still being computed is read from the lanes with priority. So is the gradient of
a window whose tag 248 is more than 100 blocks old at its end, from the point where an error block
of the next window starts at most 92 blocks old after that window had a skipped tag or a short
block, which is how a neighbor sheds latency. Sampled error
blocks of the next window that arrive during such a read-out (about 240 to 280 cycles) can then be
dropped as ERR_FULL. A neighbor that answers every tag in order at any latency up to 480 cycles
loses no block this way. When adapt_enable is 0 or working_valid is 0 the gradient is
discarded. A CONTROL write after a window end may or may not reach that window's update, each field
on its own.

Lane clock enables
------------------

LANE_CLOCK_ENABLE turns off the clock of a lane (bins 2l and 2l+1 of every beat). The bins of a
gated lane in eq_data hold no defined value. The dsp side applies a new value only between updates,
never while a gradient read-out, update or command runs. While any lane is off, adaptation is
suspended (windows are skipped). A window that took input blocks while any lane was off is
skipped. A window that ends while a written value waits to be applied is judged with the old or
the new value. A window that was still taking error blocks while any lane was off is skipped too,
because a lane that is off misses them. Sampled error blocks that arrive while a lane is off may be
dropped as ERR_FULL.
When a lane is turned on again, the gradient buffers and X/E buffers of every lane are cleared, so
no error block received before that point is used, and the working set is sent to every lane again
and applied, if working_valid is 1. Until that apply, the lane keeps the taps it
held when its clock was turned off. Every lane clock is on while the dsp domain is in reset and
while test_mode is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - dsp_rst_n asserted
     - within 3 dsp_clk cycles, eq_valid is 0, input and error beats are ignored, the lanes run
       identity taps (Wxx = Wyy = 1.0, Wxy = Wyx = 0), every set and the snapshot are marked
       invalid, adaptation is off (CONTROL = 0), LANE_CLOCK_ENABLE = 0xFF, counters are 0, and any
       running command, read-out or update is abandoned without a partial set in use
   * - dsp_rst_n released
     - processing starts at the first in_first beat; the first block gets tag 0; error blocks are
       dropped for 512 cycles (ERR_RESET)
   * - cfg_rst_n asserted
     - reg_ack is 0 and requests are ignored; cfg registers (TAP_WRITE_*, STATUS sticky bits)
       return to reset; the dsp domain keeps running with its configuration, and a command or
       tap write already handed over completes
   * - cfg_rst_n released
     - the first request is accepted in the first cycle after release
   * - both
     - as above, each domain alone

Because registers behind each reset are reset synchronously, a reset assertion takes effect 2 or
3 cycles of its clock after the pin falls, and the release takes effect 4 to 5 cycles after the pin
rises. The pin's clock must run during reset, and the reset must be held for at least 16 cycles of it, so
that the output pipeline (eq_tag among it) is flushed before the reset ends.

Scan
----

In shift mode (test_mode = 1, scan_enable = 1), 16 scan chains shift on scan_clk from
``scan_in[c]`` to ``scan_out[c]``. Chain c runs through a top segment and then chain c mod 2 of
lane c/2. In functional mode test_mode and scan_enable are 0.
