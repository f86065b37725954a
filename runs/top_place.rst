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
