Top ECO routed whole
====================

The functional ECO pass on the layout with the error pins off the notch's corner did not converge
(runs/top_rebuild3.rst). Its route stopped twice on SE pins without an access point (DRT-1231),
and each time the stage routed that net again and called the router once more in the same
session. The log shows that the restarts did not begin where the first call had begun::

    first call, round 0:    Completing 10% with 328 violations ... 90% with 7197, then DRT-1231
    second call, round 0:   Completing 10% with 8527 violations ... Number of violations = 19484
    second call, round 1:   Number of violations = 8974, then DRT-1231
    third call, rounds 0-4: 19911, 9328, 8913, 8579, 8570

The router reads the design from the database at its first call in a session only, and keeps it
in memory after that (initDesign in the public source of the detailed router returns at once when
a design is loaded). A call that stops therefore leaves its partial wires in the router's own copy,
and the next call routes over them. The last build's functional pass never stopped, and its
rounds went 13,018, 930, 458, 62 and 49. Its shift pass stopped once, early in its first round,
and still ended at 94.

Fix
---

Each pass now routes the whole layout again (flow of 50a6229). After the incremental global route
has taken in the changes, every signal net loses its wires, and the detailed router routes the
layout from the guides as the route stage does. The route stage has met no DRT-1231 on any top
layout. The passes run at 12 threads, as the route stage does, and the shift pass, which is the
last route, may go to 16 rounds. The restart on DRT-1231 stays in the script, but it did not
trigger in this run.

The same commit holds the scan inputs to 80 ps of hold in the shift pass, at the repair's own
estimate. The last sign-off read scan_in[14] at -41.0 ps at FF, where the shift pass had left
every endpoint at 10 ps or more. Timed again on that sign-off's FF parasitics with the ECO's
settings, the path reads -41.0 ps with FF loaded alone and -37.0 ps with SS and FF loaded
together (clock 447.5 ps against 437.4 ps). The repair timed its eight delay cells in a row on
estimated wires, which run slower than the extracted ones, so the rest of the gap lies there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Repair
     - Router violations by round
     - Time
   * - functional
     - 51 buffers for 70 slew misses, 9 hold cells taken out, 721 hold cells for 716 endpoints,
       1 delay cell by hand
     - 24,956, 3,182, 2,149, 89, 6
     - 45 min
   * - shift
     - 142 hold cells, 23 delay cells by hand on scan input paths (80.2 to 111.3 ps at the
       estimate)
     - 25,783, 3,656, 2,356, 147, 7, 5, 5, 0
     - 47 min

Both passes together took about 1 h 40 min, and the views 4 min (`make fdeq-final`).

Sign-off
--------

The whole `signoff run` of the top ran on the views of this build (commit of this record, whose
flow files are those of 50a6229) and ended in SIGNOFF FAIL only because three rows of
signoff/pending no longer had anything under them::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row fdeq:routing: remove the row
    FAIL  lvs          7 of 8 items passed
    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL fdeq (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical

So the router markers, the LVS shorts and the deck markers at the notch's inner corner are gone,
and those three rows were taken out of signoff/pending. A run of the same three checks after that
(`signoff run --only routing,lvs,drc`, its own output folder) passed all three::

    PASS  lvs          7 of 7 items passed, 462 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  drc          3 of 3 items passed, 1766 s
            note: the deck ran on 344 of the die's 1716 windows; --seed draws others

The deck judges a sample of the die's windows, so DRC is clean on the windows that it drew, not
proven clean on the whole die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 0497f43 (runs/top_rebuild2.rst)
     - This layout
   * - Router markers, LVS shorts, deck markers
     - 36, 8, 3
     - 0, 0, 0
   * - Functional setup at SS
     - -30.5 ps, 30 endpoints, TNS -339.5 ps
     - -47.1 ps, 181 endpoints, TNS -3,355 ps (in_data[324])
   * - Shift hold at FF, scan inputs
     - -41.0 ps
     - met
   * - Shift output hold at FF
     - -4.3 ps, 16 reg_rdata ports
     - -31.4 ps, 33 ports (reg_rdata[10])
   * - Slew over 320 ps at SS, TT, FF
     - 75, 28, 40 pins, worst 635.0 ps
     - 59, 18, 13 pins, worst 456.6 ps
   * - Clock slew
     - 193.2 ps at TT on one pin
     - within its limit
   * - Port skew at SS
     - 60.9 ps
     - 65.9 ps (u_input.port_data[203])
   * - Static drop, VSS
     - 2.62%
     - 2.61%

Own checks
----------

Run on the final databases, netlists and SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area
     - pass: 2.41% in all, top 6.41% (779.6 um2, 7,643 cells), lane 1.44%
   * - SLVT share
     - pass: top 10.93%, lane 0.09%
   * - Utilization
     - pass within the check's 2 points: block 50.11%, lane 58.26%
   * - Scan inputs reach SI pins only
     - pass at both levels
   * - Scan shift simulation
     - pass: 16 chains, 58,463 flops
   * - Flat timing
     - fail: setup -58.6 ps at SS (259 endpoints, the input port registers), -28.9 ps top to
       lane; functional hold -6.7 ps at FF (88 endpoints, lane outputs into the output
       pipeline); shift hold -25.7 ps at FF (reg_rdata)
   * - Clock tree
     - fail: block skew 175.0 ps at SS and 106.3 ps at FF, lane ports 317.4 to 343.2 ps against
       245 ps, lane registers 285.7 to 312.1 ps after their port, lane SRAMs 23.3 to 101.8 ps
       ahead of their registers

What is still open
------------------

Setup at the input port registers got worse (-47.1 ps against -30.5 ps). The ECO took out nine
hold cells, but the whole layout was routed again after the repair, so its wires differ from the
ones that the repair timed. Output hold at FF in shift mode got worse on reg_rdata for the same
reason, and the functional pass's slew repair, timed on the old wires, leaves 59 pins over at SS.
The next step is a repair round on the parasitics of the final route: a third pass that times the
routed layout, repairs, and routes only what it changed in a new session, where the router reads
the design from the database afresh. Not run yet.

The worst setup path shows a second cause. in_data[324] reaches its register through three HB4
cells, and one of them (hold31165) is not in the functional pass's database, so the shift pass
added it. The shift SDC gives the held functional inputs a minimum input delay of 0 from the mean
clock arrival at their registers, so shift-mode hold pads the functional D paths of the input
port registers, and that padding costs functional setup at SS. Not changed yet.
