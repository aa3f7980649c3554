r28: the top's M6 at twice its pitch
====================================

r27 showed that a non-default rule cannot give the top's links their spacing in this
OpenROAD. This run gives every wire on M6 the spacing instead, by laying M6's tracks at
twice the pitch, 0.128 um, so that no two M6 wires lie on neighbouring tracks
(``doc/floorplan.rst``). It also takes M2's capacity away in the strips, fits the top's
placement RC on r26, and gives M6 and M7 the capacitance of their spacing.

The run
-------

Commit 34f9df7, with the global route's hold margin at 18 ps as before (a margin of 28 ps
kept the grt stage's hold repair working on 399 endpoints for over 17 minutes without
finishing an iteration, and was dropped). Synthesis to the tree by make on the copy of r26,
with the stages from global route on run by hand with the stage scripts and the thread
counts of ``flow/route.mk``.

.. list-table::
   :header-rows: 1

   * - stage (SS, flow's figures)
     - r26
     - r28
   * - WNS at placement
     - +63.5 ps
     - +117.5 ps
   * - WNS after the tree's repair
     - +38.1 ps
     - +28.3 ps
   * - WNS at global route, before its repair
     - +38.1 ps
     - +0.9 ps
   * - WNS at global route, after its repair
     - no repair
     - -9.6 ps, 3 gcell edges over by one
   * - long nets (pins over 40 um apart) with over half their route on M2
     - 166 of 1,731 (18,911 um of M2)
     - 45 of 1,623 (13,375 um)
   * - their route on M4
     - 31,683 um
     - 75,968 um
   * - their whole route
     - 218,042 um
     - 247,381 um

Global routing with M6 at twice the pitch and an adjustment of 0.5 on M6 had no overflow,
and M6 carried 21% of the capacity left to it. The repair that followed put 222 buffers in
for slew, and the incremental route of the changed nets, which does not iterate on
congestion, left three edges in the central column over by one, so the stage failed. The
same checkpoint routed again in full with 50 congestion iterations (a scratch session) had
no overflow and setup of +10.9 ps. The global-route stage now routes every net again where
the incremental route leaves overflow.

The detailed router ran on the stage's checkpoint as it was, with its three overflowing
edges, to measure the wider pitch. It took 1 minute 42 s for the first tenth of its first
pass on 10 threads, as r26 did.
