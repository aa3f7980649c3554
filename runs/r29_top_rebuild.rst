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

Detailed route and ECO
----------------------

The detailed route ended clean in 3,497 s on 10 threads (r28: 2,987 s), after 3,386, 273
and 57 violations in its first passes::

    drt: 0 violations, 0 antenna nets, 0 open nets, 3497 s on 10 threads

The flow's extraction of the routed top, ahead of the ECO:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - r28
     - r29
   * - setup at SS before the ECO
     - -77.1 ps
     - +30.1 ps
   * - hold at FF before the ECO
     - not recorded
     - +13.1 ps
   * - slew violations before the ECO
     - 142
     - 71
   * - ECO cells added
     - 116 slew buffers, 42 hold buffers, 9 resized
     - 175 added, none resized
   * - after the ECO's repair (estimate)
     - setup +52.4 ps, hold at FF +20.0 ps
     - setup +30.1 ps, hold at FF +20.0 ps
   * - nets to route in the ECO
     - 676
     - 437

The routed top now meets setup ahead of the ECO, where r28 missed it by 77 ps. Two changes
can account for that: the global route now repairs the long links on their own routes,
and M4's figure no longer estimates the strip hops light, so the repair saw them. How much
each gave was not measured.

Correlation before the ECO
--------------------------

The correlation script on the global-route checkpoint against the flow's extraction of the
routed top (``5_2_route.spef``), in a scratch folder as in r26 and r28::

    correlation: cr_top delay 39.6% of 1729 nets within 10%, capacitance ratio 1.017
    correlation: FAIL delay share 39.6% below 95%

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r28
     - r29
   * - compared nets
     - 1,753
     - 1,649
     - 1,729
   * - timer's wire delay within 10%
     - 17.9%
     - 23.3%
     - 39.6%
   * - capacitance ratio
     - 0.972
     - 0.961
     - 1.017
   * - middle half of the per-net capacitance ratio
     - 0.795 to 1.258
     - 0.854 to 1.172
     - 0.936 to 1.100
   * - M6 nets, extracted fF/um at 10, 50 and 90% (set-up)
     - 0.101, 0.110, 0.185 (0.131)
     - 0.101, 0.107, 0.120 (0.120)
     - 0.102, 0.107, 0.122 (0.107)
   * - M6 nets within 10%
     - 177 of 974
     - 123 of 514
     - 312 of 510
   * - M4 nets, extracted fF/um at 10, 50 and 90% (set-up)
     - 0.155, 0.185, 0.226 (0.155)
     - 0.128, 0.190, 0.226 (0.155)
     - 0.119, 0.181, 0.220 (0.189)
   * - M4 nets within 10%, and the middle half of their error
     - 3 of 72
     - 12 of 175
     - 26 of 176, -33.7% to -5.4%
   * - placement estimate, delay within 10% and median error
     - not recorded, +71.6%
     - not recorded, -31.7%
     - 6.4%, -14.5%

The M6 links, one group since r28, now carry the figure of their median, and 61% of them
fall within 10%. What is left is M4 and the spread within a group. The strip hops on M4 lie
side by side at the default pitch and spread from 0.119 to 0.220 fF/um around one figure,
so three quarters of them stay outside 10%, most of them slower than estimated. The
placement fit on this extraction is 21.8 ohm/um and 0.155 fF/um (set-up 20.6 and 0.140),
and the clock fit 31.0 ohm/um and 0.136 fF/um. ``scripts/track_spacing.py`` on the routed
top passes: no two M6 wires closer than 0.096 um.

The ECO's route met 29 markers at its first check, 16 of them in the south strip and 13 in
the central column, all corner spacing on M3 but one on M2, and then 14, 1 and none, so it
took four attempts (r28: seven, with the check that missed bus bits)::

    eco: check of 2 areas around 462 ECO nets, 0 markers
    eco: 0 check markers, 0 antenna nets, 0 open nets, 1623 s of routing on 10 threads
    eco: after, setup SS 30.3 ps, setup FF 248.9 ps, hold SS 46.4 ps, hold FF 19.7 ps, 4 slew and 0 capacitance violations

Nine of the 14 markers at the second check were pairs found at the first, where the retry
had routed only the ECO net, because its held neighbour was long or had a rule. The cause
is the one that the ECO's notes give: the router holds a new wire to the corner-spacing
rule only against the wires that it routes itself, not against the held wires, so an ECO
net rerouted alone beside the same held jog tends to land where it was. The check routes
both nets of a pair found twice, which cleared each of them in the next attempt. Routing
both nets from the first sighting would save one attempt; that was not tried in this run.

The final checkpoint, extracted by the flow at SS and FF::

    final: estimated, setup SS -1.1 ps, hold SS 45.2 ps, hold FF 9.9 ps
    final: extracted, setup SS 30.3 ps, hold SS 46.4 ps, hold FF 19.7 ps

Release 1.0's top (r25) ended at +64.9 ps of setup at sign-off and +64.4 ps by the flow's
extraction, so r29 keeps about 34 ps less. The repair targets are the same (62, 33 and
24 ps at placement, tree and global route), and what changed is how much the routed top
gains over its last estimate: r25's global route read +38.1 ps and its routing gained
26 ps, where r29's reads +2.8 ps and gains 27.5 ps to +30.3. r29 leaves its global-route
repair at +2.8 ps rather than at its 24 ps target because the legalization and the route of
the changed nets took 42 ps after the repair had met +44.6 ps (above). Hold at FF is +19.7
ps against r25's +17.5 ps.

Stage margins
-------------

The set-up's margins were measured on r28 (69, -20 and -37 ps). r29 differs from r28 in
its placement RC, its M4 and M6 figures and its global-route repair, so it is a later
rebuild whose inputs changed, and the margins predict its routed slack within 20 ps at all
three stages::

    stage  metrics       WNS  margin  WNS-margin   routed  difference
    place  3_place     112.4    69.0        43.4     30.3       +13.1
    cts    4_cts        20.9   -20.0        40.9     30.3       +10.6
    grt    5_1_grt       2.8   -37.0        39.8     30.3        +9.5
    stage_margins: cr_top worst difference +13.1 ps at place, 3 of 3 stages within 20 ps

Note that r28's global-route figure (+10.9 ps) was taken from its checkpoint routed again
in full in a scratch session, not from a stage that the flow ran, and that its routed
figure came after an ECO of seven attempts. The margins were measured once and checked once;
a further rebuild would show how much they move from run to run.

Correlation after the ECO
-------------------------

The correlation script on the final checkpoint, in a scratch folder while sign-off ran::

    Nets changed by the ECO (other pins at the final checkpoint than at global route), left out: 89 of 1675, at most 5% may be
    correlation: cr_top delay 43.5% of 1586 nets within 10%, capacitance ratio 1.071
    correlation: FAIL capacitance ratio 1.071 outside 1 +/- 0.05
    correlation: FAIL the ECO changed 89 of 1675 compared nets, over the 5% that may be left out

The ECO changed 5.3% of the compared nets (r28: 9.3%), just over the 5% that the script
leaves out. On the kept nets the delay share rises to 43.5%, and the capacitance ratio
moves to 1.071. The M4 nets are where it moved: 133 of the 176 are kept, and they read
0.108 to 0.190 fF/um (median 0.154) against M4's figure of 0.189, where all 176 had a
median of 0.181 before the ECO. The 43 that the ECO changed were not read one by one, so
that they were the heaviest is likely but not shown. The M6 links are unchanged (307 of 510 within
10%).

.. image:: cr_top_r29_route.png
   :alt: cr_top of r29 routed: eight copies in one row and the central column

The picture is r29's final checkpoint, drawn by ``flow/picture.tcl`` and reduced by
``flow/png_palette.py``.

Sign-off
--------

``make signoff`` went on to the sign-off command. The copy, unchanged, passed again::

    SIGNOFF PASS cr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``lock`` group was not applicable there because the clone's parent folder held no lock;
the top's run had one and passed it. The top's verdict::

    SIGNOFF FAIL cr_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed: setup +30.8 ps at SS and hold +19.7 ps at FF (sign-off's slack
group, 5% OCV), static drop 1.88%, no judged DRC marker (the deck ran on 320 of 1,600
windows), LVS clean in the kit's sense (metal and vias traced to the cells' pins)::

    FAIL  electrical   7 of 13 items passed, 550 s
            fail slew/func/SS: 2 pins over; worst wire6117/A 0.4379 ns (at most 0.32), place5006/A 0.3265 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 550 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  routing      6 of 6 items passed, 855 s

The routing group passes, so the ECO's fixed check left no marker behind it this time. The
two slew misses are ECO work left undone: the ECO's own extraction after its route counted
four slew violations (``wire6117/A`` at 438 ps, ``place5006/A`` at 327 ps, and two copy
inputs, on which the copy's Liberty sets no limit) and the stage went on. Its repair had
buffered every load within 40 ps of the limit on the extraction before the route, and these
two nets were among those that its route changed. The ECO stage needs a second repair
round, or a stop, when its extraction after the route still shows a slew violation; that
was not done in this session, so r29 is not signed off.

The project's own checks then ran in ``make signoff`` up to the top's clock-tree slew, where
the run was stopped to end the session: scan shift passed on both levels, the four-state
reset simulation passed, the copy's clock-tree slew passed, and flat timing failed::

    flat_timing: FAIL, 1 of 6 runs failed; worst setup -8.7 ps (func SS), worst hold +10.2 ps (func FF)

The failing path is ``eq_valid`` into the clock-gate enable register of lane 0 in
``u_slice0``, the link that flat timing has always read slower than the top's own view with
the copy's abstract (48 ps in r20). Release 1.0 kept 64.9 ps in the top's view and so
covered it; r29 keeps 30.8 ps, which does not. The top's clock-tree slew, SLVT share,
utilization, correlation, spacing and stage-margin steps of ``make signoff`` were not
reached (the stage-margin and correlation scripts were run by hand above).

Open after r29
--------------

* The ECO must repair again, or stop, when its extraction after the route shows a slew
  violation (``wire6117/A``, ``place5006/A``).
* The ``eq_valid`` link into ``u_slice0`` needs its guard back in the top's own view, or a
  repair on the flat view, so that flat timing meets it.
* The ECO routes only the ECO net of a marker pair at its first sighting; routing both
  would save an attempt.
* The top's global-route slew repair runs about 45 minutes on one thread.
