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
