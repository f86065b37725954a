Update loop with a command at window close
==========================================

In the first bench runs the engine asked for the tap RAM port only once its read-out had ended.
A SNAPSHOT accepted just before that point held the port for its 128-cycle copy, and the update
landed 797 to 805 cycles after its window end, against the bound of 800 (snapshot run).

The engine now asks for the port as its read-out starts and decides then whether the window
updates. A command that is running at window close ends during the read-out (about 280 cycles),
so the transforms start on time.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Workload, no command
     - 749
     - 745
   * - Snapshot accepted before the grant
     - 797 to 805
     - 745

Figures are the bench's update_loop_cycles and its per-update lines, measured at the ports.
