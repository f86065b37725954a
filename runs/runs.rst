Runs
====

One line per run that decided something. Stage is the last stage reached. WNS and TNS are setup
at SS in ps, hold is the worst hold slack in ps, overflow is global-route overflow, and area is
standard-cell area in um2. Timing before the clock tree uses ideal clocks. Each record named in
the last column has the tool's lines and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - fdeq_lane
     - 0d3dbe6
     - route
     - +59 (global-route estimate)
     - 0
     - +10
     - 0
     - 0 (router)
     - 5,993
     - lane_place.rst
   * - fdeq_lane
     - bbbf573
     - place
     - +88
     - 0
     - +6.8
     - not run
     - not run
     - 5,993
     - lane_place.rst
   * - fdeq
     - working copy before 068814c, stand-in lane abstract
     - place, global route
     - -72.3
     - -1,973
     - +8.5
     - 172,609
     - not run
     - 13,071 (own, placed)
     - top_place.rst
   * - fdeq_lane
     - bbc378f
     - GDS, whole sign-off
     - +45.5 (sign-off, SS)
     - 0
     - -232 (shift, scan_in)
     - 0
     - 0 (router and deck)
     - 6,225
     - lane_route.rst
   * - fdeq_lane
     - 850eec7
     - GDS after ECO, whole sign-off
     - -318 (scan_in to SI, func); other paths met
     - -634
     - +7.8
     - 0
     - 0 (router and deck)
     - 6,239
     - lane_route.rst
   * - fdeq
     - working copy before 869c624, abstract of the placed lane
     - global route (trial)
     - not judged
     - 
     - 
     - 17,907
     - not run
     - 
     - top_place.rst
   * - fdeq
     - 542a52a
     - place
     - -22.8 after repair, -179.8 after legalization
     - -1,916
     - +8.4
     - not run
     - not run
     - 
     - top_place.rst
   * - fdeq
     - 542a52a
     - place, trial global route
     - -0.04
     - -0.04
     - +8.4
     - 5,718 (trial, five rounds)
     - not run
     - 
     - top_place.rst
   * - fdeq_lane
     - 542a52a
     - GDS after the second ECO, whole sign-off: SIGNOFF PASS
     - +47.0 (sign-off, SS)
     - 0
     - +7.8
     - 0
     - 0 (router and deck)
     - 6,238
     - lane_route.rst
   * - fdeq
     - 542a52a
     - global route, repaired
     - -228.0 (global-route parasitics)
     - -10,024
     - -63.4
     - 6,168
     - not run
     - 
     - top_place.rst
   * - fdeq
     - 542a52a
     - detailed route, five rounds, stopped in the second
     - 
     - 
     - 
     - 6,168
     - 48,316 after the first round
     - 
     - top_route.rst
   * - fdeq
     - 542a52a
     - detailed route of two rounds, views without the ECO, whole sign-off: SIGNOFF FAIL
     - -144.1 (sign-off, SS)
     - -9,404
     - -60.7 (FF); -689.2 in shift mode
     - 6,168
     - 9,831 (router)
     - 14,769
     - top_route.rst
   * - fdeq
     - c989343
     - synthesis and size check (engine area in RTL)
     - +190 (unplaced, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 8,605 (synthesis)
     - engine_area.rst
   * - fdeq
     - 19f185d
     - global route of the rebuilt top, stopped in its hold repair
     - -153.3 (global-route parasitics, after setup repair)
     - -568.5
     - -73.9 (hold repair stopped)
     - 2,798
     - not run
     - 11,077 (placed, before the tree)
     - top_replace.rst
   * - fdeq
     - 19f185d
     - global route of the rebuilt top on the balanced clock stage, stopped in its hold repair
     - -104.9 (global-route parasitics, after setup repair)
     - -519.8
     - -89.3 (hold repair stopped)
     - 1,599
     - not run
     - 11,077 (placed, before the tree)
     - top_replace.rst
   * - fdeq
     - 19f185d
     - clock stage on regional trees, lane enable flops beside their gates (flow of 60be940)
     - -27.0 (placement parasitics, after repair)
     - -499.9
     - +5.8
     - not run
     - not run
     - 12,694
     - top_clock.rst
   * - fdeq
     - 19f185d
     - global route on the regional trees, stopped at its last line by an edit of its script
     - -150.5 (second global route, after repair on the first)
     - -1,619.5
     - -24.3
     - 2,541 (1,076 on the first route)
     - not run
     - 12,788
     - top_clock.rst
   * - fdeq
     - 19f185d
     - global route on the regional trees with 30 rounds on the last route (flow of ef54e65)
     - -1,203.2 (last global route, after repair on the first)
     - -70,463
     - -69.3
     - 1,509
     - not run
     - 12,788
     - top_clock.rst
   * - fdeq
     - 19f185d
     - global route, 8.10 um east channel, scan runs stitched again by clock net and output
       registers at their pins (flow of a5e0dfd)
     - -64.8 (second global route, after repair on the first)
     - -409.2
     - -37.4
     - 1,352 (1,270 on the first route)
     - not run
     - not counted
     - top_room.rst
   * - fdeq
     - 19f185d
     - global route, 12.96 um east channel (flow of ae93f1d; a trial at 3 threads gave the same)
     - -41.4 (second global route, after repair on the first)
     - -276.7
     - -28.3
     - 333 (315 on the first route)
     - not run
     - not counted
     - top_room.rst
   * - fdeq
     - 19f185d
     - GDS and views after the ECO in both modes, 12.96 um east channel (flow of ae93f1d)
     - ECO: functional hold -41.5 to +10.0, shift hold -623.3 to +10.0 on extracted parasitics
     - not measured here
     - +10.0 (ECO's own extraction)
     - 333
     - 6,022 (router, after the ECO; 3,874 after the route stage)
     - 12,061 (own)
     - top_routed.rst
   * - fdeq
     - 19f185d
     - whole sign-off run of the GDS above: SIGNOFF OPEN, 21 checks pass (flow of ae93f1d)
     - -662.4 (sign-off, SS, scan hops)
     - -8,781
     - -39.5 (shift, FF)
     - 333
     - 1,384 shorts and 34 rules (sign-off's routing check); 15 deck rules on 344 windows
     - 11,799
     - top_routed.rst
   * - fdeq
     - 19f185d
     - global route, bounded scan reorder and the grid's limited via stacks (flow of e7003e0)
     - -13.0
     - -49.3
     - -26.1
     - 164 (129 on the first route)
     - not run
     - not counted
     - top_rebuild.rst
   * - fdeq
     - 19f185d
     - GDS and views after the ECO in both modes, five route rounds and two a pass (flow of e7003e0)
     - -48.9 after the functional pass (ECO's own extraction)
     - -75.7
     - +10.0 (shift pass, ECO's own extraction)
     - 164
     - 189 (router, after the ECO; 13 after the route stage)
     - 11,836
     - top_rebuild.rst
   * - fdeq
     - 19f185d
     - whole sign-off run of the GDS above: SIGNOFF OPEN, 21 checks pass (flow of e7003e0)
     - -730.7 (sign-off, SS, scan inputs)
     - -10,440
     - -34.2 (shift, FF); -17.0 (func, FF)
     - 164
     - 189 router markers and 80 shorts; 6 deck rules, 54 markers, on 344 windows
     - 11,836
     - top_rebuild.rst
   * - fdeq_lane
     - 542a52a
     - GDS, whole sign-off on the build from an empty build folder (flow of 5d6c937): SIGNOFF PASS,
       layout identical to the one before
     - +47.0 (sign-off, SS)
     - 0
     - +7.8
     - 0
     - 0 (router and deck)
     - 6,238
     - top_rebuild2.rst
   * - fdeq
     - 19f185d
     - detailed route on the build from an empty build folder (flow of f51e229); the ECO did not
       finish before this record
     - -22.8 (global route); +65.8 after the route stage (estimate)
     - -189.4 (global route)
     - -64.9 (route stage, before the ECO)
     - 103 (84 on the first route)
     - 52 (router, route stage)
     - 11,954 (global route)
     - top_rebuild2.rst
   * - fdeq
     - 19f185d
     - GDS and whole sign-off of the same build (flow of 0497f43, ECO by ``make fdeq-final``;
       SDC with the crossing bound of the next commit): SIGNOFF OPEN
     - -30.5 (sign-off, SS)
     - -339.5
     - -41.0 (shift, FF); functional hold met
     - 103 (84 on the first route)
     - 36 router markers at sign-off (35 at the notch's inner corner); 2 deck rules, 3 markers
     - 11,849
     - top_rebuild2.rst
   * - fdeq
     - 19f185d
     - global route, trial with the notch's inner corner placed at 45% (not kept)
     - -38.6 (global route)
     - -303.7
     - -21.4
     - 183 (139 at the common region's south-west mouth)
     - 
     - 
     - top_corner.rst
   * - fdeq
     - 19f185d
     - global route, trial with both west mouths of the common region placed at 45% (not kept)
     - -167.4 (global route)
     - -873.4
     - -4.3
     - 271 (215 at the inner corner)
     - 
     - 
     - top_corner.rst
   * - fdeq
     - 19f185d
     - global route, error pins 4 um off the notch's inner corner (kept)
     - -13.8 (global route)
     - -39.9
     - -14.1
     - 70 (62 on the first route), 4 at the inner corner
     - 
     - 11,923
     - top_corner.rst
   * - fdeq
     - 19f185d
     - global route, trial with the pins off the corner and the channels beside it at 30% (not kept)
     - -2.9 (global route)
     - -6.9
     - -22.5
     - 69 (69), 26 at the common region's south-west mouth
     - 
     - 11,930
     - top_corner.rst
   * - fdeq
     - 19f185d
     - global route, trial with the pins off the corner, port balancing and 40 ps of margin into the lanes (not kept)
     - -18.4 (global route, with the margin)
     - -180.2
     - -18.2
     - 86 (53)
     - 
     - 11,873
     - top_corner.rst
   * - fdeq
     - 19f185d
     - detailed route, error pins off the notch's inner corner (flow of a6124b1)
     - 0 (route stage, global-route parasitics)
     - 0
     - -95.1 (before the ECO)
     - 70 (62 on the first route)
     - 4 (router)
     - 11,923
     - top_rebuild3.rst
   * - fdeq
     - 19f185d
     - ECO functional pass with hold-cell trimming (flow of b9ec91a), did not converge
     - not timed
     - 
     - 
     - 
     - 8,570 (router, after two DRT-1231 restarts)
     - 12,000
     - top_rebuild3.rst
   * - fdeq
     - 19f185d
     - ECO routed whole, views and sign-off (layout of a6124b1, flow of 50a6229): SIGNOFF FAIL on three stale pending rows only; routing, lvs and drc pass
     - -47.1 (sign-off, SS)
     - -3,355
     - -31.4 (shift output hold, FF)
     - 
     - 0 (router, LVS and deck)
     - 11,895
     - top_eco_route.rst
   * - fdeq_lane
     - c22b5c8
     - rebuilt from synthesis on the mended RTL, ECO with a slew margin (flow of 4f4f86f), sign-off: SIGNOFF PASS, 27 checks
     - +30.9 (sign-off, SS)
     - 0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 6,237
     - port_faults.rst
   * - fdeq
     - c22b5c8
     - rebuilt from synthesis on the mended RTL (flow of 4f4f86f), ECO both passes, views and sign-off: SIGNOFF FAIL on size and routing (1 M2 violation); slack, electrical, clocks and ir open
     - -46.8 (sign-off, SS)
     - -186
     - -44.0 (shift output hold, FF)
     - 30
     - 1 (router and sign-off)
     - 12,212
     - port_faults.rst
   * - fdeq
     - c22b5c8
     - repair stage after the ECO (flow of 9f9bf48), functional pass: setup +10.1 and no slew miss at its estimate before routing; route stopped on DRT-1231 twice and was stopped by hand
     - +10.1 (own estimate, before route)
     - 0
     - +8.8
     - 
     - not finished
     - 
     - port_faults.rst
   * - fdeq_lane
     - 2162b1e
     - rebuilt from synthesis on the mended correlator (flow of de63b97, 6 threads), ECO and views; whole sign-off in runs/signoff.csv
     - see runs/signoff.csv
     - 0
     - see runs/signoff.csv
     - 0
     - 0 (deck)
     - 
     - readout_share.rst
   * - fdeq
     - 2162b1e
     - synthesis with one balanced ABC round (de63b97, 53,150 cells of its own), floorplan to global route on the new lane views (8 threads), detailed route (12 threads, 55 min); ECO, views and sign-off not run
     - -21.0 (global route, SS); the route stage's report reads no setup miss
     - -29.0
     - -62.1 (route stage's report, left to the ECO)
     - 0
     - 8 (router, after 4 rounds)
     - 11,913
     - readout_share.rst
   * - fdeq_lane
     - 68ab621
     - rebuilt from synthesis on the error-path mends (6 threads); ECO and views; sign-off run on the bench before 4521482 (physical checks pass)
     - +16.0 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (deck)
     - 6,235
     - error_path.rst
   * - fdeq
     - 68ab621
     - floorplan to global route on the new lane views (8 threads); global route first read -172.4 ps after its repair, then, with a second repair on its second route (flow of 3eba9e0)
     - -9.8 (global route, SS)
     - -9.8
     - +5.3
     - 0
     - 
     - 
     - error_path.rst
   * - fdeq
     - 68ab621
     - detailed route (12 threads, 55 min, flow of 3eba9e0); ECO started, not finished
     - +74.1 (route stage's report)
     - 0
     - -57.3 (route stage's report, left to the ECO)
     - 
     - 15 (router, after 4 rounds)
     - 
     - error_path.rst
   * - fdeq_lane
     - fda1335 (lane RTL of 68ab621)
     - sign-off (6 threads, flow of 20879be)
     - +16.0
     - 0
     - +9.1
     - 0
     - 0 (routing and drc pass)
     - 6,235
     - late_priority.rst
   * - fdeq
     - fda1335
     - sign-off (flow of 20879be; ECO 59 min for both passes)
     - -18.6
     - -57.7
     - met in both modes at every corner
     - 7 at the second route, none left after the detailed route
     - 1 (M2 spacing beside a lane's obstruction)
     - 
     - late_priority.rst
