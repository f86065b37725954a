Gradient engine area against the update loop
============================================

The gradient engine (read-out, IFFT, zeroing and FFT) came to 60,526 cells in its first synthesis,
which puts the top's own logic at 81,426 cells against the specification's 36,000 (the sign-off
size check allows 54,000). Two redesigns were tried in scratch folders and measured with the same
engine testbench (random gradients, constraint vectors of the model, three read-out patterns of
the lanes, 40 windows) and the flow's synthesis script.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Unplaced worst slack
     - Loop, window close to last tap word, half-free read-out (mean / max)
   * - Two general butterfly units, a unit for twiddles 8 and 24, flop delay lines (committed)
     - 60,526
     - 88 ps
     - 665 / 681
   * - One general three-multiplier unit, inverse stages 0 to 2 during read-out
     - 42,402
     - 122 ps
     - 950 / 986
   * - As above, with a second constant unit for twiddles 4, 12, 20, 28 and overlapped passes
     - 44,980
     - 187 ps
     - 719-728 / 745-764

The update must be applied within 800 cycles of the window end. The committed engine gives 745
cycles at the ports in the workload run. The smaller designs would give about 950 + 65 and 764 +
65 cycles, so the first misses the bound and the second leaves no margin. The whole update needs
about 544 general complex products per window (136 per arm), and with the per-stage rounding of
the specification these can't be spread over fewer units within the loop bound.

We kept the committed engine. The size check of the top stays open with its figure, and the
options left are clock gating of the engine's enabled pipeline registers (about 6,800 flops, an
estimated 8,000 cells) and moving the forward pass's last delay line into the reorder RAM (about
4,300 cells, at about 55 cycles of loop).
