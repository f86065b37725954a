Top through placement and first global route
============================================

The top was placed on its L outline (die 523.3 x 393.1 um, notch 24.0% of the bounding box, L
core 154,783 um2) with the eight lanes as abstracts, their SRAMs at their west ends, the four
common-region RAMs, the lane clock gates at the trunk and pins by edge. The lane abstract was a
stand-in of the lane's first floorplan, because the lane's views were not written yet. Global
placement had dropped 555 cells and buffers into the notch, so a placement blockage covers it;
the die itself is rectilinear.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesis of the top's own logic
     - 81,426 cells, 11,932 um2 with scan flops (netlist placed); 80,355 cells in a later synthesis
   * - Placed
     - 91,701 cells, SLVT 9.0% of cells
   * - Block utilization (specification's definition)
     - 50.3% at floorplan, 51.0% after placement
   * - Setup at SS (ideal clocks)
     - WNS -72.3 ps, TNS -1,973 ps, 49 endpoints
   * - Hold at SS
     - +8.5 ps
   * - Global route, 5 rip-up rounds
     - overflow 172,609, of which 110,013 on M3

The worst path runs from ``u_engine.u_butterfly_a.product_i_4[15]`` to ``out_a_i[14]`` (-72 ps)
through a ripple chain of 16 MAJ cells, which needs a change in the engine's adder or its
synthesis. The next are the ``eq_data[177]`` and ``eq_data[183]`` outputs (-70 and -60 ps), where
buffers inserted by timing-driven global placement stayed where the cells had been at that pass.
A run that kept none of those trial buffers was worse (WNS -182 ps), so it was reverted. 216 slew
violations remain, nearly all at those buffers.

The overflow lies nearly all over the lanes and in the notch, with most of the rest in the
channel between rows 0 and 1. Over a lane only M7 is free to the top, so the channel widths of
the floorplan chapter are not confirmed by this route. The early sign-off check on the top's power
grid database gave SIGNOFF PARTIAL, with sdc 22 of 22 and constrained 12 of 12.

Second placement: the lane's routed abstract, M6 open over the lanes
--------------------------------------------------------------------

The lane now routes its signals on M2 to M5 and leaves M6 to its supply straps, and its abstract
leaves M6 open between them (runs/lane_route.rst). A trial top placement with an abstract of the
placed lane showed, at its first global route, a total overflow of 17,907 instead of 172,609, with
M6 over the lanes carrying 23% of its capacity. The overflow that was left sat in two places, and
reading its gcells found two faults of the floorplan script:

* The error pins of rows 1 to 3 had been placed with the tracks of the wrong edge, so 384 of them
  stood inside the core along the row channel between rows 0 and 1, from x = 110 to 400 um. The
  notch's pins now take their own edges' tracks and lie inside the die, and the floorplan check
  now fails such a pin as being on the south edge instead of the notch's inner edge.
* The placement regions that were meant to hold the port registers beside their pins held nothing,
  because the placer reads a region's group and not its own list, and once they had groups the
  placer diverged on them (GPL-0304). The port registers, with the inverter or buffer between each
  and its pin, are now moved beside their pins after global placement.

The worst placed path of the first netlist ran through 16 MAJ cells in the engine's last butterfly
stage. The engine synthesized alone gave that stage 406 ps, and inside the flat top 758 ps: ABC maps
the whole flat netlist against its deepest path (a partial product, 808 ps in ABC's model) and
relaxes every shorter path up to that depth, and placement then adds wire. The products and the
last stage are now separate modules that synthesis maps on their own. The rest of the engine is then
mapped against 624 ps instead of 808 ps, which costs cells: the top's own logic rose from 80,355 to
86,878 cells. The next worst paths ran from the engine's unit selection through
the butterfly's first adders in one cycle (-67 ps). The butterfly now registers its operands as
they arrive and forms their sums in its second stage, at the same five-cycle latency.

The root clock mux, a plain gate, had been placed 200 um from its pin, in the middle of its sinks.
The floorplan now fixes both root muxes beside their clock pins.

With these fixes, the top placed on the lane's routed views (commit 542a52a):

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Setup WNS at SS, after repair, before legalization
     - -72.3 ps (first netlist)
     - -22.8 ps, 7 endpoints (eq_data outputs)
   * - Setup WNS at SS, after legalization
     - 
     - -179.8 ps, TNS -1,916 ps
   * - Block utilization at the floorplan (specification's measure)
     - 50.3% (stand-in lane)
     - 52.6%

Legalization could not place three repair buffers at first (DPL-0036): repair had dropped them into
the notch, more than 500 sites from any row. With a wider reach it placed them, but moved cells up
to 97 um, and the paths through them, in the engine's second butterfly, fell to -180 ps. A repair
after legalization, or keeping repair out of the notch, is the next step; it was not done.

Repair after legalization (second placement, RTL of 542a52a)
---------------------------------------------------------------

Global placement is now a stage of its own (``make fdeq-gplace``), and the placement stage starts
from its database, so this run reused the global placement above. Two changes followed from the
paths of the first placement. Its worst paths, in the engine's second butterfly, had x1 drivers on
wires that legalization had stretched (an ``INVx1`` with 17.8 fF at 283 ps slew, an ``OR3x1`` at
260 ps). Repair had put 1,570 cells inside the notch, on the trees of nets between the common
region and the middle column. Each such cell is now moved straight out across the nearer notch edge
before legalization (flow/fdeq/notch.tcl), and repair runs again on the legal placement for as long
as it gains:

.. code-block:: text

   notch: 1570 cells moved out
   max displacement           60.6 u
   place: repair round 0, WNS -179.0 ps to -16.0 ps
   place: repair round 1, WNS -16.0 ps to -2.3 ps
   place: repair round 2, WNS -2.3 ps to 0.1 ps
   3_place: tns max -0.04
   wns max -0.04

.. list-table::
   :header-rows: 1

   * - Item
     - First placement (542a52a)
     - Second placement
   * - Setup WNS at SS, placed
     - -179.8 ps
     - -0.04 ps (one eq_data output, after mirroring)
   * - TNS
     - -1,916 ps
     - -0.04 ps
   * - Largest legalization move
     - 96.7 um
     - 60.6 um in the first round, 0 in the last
   * - Cells placed, taps included
     - 103,148
     - 103,311
   * - Repair buffers
     - 12,477
     - 12,640

The lane views were those of the routed lane before its last ECO, which changes only hold buffers
inside the lane. Timing is on placement estimates with ideal clocks.

The trial global route that draws the committed pictures (``make fdeq-pictures``, five congestion
rounds on this placement) ends with 5,718 overflow against 17,907 before the pin fix:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              962241        409364           42.54%             6 /  1 / 1023
   M3             1306644        465124           35.60%             1 /  4 / 2111
   M6             1485837        299379           20.15%             4 /  0 / 1008
   Total          7973230       2117158           26.55%            19 / 12 / 5718

Summed by 40 um squares, nearly all of it lies within 80 um of the notch's inner corner, and 2,964
of it in gcells of the notch itself, which have no capacity. The engine fills the common region
and spills up the east channel beside the middle column to about y = 170 um, so its nets between
the channel and the common region turn the notch corner, where the error bus also enters. The clock
stage's global route, with the router's full set of congestion rounds, decides whether the
floorplan needs more room there.

Clock stage (first run, stopped)
--------------------------------

The top's clock stage (flow/fdeq/cts.tcl) built the top tree with the lane gates and the lane SRAMs
taken off their nets, then the trunk to the eight gates, the lane SRAM branches and the per-lane
port buffers, and brought each branch to its arrival at SS (placement estimates):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Plan
     - Reached
   * - Lane clock ports
     - 245 ps
     - 372.5 to 388.0 ps (the trunk alone reaches 381 ps)
   * - Top registers and SRAMs, mean
     - 595 ps
     - 692.1 ps (the tree builder's own tree, no buffer added)
   * - Lane SRAMs, mean per lane
     - 40 ps ahead of the lane's registers (about 642 ps here)
     - 630.2 to 650.2 ps

The hold repair that follows had inserted about 4,900 buffers and stood at -572 ps on the first
flop after ``scan_in[0]``, whose functional minimum input delay of 0 counts from the ideal edge
while the top's registers are clocked 692 ps later. The scan inputs' budgets have to follow the
tree, as the lane's do, before this stage is run again.

Clock stage (second run, on the second placement)
-------------------------------------------------

The functional scan inputs now count from the mean arrival at their registers, like every other dsp
port, so the hold repair no longer chases 690 ps on the first flop of each chain. The tree builder
and the branch buffers gave the same arrivals as the first run. Setup repair then left five
endpoints, all of them ``scan_in`` to the first flop of the cfg chain under the 470 ps budget of the
time (-314 ps), and hold repair closed the input and error ports:

.. code-block:: text

   clock: lanes at 381.4 ps with 0 added buffers (target 245)
   clock: top at 692.0 ps with 0 added buffers (target 680)
   [INFO RSZ-0094] Found 194 endpoints with setup violations.
   final |  18 |  377 |  108 |  0 |  39 | +0.0% | -313.988 | ... | 5 | u_registers.reg_rdata\[4\]$_SDFF_PP0_/SI
   [INFO RSZ-0046] Found 4176 endpoints with hold violations.
       0 |   0 |    0 |  0 | +0.0% | -161.750 | -94817.422 | u_input.port_data[2]$_DFF_P_/D
   final |   0 | 5491 |  0 | +0.5% |   -2.066 |    -18.008 | u_input.port_data[32]$_DFF_P_/D

The scan inputs now get 100 ps in functional mode instead of 470 ps. They are static there, and in
shift mode the first flop of each chain needs about one insertion delay of hold padding behind its
pin, which must still fit in the functional period.

A walk back from the lane clock ports shows where the 381 ps go (slow corner, placement estimates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival at its output
   * - Root mux (``AO21x1``, fixed beside the pin)
     - 38.6 ps
   * - Root buffer, a repeater, the trunk centre buffer
     - 168.7 ps
   * - Trunk buffer of rows 0 and 1
     - 236.9 ps
   * - Lane clock gate (``ICGx2``)
     - 294.5 ps
   * - Two repeaters over 125 um to lane 0's pin at its west end
     - 380.9 ps at the pin

A middle lane's pin faces the trunk, so the clock stage gives it two delay buffers to match. The
245 ps of the plan would need the trunk and gate stages at about half their delay and the west
lanes' pins at their east ends. Design review R15 stays open with these figures.


Global route (first run with the clock trees, stopped)
------------------------------------------------------

Run with the router's 50 congestion rounds, the stage had not finished after 25 minutes, and a
run with 10 rounds then repeated them after each clock net whose wide-spacing rule the router
dropped:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_1_dsp_root_clk_regs
   [INFO GRT-0102] Start extra iteration 1/10
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_1_dsp_clk
   [INFO GRT-0102] Start extra iteration 1/10

Each repetition took about 17 minutes, with 41 clock nets under the rule. The stage now drops the
rule from every clock net before routing (sign-off times the top without crosstalk) and runs ten
rounds, leaving the rest to the detailed router.

Global route (second run)
-------------------------

.. code-block:: text

   groute: wide-spacing rule dropped from 41 clock nets
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              961035        457196           47.57%             5 /  1 / 814
   M3             1306644        514664           39.39%             1 /  8 / 2407
   M4              996739        456221           45.77%             8 /  0 / 561
   M5             1027951        202286           19.68%             1 /  5 / 825
   M6             1485837        283004           19.05%             5 /  0 / 830
   M7             2193818        336979           15.36%             1 /  4 / 579
   Total          7972024       2250350           28.23%            21 / 18 / 6016
   [INFO GRT-0303] Global routing runtime = 00:21:53
   5_1_groute_before_repair: tns max -52023.54
   wns max -325.69
   worst slack min -80.47

On the global route's parasitics, setup at SS fell from -0.04 ps (placement, ideal clocks) to
-325.7 ps with the built trees, on 1,374 endpoints, and hold to -80.5 ps. The clock stage had added
3,391 clock buffers (582 um2) and 5,491 hold buffers. The overflow lies at the notch's inner corner
as in the trial route.

The common region below the notch has 15,417 um2 of core, of which its four SRAMs take 2,154 um2.
The top's own cells come to 14,920 um2 after the clock stage (taps, clock and hold buffers
included), 112% of what is left, so the engine must spread into the channels at any placement
density. The outline was sized for 18,000 cells of the top's own, against 86,432 synthesized
(``fdeq:size`` in signoff/pending). A common region with room for the engine, or the engine's
area brought down, is the fix that the floorplan needs. Neither is made in this record.

Two paths of the clock stage's database (slow corner, propagated clocks, placement estimates)
show where the top's time goes. The top registers' tree has 17 buffer levels below the top branch,
two of them repeaters of 55 and 60 ps that the tree builder's root needed to reach the middle of
its sinks, so an output register is clocked at 707 ps. The register behind ``eq_data[250]`` sits
about 100 um from its pin, because the east edge below the notch is full, and four buffers carry
its output there (115.7, 145.2 and 87.0 ps for the three long ones). That path meets by 37.2 ps on
placement estimates and misses by 215 ps on the global route's parasitics, where it is the worst
endpoint of the repair:

.. code-block:: text

   0.0 ... 707.1 ^ u_output.eq_data[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1 30.3 29.1 115.7  936.8 v place22684/Y (BUFx16f_ASAP7_75t_SL)
   1 26.1 29.0 145.2 1082.0 v wire29450/Y (BUFx16f_ASAP7_75t_R)
   1  2.0 17.8  87.0 1169.0 v place22682/Y (BUFx6f_ASAP7_75t_SL)
   ... 1194.2 data arrival, 1231.4 required, 37.2 slack (MET)

Repair on the global route's parasitics (third global route run, outside the incremental router):

.. code-block:: text

   final | 151 | 1460 | 244 | 4 | 148 | +0.0% | -215.228 | -2978.3 | -3030.4 | 53 | eq_data[250]
   [INFO RSZ-0046] Found 941 endpoints with hold violations.
       0 |   0 |    0 |   0 | +0.0% |  -80.466 | -2018.129 | u_output.pipe_data[322]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Setup at SS, global-route parasitics
     - Before repair
     - After repair
   * - WNS
     - -325.7 ps
     - -215.2 ps (``eq_data[250]``, the far output register above)
   * - TNS
     - -52,024 ps
     - -3,030 ps
   * - Violating endpoints
     - 1,374
     - 53

After the repair the global route was made again, which changes the parasitics of the nets around
the corner once more:

.. code-block:: text

   Total          7972023       2257670           28.32%            19 / 21 / 6168
   [INFO GRT-0303] Global routing runtime = 00:20:26
   5_1_groute: tns max -10023.52
   wns max -228.03
   worst slack min -63.38

.. list-table::
   :header-rows: 1

   * - Global route stage
     - First route
     - After repair and a second route
   * - Overflow
     - 6,016
     - 6,168
   * - Setup WNS and TNS at SS
     - -325.7 ps, -52,024 ps
     - -228.0 ps, -10,024 ps
   * - Hold WNS
     - -80.5 ps
     - -63.4 ps
   * - Stage time
     - 
     - 134 min

The detailed route was started on this database with the overflow left in it, so that the first
layout of the top shows what the notch's corner costs in the router. The floorplan change above is
what can remove it.
