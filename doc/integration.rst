Integration notes
=================

The chip places 16 copies of ``fdeq``, one per digital subcarrier. Each copy is a hardened block
with its own GDS, LEF, Liberty views at the SS, TT and FF corners, a netlist, SPEF and the SDC of
both modes. The lane ``fdeq_lane`` is hardened inside it and is not seen by the chip.

Placement and pins
------------------

The block is an L, notched at its north-east corner, and the carrier-recovery block sits in the
notch. Input bins enter on the west edge, equalized bins leave on the east edge below the notch,
error bins enter on the notch's inner edges, and the register port, clocks, resets and scan are on
the south edge. The floorplan chapter gives the outline and the pin order.

Clocks
------

dsp_clk must arrive at the block pin from the chip trunk with the same insertion delay for every
copy. Inside the block the tree reaches every register and SRAM clock pin 595 ps after the pin, so
the chip sees each copy's ports at that offset. The port budgets of the interface count from the
mean clock arrival at the port registers. cfg_clk is asynchronous to dsp_clk. scan_clk is used only
with test_mode = 1.

Resets
------

dsp_rst_n and cfg_rst_n may be asserted and released at any time, each alone. The clock of the
domain must run for at least 16 cycles while its reset is asserted. The interface page gives the
outcome of each reset.

Timing budgets at the boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Neighbor
   * - in_*
     - 425 ps input delay (45% of the period)
     - FFT
   * - err_*
     - 330 ps input delay (35%)
     - carrier recovery, adjacent
   * - eq_*
     - 375 ps output delay (40%)
     - carrier recovery
   * - reg_*
     - 2.0 ns each way on cfg_clk
     - management fabric
   * - scan_in, scan_out
     - 5 ns against the pin, on scan_clk
     - tester

In functional mode scan_out toggles with the last flop of its chain at up to the dsp_clk rate. The
functional SDC leaves it untimed, so nothing outside the block may use it while test_mode is 0.

Power
-----

The block's power straps are on M8 and M9. The IR-drop figures assume supply bumps on an M9 grid at
a 40 um pitch over the whole bounding box. The static drop limit of 3% per rail is shared as 1% in
the lane and 2% at the top, because the drops of the two levels add.

Test
----

Scan has 16 chains. Chain c runs through a top segment and then through chain c mod 2 of lane c/2,
with a lockup latch at every change of clock tree. In shift mode test_mode = 1 and scan_enable = 1.
