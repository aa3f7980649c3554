r31: the top rebuilt with the fixes after r30
=============================================

r31 rebuilds the top from synthesis with the changes that answered r30's failed own checks
(``runs/r30_top_eco_rounds.rst``): the 40 ps guard on the links into the copies in the top's
flow constraints, so that every stage repairs with it (a45d802, review D10), a root buffer
beside a clock pin whose first load is far (d0da59e, D13), the ECO holding rule nets widened
by their extra spacing (7bbb695, D14), the one-build test by recorded contents (7bbb695,
D15), and the ECO's corner keep-outs (dbc4750, D16). It ran in a fresh clone, with the
copy's build folder of r29 copied in (the copy is r15's, byte for byte). The stages up to
global route ran at a45d802; the tree stage and everything after it ran again at d0da59e;
the clone was brought to dbc4750 while its global route ran, before the detailed route. Every
figure below is from r31's own logs and reports unless it names another run. Figures marked
"guarded" carry the guard at the copies' clock pins, which every stage of the flow now reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, guarded (ps)
     - hold FF (ps)
     - notes
   * - placement
     - +79.8
     -
     - r29 +112.4 without the guard
   * - tree
     - +24.7
     - +18.3
     - root buffer beside ``ring_clk``'s pin (farthest load 151.7 um); 2,047 hold buffers
   * - global route
     - -15.9 routed, -0.6 repaired
     - +4.9
     - 285 slew buffers in 183 nets; no overflow; 1 h 27 min, most of it in the repair
       inside the incremental route
   * - detailed route
     - -115.5 extracted
     - -0.5
     - 0 violations, 3,559 s on 10 threads; 70 slew violations
   * - ECO round 1
     - +44.3
     - -10.9
     - 174 added, 10 resized, 3 moved; 470 nets routed; markers 28, 5, 0 (after one retry
       for four router violations); 1,442 s
   * - ECO round 2
     - +44.3
     - +16.3
     - 40 added, 2 moved; 133 nets routed; markers 6, 1, 0 (after one retry for a router
       violation); 608 s
   * - final, extracted
     - +44.3
     - +16.3
     - estimated +19.4 and +6.5

The extracted detailed route read -115.5 ps on the block estimator's window link into
``u_slice0`` (``west_s2_y[10]``, from the top's register ``west_s2_y[10]``), where the global
route had estimated -0.6 ps. The link's last two long-wire hops (``wire6655`` to
``place5601`` and ``place5601`` to the pin) took 198 and 225 ps at SS with 44.8 and 17.5 fF.
The ECO's first round put a buffer halfway along 63 hops with slew violations, these two
among them, and met the target; its second round had no setup left to repair. The first
round's routed wires left hold at FF at -10.9 ps and two slew violations, which the second
round repaired (+20.0 ps estimated, +16.3 ps once routed).

The tree's slew passes counted 18, 24 and 22 clock nets over 50 ps at SS (r29 17, 10 and 9).
Each pass splits the loads of every net over the target and adds repeaters on the far
groups, and judges the new repeater hops in the next pass; the count rose because the hops
of the new chains came out over the target in the estimate. A scratch reading of the tree's
checkpoint at SS with the flow's placement RC put the worst clock net at 76.2 ps
(``clkbuf_slew_51_net``, one 60 um hop), the ``ring_clk`` pin's net at 19.1 ps (r29 143.3 ps
at ``wire6500/A``), and 19 nets over 40 ps (r29 15). The ECO moved the buffers of two
such hops, ``clkbuf_slew_27_net`` (87.0 ps, then 144.1 ps after round 1) and
``clkbuf_slew_31_net`` (70.9 ps), to the crossing's row.

A clean build at commit dbc4750 in another folder, whose inputs up to the tree are r31's,
came out byte for byte equal to r31 in the copy, up to placement and in the tree's first
stage, but its tree repair mirrored two hold buffers (``hold6977``, ``hold8887``) the other
way. The detailed placer's mirroring step is not repeatable on the same input, as first seen
in r23, so a clean rebuild of the top can differ from r31 after the tree.

Sign-off and own checks
-----------------------

``make signoff`` ran the top's stages through global route; it was stopped as the
detailed route began, and ``make cts gds LEVEL=cr_top`` ran the rest. The sign-off steps of
``scripts/signoff.sh`` then ran in the same order, without the copy's sign-off run, whose
report (SIGNOFF PASS, 28 groups) is r30's on the same copy files and stood in the build
folder for the top's run to read. ``--release`` was not run. From 07:20 to 08:55 UTC:

* ``cr_top``: SIGNOFF PASS, 29 groups passed (3,596 s): setup +84.7 ps at SS (func; TT
  +208.0, FF +272.8 ps), hold +17.6 ps at FF (SS +46.2 ps), electrical
  with no slew miss, routing with no marker, DRC 0 judged on the sampled windows, IR drop
  1.88% (13.2 mV). Release 1.0 had +64.9 ps and +17.5 ps, r30 +52.6 ps and +20.1 ps.
* Own checks: 11 passed and 4 failed.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - result
     - figures
   * - scan shift, both levels
     - pass
     - every chain flushed
   * - four-state reset simulation
     - pass
     - 40 of 40 checks
   * - flat timing
     - pass
     - 6 of 6 runs; func SS setup +21.2 ps, hold +19.2 ps; TT +166.0 and +16.4 ps; FF
       +237.1 and +8.2 ps; copies' registers within 18.1 ps of the top's (FF)
   * - clock slew, ``cr_slice``
     - pass
     - 6 of 6 runs
   * - clock slew, ``cr_top``
     - fail
     - ``clkbuf_slew_28/A`` at 129.8 ps (SS), 128.0 ps (TT) and 128.9 ps (FF) against
       60 ps, the only pin over; the ``ring_clk`` pin's first buffer passes (D13). Other
       worst pins: clock gates 41.9 ps, registers 28.9 ps, copies' clock pins 19.0 ps
   * - SLVT share, utilization
     - pass
     -
   * - rule spacing and M6 track spacing, ``cr_top``
     - pass
     - no pair closer than the ``clock_wide`` rule (D14), every M6 wire on the wide pitch
   * - correlation, ``cr_slice``
     - fail (listed)
     - 56.7% of 587 nets within 10%, capacitance 0.994, as r15; measured this time, since
       the one-build test now reads the recorded contents (D15)
   * - correlation, ``cr_top``
     - fail (listed)
     - 43.3% of 1,618 kept nets within 10%, capacitance 1.076, and the ECO rule (92 of 1,710
       compared nets changed, over 5%); the global route's Elmore delay 56.0%, the placement
       estimate 16.2% with capacitance 1.111
   * - stage margins, ``cr_slice``
     - pass
     - worst -19.5 ps at global route, as r15
   * - stage margins, ``cr_top``
     - fail
     - on r28's margins, 79.8, 24.7 and -0.6 ps at placement, tree and global route
       predict 10.8, 44.7 and 36.4 ps against 44.3 ps routed: -33.5, +0.4 and -7.9 ps

The clock slew miss is on one hop of the tree's far chains in the south strip:
``clkbuf_slew_27`` drives only ``clkbuf_slew_28``, 108 um east of it, over a copy. The
ECO's first round read the hop's load at 87.0 ps on the detailed route and moved both
buffers from rows 59.3 and 68.4 um to the row of the route's crossing at 31.25 um. Routed
again, the hop read 144.1 ps, and the second round moved them to the crossing's new row at
5.65 um; the final extraction reads 129.8 ps, nearly the same at every corner, so the wire
and not the driver sets it. The move does not shorten the hop, and the router found no
straight crossing at either row. No round checks a moved hop again, so the miss reached the
final database. A hop this long needs a buffer between its ends instead.

The flat hold at FF fell from +14.3 ps (release 1.0) to +8.2 ps, on the link from
``u_slice4``'s ``est_phase[5]`` to ``u_unwrap``'s difference register, whose clock arrives
44 ps after the copy's register. The top's own timing of the same path in the copy's FF view
reads at least +17.6 ps; the view's clock-to-output comes from the nominal delays, without
the early derate (D10). The stage margins of r28 were measured without the guard, which
moves the placement stage's WNS (the tree and global route work to their repair targets);
the margins measured on r31 (commit eda727b) are 36, -20 and -45 ps, and the next rebuild is
their test.

Open after r31
--------------

* The top's clock slew at ``clkbuf_slew_28/A`` (above). After r31 the ECO puts a buffer
  halfway along such a hop where that point lies off the copies (review D18); a scratch third
  ECO round on r31's last checkpoint put one at (415.5, 5.5) um in the south strip and read
  33.0 ps at ``clkbuf_slew_28/A`` on its extraction.
* Correlation at both levels and the ECO rule at the top (listed in ``signoff/pending``).
* The top's stage margins on a rebuild that they were not measured on.
* The copy's sign-off report in r31 is r30's; a ``make signoff`` of one commit from an empty
  build folder has not been run since release 1.0.
