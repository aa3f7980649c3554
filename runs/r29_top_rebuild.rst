r29: the top rebuilt by make on the new set-up
==============================================

r29 is the first top that the flow of release 1.1 builds by ``make signoff`` alone, in a
fresh clone with an empty build folder. It takes the set-up that r28 asked for: M6 at its
links' routed median (0.107 fF/um), M4 at the platform's figure (0.189 fF/um, the median
of r28's strip hops), the placement RC fitted on r28's final extraction (20.6 ohm/um,
0.140 fF/um) and the stage margins measured on r28 (69, -20 and -37 ps). The top's stages
run on 10 threads. The copy is unchanged.

The run was started at commit 500d288 and resumed three times after a fix to the
global-route stage (98cd869, d82ce68, be286a7). Make redoes a stage only when the contents
of its inputs change, so each resumed run kept the stages before global route, whose
inputs the fixes did not touch, and the copy: its global route was run again after each
change to the stage's script and came out byte for byte equal, so nothing after it was
redone. The copy's abstract equals that of the copy rebuilt in the previous session, whose
figures are r15's.

The ECO's check
---------------

r28's sign-off found five M3 corner-spacing markers between ECO nets and held nets that the
ECO's own check had passed. The check reads the router's marker report, takes the net names
from it and keeps a marker only when one of its nets is in the ECO's list. It removed the
backslashes from the report's names, while the list keeps the database's escaped names, so
a marker whose only ECO net was a bus bit (``cor_block_phase\[25\]``) matched nothing and
was dropped. Every one of r28's five has a link net of that kind on its ECO side. With the
names kept escaped, the check on r28's last routed checkpoint (a scratch folder, one
attempt) reports exactly sign-off's five::

    eco: check of 4 areas around 724 ECO nets, 5 markers
    eco: Corner Spacing between est_phase\[11\] and net9861 at (178.6140, 3.1150) - (178.6320, 3.1150) on Layer M3
    eco: Corner Spacing between cor_block_phase\[15\] and cor_block_phase\[25\] at (444.7980, 5.2270) - (444.8160, 5.2270) on Layer M3
    eco: Corner Spacing between cor_nco_freq\[0\] and net6790 at (449.7660, 1.7090) - (449.7840, 1.7090) on Layer M3
    eco: Corner Spacing between cor_block_phase\[23\] and net9839 at (453.7620, 5.5150) - (453.7800, 5.5150) on Layer M3
    eco: Corner Spacing between cor_block_phase\[63\] and net5965 at (572.3100, 5.6590) - (572.3280, 5.6590) on Layer M3

The same five places are clean on r28's routed checkpoint before its ECO, and the held nets'
wires are equal in both, so the ECO's routes made them. The ECO stage now also stops when
markers are left after its last attempt, with the checkpoint kept as ``5_3_eco_markers``;
before, it wrote them to its log and went on.

Global route
------------

The stage failed twice on its way to the detailed route, for two different reasons.

First attempt (500d288). The first route ended with no overflow in the router's final
table, and with setup at SS of -20.9 ps, because M4's higher figure slows the strip hops.
The repair put in 296 buffers on 187 slew violations and met +22.9 ps. The stage took the
router's congestion report file as its test of overflow, and the file held 1,312 congested
edges, although the final table showed none: the router writes the file from its
two-dimensional stage, before layer assignment clears that overflow. So the stage routed
every net again after the repair, setup fell to -25.9 ps on ``eq_valid`` into
``u_slice0/in_valid``, and the detailed route refused to start, as it must 10 ps or more
short of timing::

    drt: global route, setup SS -28.7 ps, hold SS 46.3 ps, hold FF 19.6 ps
    Error: route_detail.tcl, 14 drt: global route misses timing by more than 10.0 ps

The stage now reads the total overflow from the final congestion table, which the router
prints for the incremental route only when verbose, and fails when the table is missing.

Second attempt (d82ce68). The incremental route after the repair left no overflow, and
setup read -93.9 ps with hold at FF +2.3 ps. The worst path is the wrap link from the
column into ``u_slice0/west_s2_y[6]``, where three of the repair's long-wire buffers
(BUFx16f) now took 161, 249 and 230 ps a hop. The repair had timed the nets that it made
on their estimate, before any route existed for them, and the incremental route then laid
them. The top now repairs inside the incremental route, so that each
net that the repair changes is routed and timed as it goes. The copy keeps its order,
because its repaired nets are short and its signed-off run (r15) was made with it.

Third attempt (be286a7). The first route is the same as before (-20.9 ps, no overflow).
Inside the incremental route the repair put in 284 buffers on 187 slew violations, met
setup at +44.6 ps by resizing 12 cells and hold at +18.5 ps with 6 buffers. Legalizing the
new cells and routing the changed nets then left the stage at::

    grt: repaired in round 1, overflow 0, setup SS 2.8 ps, hold SS 47.2 ps, hold FF 2.1 ps
    grt: no overflow

so the legalization and the route of the changed nets still took 42 ps of setup and 16 ps
of hold at FF from what the repair saw, against 117 ps of setup when the repair came
ahead of the incremental route. The detailed route started on this checkpoint. The
repair's slew pass (``repair_design``) ran single-threaded for about 45 minutes on the
top's 14,021 nets in both orders, which is most of the stage's time.

.. list-table:: Stage figures (SS, flow's estimate)
   :header-rows: 1

   * - stage
     - r28
     - r29
   * - WNS at placement
     - +117.5 ps
     - +112.4 ps
   * - WNS after the tree's repair
     - +28.3 ps
     - +20.9 ps
   * - WNS at global route, before its repair
     - +0.9 ps
     - -20.9 ps
   * - WNS at global route, after its repair
     - -9.6 ps (incremental route), +10.9 ps (every net routed again, by hand)
     - +2.8 ps, hold at FF +2.1 ps
