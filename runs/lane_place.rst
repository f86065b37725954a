Lane through placement, and one pass to routing
===============================================

The lane was synthesized with LVT and RVT (SLVT left to repair), its flops swapped to scan flops
and stitched into two chains of 2,747 flops by location, and placed at 58% on a core of
121.392 x 84.240 um, whose height matches the lane slot of the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesis
     - 39,103 cells, 5,520 um2, 5,494 flops
   * - Placed
     - 39,576 cells with 1,252 taps, 5,993 um2, 58.6%
   * - Threshold voltages
     - LVT 18,327, RVT 21,249, SLVT 0
   * - Setup at SS (ideal clock)
     - worst slack +88.15 ps, TNS 0
   * - Hold at SS (ideal clock)
     - +6.77 ps
   * - CI flow through placement
     - 396 s on 6 threads

The paths closest to failing all start at the ``rst_n`` port, which has a 470 ps input budget
(``u_butterfly.bin_out_first`` +88 ps, ``u_readout.grad_rd_valid`` +97 ps). The worst
register-to-register path was ``u_xe_buffer.held_wdata[24]`` to ``u_butterfly.sum_value[32]`` at
+117 ps. An earlier RTL decoded ``tap_*`` straight from the port into 1,024 staging enables and
missed by 0.9 ps; the lane now registers the tap word first.

One pass beyond placement was made on RTL commit 0d3dbe6 (39,091 cells). The clock tree took 3
minutes, 692 clock buffers, with the lane tree at 247 to 297 ps at SS (mean 271 ps, against the
plan's 350 ps) and 50 ps of skew. Hold repair added 736 buffers, 75 um2 or 1.23% of cell area.
Routing took 64 minutes and ended with no violations in the router. Setup was +59 ps and hold +10
ps on global-route estimates, not on extracted parasitics. The lane tree being 80 ps shorter than
planned means the top must absorb that delay or the lane tree must be lengthened.
