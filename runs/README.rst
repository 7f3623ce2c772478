Runs
====

Every run that decided something has its own record beside this table. Timing is at the slow
corner (graded SS Liberty, 5% OCV, 35 ps setup uncertainty) for setup and at the fast corner for
hold, with placement parasitics and ideal clocks. Figures of the top rest on the partition's
timing model from a placed database, and every figure that includes an SRAM path rests on the
typical-only SRAM views, so both are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - partition 1 (:doc:`partition_synthesis`)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,933
   * - partition 2 (:doc:`partition_placement`)
     - global placement, timing-driven repair never finished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
