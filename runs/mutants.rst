Mutants of the top
==================

The first run of the sign-off mutant check on the top caught 21 of the 30 mutants drawn over all
modules (85% needed) and 18 of 20 in control logic. Each survivor was worked out against the
specification and given a directed case in an existing bench run. Six got one (error-unit window
state, lane X/E entry loss, a late cfg reset, STATUS.lanes_gated around dsp resets, a lane that
can't be turned off, a lone first block held behind an unrelated entry). Working out the lane
entry case found a design fault: a forwarded error block cut short by a block that is not forwarded
kept its X/E entry, so its window never updated and later commands stayed busy. The error unit
now flushes the lanes in that case and the lane discards the partial block on a flush. A directed
case in the error_late run fails on the old RTL and passes on the fixed one.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - fdeq, first run
     - 21 of 30
     - 18 of 20
   * - fdeq, after the new cases and the fix
     - 26 of 30
     - 18 of 20
   * - fdeq_lane
     - pass
     - pass

The remaining survivors of the top were argued to change no behaviour that the ports define:
a saturation bound that the zeroed samples keep out of reach, a read-out counter that always
wraps, a queue flag whose word is never queued, a write clock inversion that matters only for a
same-cycle read and write that the job order rules out, and two correlator conditions that only
move timing inside the bound.
