Lane to GDS and its first whole sign-off run
============================================

The lane was taken from synthesis to GDS on the RTL of commit bbc378f, with its signals on M2 to
M5 and M6 left to the supply straps, so that the top can route over it on M6. The flow ran with 8
threads. The whole ``signoff run signoff/fdeq_lane.toml`` then ran on that layout.

.. list-table:: Flow
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 39,103 cells
     - 2 min
   * - Placement
     - WNS 0, worst slack +86 ps, 58.6% of the core
     - 6 min
   * - Clock tree
     - mean arrival 289.8 ps after the tree builder, 351.6 ps with four root buffers; 740 hold
       buffers
     - 4 min
   * - Global route
     - overflow 0 on M2 to M5 (M2 55%, M3 37%, M4 28%, M5 3% of capacity); 23 more hold buffers;
       worst setup slack +37 ps
     - 3 min
   * - Detailed route
     - 0 violations after 4 rounds, 217,403 um of wire
     - 48 min

The sign-off run gave SIGNOFF FAIL with 22 checks passed. DRC, LVS, routing, equivalence with the
netlist and the RTL, crossings, coverage, mutants, power (25.9 mW at TT) and the functional mode's
setup and hold at SS, TT and FF passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause and fix
   * - slack
     - ``hold/shift/SS: -0.23237 ns (at least 0), scan_in[1] to u_taps.word_addr[0]$_DFF_P_/SI``
     - The scan inputs' budget counts from the clock pin, and the first flop's clock arrives 318 ps
       after it. The flow repaired hold in functional mode only. An ECO stage now repairs hold in
       shift mode on the routed database.
   * - ir
     - ``drop/VDD: 2.1803 % (at most 1), 15.3 mV at u_butterfly.bin_out_data[74]$_DFF_P_ (121.581, 42.93)``
     - The drop lies in the M1 and M2 rails between M5 straps 10.8 um apart, worst at the east
       edge, which has a strap on one side only. The M5 straps now stand every 5.4 um.
   * - gatesim
     - ``fails from seed3, ones: ... engine: inverse stage 2 and forward stage 3 met on the first unit``
     - The engine's assertions (top RTL, which the lane's run simulates around the lane netlist)
       fired before the first reset, from a random start. They now start with the first reset.
   * - structure
     - ``5 unread inputs not listed under [[allow]] what = "unread_input"``
     - The lane reads only bits 3 to 6 of an input tag and no bit below 3 of an error tag, and
       has no use for test_mode. The entries are listed with their reasons.
   * - record
     - ``runs/signoff.csv has no row for fdeq_lane``
     - Recorded once the lane passes its other checks.

Seven mutants of the lane's control logic survived (14 of 20 caught, the bar). They are being
answered with better tests.

Second pass: ECO stage and M5 straps every 5.4 um
-------------------------------------------------

The lane was routed again with M5 straps every 5.4 um and then went through the new ECO stage,
which repairs hold in shift mode on the routed database. The first ECO extracted parasitics in the
session that then routed, and its detailed route started with 864,935 violations, because
extraction drops the router's patches from the database. Extraction now runs in a session of its
own and the ECO reads its SPEF. The hold repair then stopped short on the two scan inputs
(RSZ-0064), so the stage adds delay cells by hand in front of an endpoint that still misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Detailed route
     - 0 violations
   * - ECO
     - 17 hold buffers from the repair and 6 delay cells by hand, 264 nets routed again, 0
       violations after routing, 30 min
   * - Sign-off
     - 25 checks pass, among them DRC, LVS, routing (no wire on M6), equivalence, gate-level
       simulation from random and all-ones starts, static IR drop (0.72% against 1%, at 25.9 mW)
       and hold in both modes at SS, TT and FF (worst +7.8 ps). Slack fails: setup of
       ``scan_in[0]`` and ``scan_in[1]`` to their first flop in functional mode, by 318 ps (SS) and
       52 ps (TT)

The padding that shift mode asks at the scan inputs (a minimum of 0 ns against the clock pin, with
the lane's tree at 299 ps) breaks the functional budget of 470 ps on the same two paths. The
top's lockup latch in front of each lane scan input releases data half a scan period after the
edge, so the lane's shift budget for ``scan_in`` can be derived from it, and the ECO made again.

Third pass: scan-input budget from the top's lockup latch, SIGNOFF PASS
-----------------------------------------------------------------------

The lane's shift SDC now gives ``scan_in`` a window of 4.5 to 6.0 ns from the clock pin. The top's
lockup latch opens on the falling edge, so the data changes from about 5.2 ns at the slow corner,
and the window holds for any top tree within 700 ps of the lane port. The ECO stage ran again from
the same routed database (commit 43c6f07):

.. code-block:: text

   worst slack min 7.24                      (before the ECO, shift mode, extracted)
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 0 delay cells added by hand
   eco: 248 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. code-block:: text

   PASS  slack        31 of 31 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fdeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup WNS, worst mode and corner
     - -318 ps (scan inputs, functional, SS)
     - +47.0 ps (functional, SS)
   * - Hold WNS
     - +7.8 ps
     - +7.8 ps (functional, FF)
   * - Hold buffers from the ECO
     - 17 and 6 by hand
     - 12
   * - Cell area
     - 6,238.7 um2
     - 6,237.6 um2
   * - Verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

The flat skew script found that the routed lane's tree reaches its registers at 299 ps mean at SS
(sign-off's figure), not the 352 ps that the clock stage measured on placement estimates when it
added its four root buffers. The top balances its own registers against the 299 ps.
