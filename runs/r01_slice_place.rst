r01: first placement of cr_slice
================================

The first placement of the copy at ``PHASE_W`` = 10 (RTL of commit 3f4801e, with the lane
CORDIC as first written) missed setup by 50 ps. Every one of the 71 failing endpoints was a
lane CORDIC path from a stage-4 decision register to the θq register::

    Startpoint: g_lane[2].u_lane.u_cordic.decision4[6]$_DFF_P_
    Endpoint: g_lane[2].u_lane.u_cordic.theta_stage4[2]$_DFF_P_
    wns max -37.38  (report after repair)   wns_ps -50.4  tns_ps -1663 (after detailed placement)

Stage 4 of the lane CORDIC held five decision steps and the angle select. Each step with a
data-dependent add or subtract cost 250 to 300 ps at SS in LVT, about a third of it in
buffering the sign decision to some 30 loads.

The fix came in two parts. The CORDIC was rebuilt with add-or-subtract steps on y cut to its
proven width, the angle formed from registered decision bits and a final borrow select.
``PHASE_W`` was then set to 8, the width nearest the size estimate (``phase_width.rst``),
which leaves nine decision steps in place of eleven.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - cells placed
     - 55,268
     - 47,538
   * - WNS
     - -50.4 ps
     - +13.2 ps
   * - TNS
     - -1,663 ps
     - 0
   * - core
     - 100 x 172.3 um
     - 100 x 158.2 um

Not run in either: the clock tree, routing, hold and any extraction.
