Lighter placement at the notch's inner corner
=============================================

The top of runs/top_rebuild2.rst had all of its global-route overflow at the notch's inner corner,
and its sign-off (this page's last section) found nearly every router marker, every deck marker
and most LVS shorts there too. We tried twice to give the corner more room by letting global
placement fill it less, each time from the floorplan onwards on a second checkout of the flow of
0497f43, and judged both at global route. Neither is in the flow.

What the corner holds
---------------------

A count of standard-cell area in 10 um tiles of the global-route database showed the top-left
corner of the common region (x 270 to 290 um, y 60 to 110 um) at 58 to 74% against the placer's
target of 60%, mostly the engine's forward transform and the column 1 read-out. The row channel
above lane 4 held 31 to 39%. The congestion report's misses there are horizontal, on M2, M4 and
M6, where the row channel's wires to the west lanes and the east channel's wires meet the engine.

Trials
------

Both trials also kept the error pins 4 um away from the inner corner on both notch edges, in place
of 1 um, and renamed the clock nets that share a name with their buffer (see below).

1. A partial placement blockage of 45% over x 240.6 to 312.6 um, y 85.2 to 110.2 um. The detailed
   placer takes any blockage as a hard one: the placement check then failed on the 143 tap and
   end cells under it (``DPL-0004 Placed in rows check failed (143)``), so the blockage was taken
   off again after global placement. The corner came down to 26 to 42% after placement, and its
   overflow from 91 to 21. But the engine moved to the common region's south-west mouth, where
   the south band's wires leave to the west, and the overflow moved with it: 139 in x 240 to
   280 um, y 0 to 20 um, 183 in all.
2. A second blockage of the same density over that mouth (x 240.6 to 312.6 um, y 1.1 to
   25.1 um). The overflow went back to the inner corner, 271 in all, and setup at global route
   fell to -167.4 ps.

.. list-table:: Global route, after repair
   :header-rows: 1

   * - Run
     - Overflow
     - Of it at the inner corner
     - Setup after the tree (ps)
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - Flow of 0497f43 (runs/top_rebuild2.rst)
     - 103 (84 before repair)
     - 91
     - -30.2
     - -22.8
     - -38.6
   * - Trial 1, inner corner light
     - 183 (170)
     - 21
     - -43.2
     - -38.6
     - -21.4
   * - Trial 2, both mouths light
     - 271 (261)
     - 215
     - -36.5
     - -167.4
     - -4.3

Overflow is the global router's total after the repair at global route, with the total of the
first route in brackets. The share at the inner corner (x 260 to 300 um, y 80 to 120 um) sums the
congestion report's entries there, in the 20 um tiles of runs/top_rebuild2.rst.

Diagnosis
---------

The cells at the corner are not the cause. The wires that pass the common region's two west
mouths are: the tap broadcast, the read-out buses, the outputs of the middle lanes, the error bits
of rows 0 to 3 and the south band's traffic. Spreading the engine only moves its own short nets
into whichever mouth is left. A fix has to add horizontal tracks at the mouths or take wires out
of them, for example a wider channel above lane 4, a path for row 0's error bits that does not
turn the corner, or output registers for lanes 5 to 7 nearer the east channel's foot. None
of these has been tried yet.

A look at the error unit on the routed layout of runs/top_rebuild2.rst points the same way. The
distribution registers for lanes 1 to 3 stand in the trunk channel and those for lanes 5 to 7 in
the east channel, beside their lanes. Those for lanes 0 and 4, whose pins are on the notch's south
edge (x 302 to 431 um), stand at x 134 to 334 um and y 63 to 112 um, reaching the corner, and
lane 1's port registers start at the corner (y 110 to 153 um). So 128 error bits
from the south edge turn the corner on their way west to the two row-0 lanes.

A flow fault found on the way
----------------------------

The clock stage names some nets exactly like the buffer that drives them (the region buffers such
as ``clock_region_common`` and the ``*_delay_N`` buffers), and the ECO's hand-inserted hold cells
did the same (``eco_hold_N``). The SPEF name map then gives one index to both, and the ECO's
timer dropped over 1,000 pins of the routed parasitics, among them clock nets of the common
region::

    [WARNING STA-1652] build/fdeq/5_route.spef line 284269, pin gates_delay_26:10 not found.
    [WARNING STA-1652] build/fdeq/5_route.spef line 448079, pin clock_region_common:28 not found.

The final views rename such nets, so sign-off reads whole parasitics. The ECO now renames them
before its extraction, and its hold cells' nets get their own names. The trials above carried a
rename at the end of the clock stage instead, which the ECO's fix makes unnecessary. On the
route database the ECO's rename finds 151 such nets and leaves none.

Error pins off the corner
-------------------------

The sign-off of runs/top_rebuild2.rst put its router shorts, deck markers and LVS shorts within
1.5 um of the die's inner corner (288.5 to 289.7, 111.1 to 111.7 um), and the first error pin of
row 1 stood exactly there::

    - err_data[64] + NET err_data[64] + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 289536 111468 ) N ;

That is 0.23 um above the corner of the die at y = 111.24 um, and row 0's first pin on the south
edge stood 2.5 um beside it. The error pins of both notch edges now start 4 um from the corner.
Three trials ran from the floorplan to global route with that change, side by side at the flow's
thread counts, on the flow of the commit that records them:

A. The pins alone. This is the flow's floorplan now.
B. The pins, and a partial blockage of 30% over the channels beside the corner (x 262.6 to
   288.6 um, y 80.2 to 110.2 um) during global placement only, outside the common region.
C. The pins, port-register balancing in the clock stage with a shorter reach and up to 20
   rounds, and 40 ps of setup margin at the lanes' clock pins in the clock and global-route
   repairs, against the flat timing miss on the tap broadcast into lane 3.

.. list-table:: Global route, after repair
   :header-rows: 1

   * - Run
     - Overflow
     - At the inner corner
     - Setup at global route (ps)
     - Hold at global route (ps)
     - Standard cells (um2)
   * - Flow of 0497f43 (runs/top_rebuild2.rst)
     - 103 (84)
     - 91
     - -22.8
     - -38.6
     - 
   * - A, pins 4 um off the corner (kept)
     - 70 (62)
     - 4
     - -13.8 (TNS -39.9)
     - -14.1
     - 11,923
   * - B, A and the channels light
     - 69 (69)
     - 0
     - -2.9 (TNS -6.9)
     - -22.5
     - 11,930
   * - C, A and the clock-stage changes
     - 86 (53)
     - 5
     - -18.4, with the 40 ps margin (TNS -180.2)
     - -18.2
     - 11,873

The share at the inner corner sums the congestion report's entries in x 280 to 300 um, y 110 to
120 um. With the pins off the corner, the overflow of A lies at the east end of the row channel
above lane 4 (x 250 to 280 um, y 80 to 110 um), away from the die's edge. B spread its overflow
between that channel (x 240 to 260 um) and the common region's south-west mouth (x 250 to 280 um,
y 0 to 20 um), along the die's south edge. C's clock-stage balancing gave the same port registers
as A's (193 groups at 627.5 to 654.5 ps against 642.1), since the stock rounds also settled in
three on this placement; its setup margin cost 16 more overflow. A went on to detailed route, as
the one whose overflow stays off the die's edge.

In all three the worst setup path at global route (outside the cfg domain) is an input port
register behind three HB4 hold cells, about 430 ps of delay at SS::

    330.0 1009.5 v input external delay
    148.0 1164.4 v hold28397/Y (HB4xp67_ASAP7_75t_R)
    166.5 1330.9 v hold24061/Y (HB4xp67_ASAP7_75t_R)
     43.1 1374.0 v input17785/Y (BUFx2_ASAP7_75t_L)
    115.6 1489.6 v hold24062/Y (HB4xp67_ASAP7_75t_R)
                             -13.7   slack (VIOLATED)

On the routed top of runs/top_rebuild2.rst, the same kind of path (in_data[399]) kept 82.9 ps of
hold slack at FF, so these cells overshoot the hold that they serve.
