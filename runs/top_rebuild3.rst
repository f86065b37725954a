Top rebuilt with the error pins off the notch's corner
======================================================

The top was built again from the floorplan on the flow of a6124b1, whose floorplan starts the
error pins of both notch edges 4 um from the notch's inner corner (runs/top_corner.rst), with the
functional SDC of 212ad6f and the ECO's net rename of 2df5375, which no layout had used yet. Its
ECO runs on the flow of b9ec91a, which also takes out hold cells on paths that miss setup where
hold at FF has room. The lane's stages did not change. Its ECO ran again for the new ECO script
and gave the same database, netlist, DEF, abstract and Liberty views (the SPEF differs in its
date line only), and its whole `signoff run` again ended in SIGNOFF PASS with 26 checks (setup
+47.02 ps, hold +7.78 ps, 25.891 mW).

Stages
------

The top ran at 8 threads and its detailed route at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Global placement, placement
     - 5 min, 3 min
     - 1,741 buffers taken off port nets and 1,684 port cells moved beside their pins
   * - Clock tree
     - 16 min
     - setup -27.6 ps (TNS -223.9 ps, the cfg domain's register port), hold +9.8 ps; 5,037 hold
       cells; 193 port-register groups at 627.5 to 654.5 ps against 642.1 ps after 3 rounds
   * - Global route
     - 18 min
     - overflow 62, then 70 after repair (103 before the pins moved); 84 slew misses mended with
       113 buffers; setup -13.8 ps (TNS -39.9 ps), hold -14.1 ps
   * - Detailed route
     - 49 min
     - 25,000, 3,486, 2,300, 82 and 4 violations in five rounds (52 before the pins moved)

ECO
---

The functional pass renamed 88 nets that shared a name with an instance, mended 70 slew misses
with 51 buffers, took out 9 hold cells on 9 endpoints that missed setup, and added 721 hold cells
for 716 endpoints. Its detailed route stopped twice on SE pins of engine flops without an access
point (DRT-1231), on nets that it had not touched::

    [ERROR DRT-1231] Pin u_engine.u_butterfly_b.c_2_n\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_engine.u_forward.third_count\[7\]$_SDFFE_PN0P_/SE does not have access point

Each time the stage routed that net again and started the route over, at about 25 minutes a
time. Unlike the last build's functional pass (13,018, 930, 458, 62 and 49 violations in its five
rounds), this one did not converge: 19,484 and 8,974 in the first two rounds before the first
stop, then 19,911, 9,328, 8,913, 8,579 and 8,570. Its marker report holds 3,774 shorts, 2,780
end-of-line keep-outs and 724 spacings, mostly on M2 and M3. They are spread over the block, with
the most at the notch's inner corner and the row channel east of it (x 280 to 300 um, y 80 to
120 um: 1,277), where the global route's overflow was. The nets with the most markers are new
ones of this pass, the electrical repair's buffers on long nets, for example::

    net29183  wire29200/Y (BUFx2, 215.6, 204.1 um) to u_error.lane_err_data_n[137]/D (136.5, 260.3 um)
    net29160  wire29177/Y (BUFx2, 286.5, 177.7 um) to wire19947/A (390.2, 107.5 um)

with 116 and 87 markers. Against the last build's ECO this pass differs in its layout, in 88 nets
renamed before extraction, and in 9 hold cells taken out. Legalization moved a new cell 71.2 um,
as the last build's functional pass had moved one 71.7 um (its log; an earlier version of this
record gave 12.2 um from another stage). The shift pass started from this database and
its route also stopped once on the first of the two SE pins; it was stopped there.

To separate the causes, the functional pass ran again from the same route database on a scratch
copy of the ECO with neither the rename nor the trimming, which is the last build's ECO on this
layout. It needed more hold cells (1,029 for 960 endpoints, since its timer again lost the
renamed nets' parasitics), legalization again moved a cell 71.2 um, its route stopped on the same
two SE pins in the same order, and its rounds went 20,187 and then 9,375 after the first restart,
against 19,911 and 9,328 in the flow's pass. It was stopped after that round. So the rename and
the trimming are not the cause.
The cause was found later in the restarts themselves (runs/top_eco_route.rst).

What was not run
----------------

The functional pass's output carries 8,570 router markers and the shift pass did not finish, so
no sign-off, views or own checks ran on this layout. The top's sign-off figures in signoff/pending and the README still come from the
layout of runs/top_rebuild2.rst.
