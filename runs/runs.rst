Runs
====

One row a run that decided something. Timing is at SS with the flow's SDC (5% derates,
30 ps setup uncertainty, ideal clocks before the tree). Area is the placed standard-cell
area without SRAMs and taps. The record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - r01
     - cr_slice
     - 3f4801e (RTL before the CORDIC rework), PHASE_W 10
     - placement
     - -50.4
     - -1,663
     - not run
     - not routed
     - not routed
     - 55,268
     - 6,889
     - 43.7%
   * - r02
     - cr_slice
     - b441a80, PHASE_W 8
     - placement
     - +13.2
     - 0
     - not run
     - not routed
     - not routed
     - 47,538
     - 6,130
     - 42.7%
