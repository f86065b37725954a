Top: room at the foot of the east channel
=========================================

The rebuilt top's global routes overflowed at the foot of the east channel, where the middle
column's wires meet the common region (1,076 and then 2,541 overflow, runs/top_clock.rst). That
record found a quarter of the top's hold delay cells and the forward transform's spill there. This
one follows three causes in turn: hold padding on scan hops, output registers left beside their
lanes, and the width of the east channel. The netlist is the same throughout (RTL of 19f185d,
53,840 cells by the size check), and every run below was made at 8 threads unless it says
otherwise.

Hold padding on scan hops
-------------------------

The clock stage's 9,954 hold delay cells were traced from each cell through the buffers on either
side to the flop or port that starts and ends its path. A path that ends only on a scan input is
a scan hop:

.. list-table::
   :header-rows: 1

   * - Hold delay cells at the clock stage
     - Before (flow of ef54e65)
     - After (flow of a5e0dfd)
   * - On scan hops alone
     - 5,277
     - 930
   * - On scan hops and functional paths
     - 750
     - 70
   * - On functional paths (2,543 of them behind the input and error ports)
     - 3,927
     - 4,101
   * - Within 25 um of the notch's inner corner (x 270 to 320 um, y 75 to 125 um)
     - 1,401
     - 422
   * - In all
     - 9,954
     - 5,101

The chains had been stitched by location before the tree, in strips across the top, so that a
chain changed clock net at 10,907 of its hops. The engine's 62 gated groups and the six regional
trees differ by up to 40 ps, and the leaves of one tree by some ps more, while a hop from QN to SI
has only about 25 ps of clock-to-output at FF against its hold check and our 10 ps margin. After
the tree the flow now stitches each run of flops between a port, a lockup latch or a lane again,
with the flops of each leaf net together, and the nets in the order of their flops' mean place in
the old run. Each run keeps its flops, so the chain lengths and the lane hops stay as they were::

    scan: 17 runs stitched again by clock net, clock changes 10907 before and 2211 after, 706 idle buffers removed

The hold endpoints at the clock stage fell from 9,053 to 3,726, and setup after repair went from
-27.0 to -18.6 ps. The padding that remains is mostly on the input and error ports (1,297 and
1,246 cells). Their registers hang on the regional trees, whose leaves spread by about 80 ps along
the west edge (``u_input.port_data[385]`` at 619.7 ps against the ports' mean of 702.7 ps), which
is also the port skew miss of the first routed top. That was not changed here.

Output registers away from their pins
--------------------------------------

The placement script moves every port register beside its pin, found from the pin through up to
two buffers or inverters. Timing-driven global placement keeps the buffers of its own repair, and
on long output nets it left chains of several, so the search ended short of the register. In
the placement of ef54e65, 264 of the 640 output registers stayed beside their lanes, up to 340 um
from the east edge; on the first routed top the same fault had shown as output ports missing by
232.4 ps. The placement now takes those chains off every port net first (1,636 buffers), moves
the registers, and lets repair buffer their inputs. All 640 output registers then sat within 5 um
of the east edge, and placement ended at +3.8 ps, hold +9.2 ps.

The east channel
----------------

With both changes the first global route still overflowed, by 1,270, and 548 of it in the
20 um square at x 280 to 300 um, y 100 to 120 um. Of the 1,288 nets in the overflowing cells there, 477 ran from an output pipeline
register to an output register and 161 belonged to the error unit, its port nets included. Capacity and use of the
vertical cells across the channel, from the router's congestion report (cells of 0.57 um):

.. list-table::
   :header-rows: 1

   * - Place
     - Capacity
     - Use
   * - East channel, x 275.9 to 283.7 um, y 100 to 125 um (every cell)
     - 26 or 27
     - 27 to 31
   * - Over lane 4's east edge, x 272 to 275 um (M7 only)
     - 6
     - 7 to 13

At 8.10 um the channel holds about 370 vertical tracks, and every one was taken over 25 um of its
height. Its width had come from a wire count that left out the middle lanes' outputs: lanes 5 to 7
send 240 wires down it to the ``eq_*`` pins, beside the tap broadcast, the middle column's read-out
bus and the error unit's wires. The east channel is now 12.96 um. The two upper row channels, which
no global route had overflowed, went from 10.80 to 8.64 um to hold the block's starting
utilization at 50.1% of the core (50.5% before), inside the floorplan check's 2 points.

.. list-table::
   :header-rows: 1

   * - Run (same netlist)
     - First global route
     - After repair, second route
     - Setup, WNS at SS
     - Hold, worst
   * - East channel 8.10 um, flow of ef54e65 (runs/top_clock.rst)
     - 1,076
     - 2,541
     - -150.5 ps
     - -24.3 ps
   * - East channel 8.10 um, scan by clock net and output registers at their pins
     - 1,270
     - 1,352
     - -64.8 ps
     - -37.4 ps
   * - East channel 12.96 um (the same at 3 and at 8 threads)
     - 315
     - 333
     - -41.4 ps
     - -28.3 ps

On the wider channel placement ended at +28.7 ps and hold +9.3 ps, and the clock stage ended at -34.0 ps of setup and +9.7 ps of hold with 5,013
hold delay cells, and the chains changed clock net at 2,165 hops instead of 10,610. The overflow
that is left is horizontal, along row channel 0 from x 180 to 280 um (about 200) and over lane 4's
east end (63), with 38 in the south band. It is small enough for the detailed router to take, so
detailed routing starts from this database. The setup misses left at the global route are three
registers of the engine's last butterfly (-41.4 ps) and input port registers (-18.0 ps), whose
clock comes about 80 ps before the ports' mean and which carry hold padding.

Not changed here, and still open: the port registers' clock spread on the regional trees, the hold
padding of the input and error ports that follows from it, and the horizontal overflow along row
channel 0.
