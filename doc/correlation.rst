Pre-route correlation
=====================

The flow repairs the carrier-recovery block on estimated parasitics at placement, after the
clock tree and after global routing, and signs it off on OpenRCX extraction of the routed
wires. The repair is only as good as the estimate, so the specification sets two targets on
both routed levels (``cr_slice`` on M1 to M5 and ``cr_top`` on M1 to M7):

* Correlation. For 95% of the nets over 40 um, the estimated wire delay is within 10% of the
  extracted one, and the total net capacitance is within 5%.
* Stage margins. The WNS at placement, clock tree and global route, less that stage's setup
  margin, predicts the routed WNS within 20 ps.

This page describes how you measure both, how the per-layer RC factors and the margins of
the technology set-up are derived from the measurement, and what is left open.

Running the checks
------------------

Run both from the repository root on a routed level:

.. code-block:: sh

   LEVEL=cr_slice openroad -no_init -no_splash -exit scripts/correlation.tcl
   python3 scripts/stage_margins.py cr_slice

The correlation takes about a minute on ``cr_slice`` with two threads. Both exit non-zero
when a target is missed, when an input is missing or cannot be read, and when the inputs
come from different runs (a checkpoint or metrics file older than the stage before it).
The correlation's summary line reads
``correlation: LEVEL delay X% of N nets within 10%, capacitance ratio Y``, and its full
report is written to ``correlation.rpt``.

.. list-table:: Environment of the checks
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``LEVEL``
     - none
     - level to measure (``stage_margins.py`` also takes it as its argument)
   * - ``LEVEL_DIR``
     - ``build/LEVEL``
     - checkpoints, ``6_final.spef`` and ``reports/*.metrics``
   * - ``TECH_DIR``
     - ``build/tech``
     - ``stage_margins_LEVEL.tcl`` (setup margins) and ``rc_LEVEL.tcl`` (pre-route RC)
   * - ``RC_FILE``
     - ``TECH_DIR/rc_LEVEL.tcl``
     - pre-route RC to try, for example a proposed set of factors
   * - ``EXTRACTED_SPEF``
     - ``LEVEL_DIR/6_final.spef``
     - extraction to compare against
   * - ``CORRELATION_DIR``
     - ``build/correlation/LEVEL``
     - estimates, net tables and ``correlation.rpt``
   * - ``CORRELATION_PROBES``
     - 1
     - 0 skips the per-layer length estimates and the fit columns of the report

What is compared
----------------

The estimate is the one the flow repairs on after global routing. The script opens
``5_1_grt.odb`` with the slow-corner Liberty, sources the level's ``rc_LEVEL.tcl`` and writes
``estimate_parasitics -global_routing`` to a SPEF. The nets of that checkpoint are the final
ones except where the ECO changed them, because only fill is added after it. The extraction
is ``6_final.spef``, which ``flow/route_final.tcl`` writes with the kit's OpenRCX rules.

Every signal net whose routed length is over 40 um is compared, with the length summed from
the detailed-route segments of ``6_final.odb``. Clock nets and nets without exactly one
driver are left out. A net that the ECO changed is left out as well, and counted: the script
lists the pins of every net at ``5_1_grt.odb`` and at ``6_final.odb``, and a net whose pins
differ (a load replaced by a repair buffer, say) is not compared. At most 5% of the compared
nets may be left out so, and the check fails above that, so that a large ECO cannot hide the
estimate's misses. A net with the same pins that the timer cannot time stays a miss. For each
net the script compares:

* Wire delay, as the timer computes it. Each parasitic set is loaded in turn into the same
  session, and the net's wire delay is the latest rising arrival at a load less the arrival
  at the driver pin. This is the decisive figure.
* The Elmore delay from the driver to the slowest load of each SPEF network, for
  information. The first two attempts at the delay target used it.
* Total capacitance, coupling included, from the net's SPEF header, summed over the nets.
* Total resistance and the length on each layer, for the fit only.

The timer's wire delay replaced the Elmore delay as the third attempt at the delay target.
A first moment weighs every capacitance by the whole resistance up to it, while the timer
reduces each network to the driver's load and delays each load through its own branch, so
the Elmore figure penalizes the estimate for differences in topology that the repair never
sees. The third attempt did not reach the target either (below).

Technology set-up
-----------------

``flow/tech/build_tech.py`` writes the set-up from the installed platform, read in place. It
stops when a setting would add a cell or a layer to the platform's choice.

.. list-table::
   :header-rows: 1

   * - item
     - setting
     - reason
   * - Vt flavours
     - LVT for synthesis, flip-flops and clock buffers; LVT, RVT and SLVT for repair
     - repair alone reaches SLVT, which keeps its share far below the specification's 32%
   * - don't-use list
     - the platform's list and ``DFFHQx4``
     - ``DFFHQx4`` has no scan twin
   * - layers, ``cr_slice``
     - signals M2 to M5, clocks M4 and M5, supply to M5
     - the specification's M1 to M5 for a partition
   * - layers, ``cr_top``
     - signals M2 to M7, clocks M4 to M7, supply mesh on M8 and M9
     - the specification's M7 for routing, M8 and M9 for power
   * - wire RC
     - the platform's ``set_layer_rc`` figures times the factors fitted on the level's own
       routed extraction
     - below
   * - placement RC of signal wires (``set_wire_rc -signal``)
     - the copy: the platform's average, 32.3 ohm/um and 0.173 fF/um; the top: 20.6 ohm/um
       and 0.140 fF/um
     - the top's is fitted on its own routed extraction (below); the copy's fit is measured
       but not applied
   * - clock wire RC
     - the M5 figures of the level's set; at the top, the trunk's balance times the spaced
       clock nets with 0.832 and 0.689 times the platform's M5 (16.1 ohm/um, 0.118 fF/um)
     - the spaced factors are fitted on r19's extraction of its 181 clock nets at double
       spacing over their routed length; the copy pins then read 254.6 to 257.2 ps estimated
       against 251.4 to 260.8 ps extracted, where the M5 figures read 286.1 to 289.6 ps
   * - cut resistance
     - the platform's figure for each cut times the fitted factor
     - below
   * - M8 and M9
     - the resistance of the OpenRCX rules (8.4 and 8.9 mohm per square)
     - the platform gives them none, which stops the drop analysis
   * - setup margins and repair targets
     - per level and stage
     - below

The cut resistances are 17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and
6.3 for V8 in the platform's figures. A cut is a short vertical conductor whose resistance
is set by its barrier and its small cross-section, and at small sizes the barrier at the
via bottom can dominate it (Contact and via resistance, section 1, Via barriers). Redundant
cuts lower it in parallel (section 3, Via and barrier optimization), which is why the
supply grid's via arrays carry many cuts, and the same cut resistances enter the drop
through the power stack (section 3, Timing and IR-drop models). The factors on the cuts
come from the fit below, on the kit's own extraction rules, so no figure is taken from
outside the kit.

Fitted factors
--------------

The factors scale the platform's figures. They were fitted by least squares on each level's
own routed extraction: capacitance on each net's extracted total, and resistance on each
net's total resistance with one factor for each cut layer. For the copy, whose fit was made
on an earlier run, the resistance factors were then raised by a common scale of 1.155,
which gave the largest share of nets within 10% of the Elmore delay. The top's factors
were first fitted on the routed top of r09, including M6, M7 and the cuts V5 and V6. Since
r17 was routed and estimated on that set, the fit on r17 scales it again, and the table
gives the products (from r18 on). The cuts take the ratio of r17's fitted resistance per
cut to the set-up's.

.. list-table:: Factors on the platform's figures (resistance, capacitance)
   :header-rows: 1

   * - layer or cut
     - ``cr_slice``
     - ``cr_top``
   * - M2
     - 1.04, 0.84
     - 0.65, 0.89
   * - M3
     - 1.03, 0.85
     - 0.90, 0.85
   * - M4
     - 1.15, 0.77
     - 0.99, 1.00
   * - M5
     - 1.14, 0.76
     - 1.01, 0.89
   * - M6
     - not used
     - 1.01, 0.61
   * - M7
     - not used
     - 1.17, 0.88
   * - V1 to V4
     - 1.08
     - 1.05, 1.06, 1.06, 1.08
   * - V5, V6
     - not used
     - 1.05, 1.10
   * - M1, V7, V8
     - 1.00
     - 1.00

The capacitance of the top's M4, M6 and M7 is not a least-squares fit. The top lays M6 at
twice its pitch (``doc/floorplan.rst``), between the kit's extraction rules for an M6 wire
at that pitch alone (0.095 fF/um) and between two neighbours (0.127 fF/um). Its factor gave
0.12 fF/um in r28, a lone link of r26 with the crossings above and below it, and gives
0.107 fF/um from r29 on, the median of r28's 514 M6 links (0.101 to 0.120 fF/um from the 10%
to the 90% point), to which the least-squares fit (0.110) is pulled by a few long nets. M4
takes the platform's own figure, 0.189 fF/um, the median of r28's 175 strip hops on M4
(0.190), which moved there from M2. M7 carries few signals, and its factor gives 0.13 fF/um,
the figure of r26's M7 nets, where the fit of r17 had given 0.26. OpenROAD's
``estimate_parasitics`` takes each layer's capacitance per um whatever the spacing, and it
reads a non-default rule's width but not its spacing (tried on ``cr_slice``: a rule of five
times the spacing left the estimate unchanged, a rule of twice the width halved the
resistance), so the layer's figure must be that of the spacing that the layer is routed at.

Placement estimate
------------------

Before global routing the flow estimates every signal wire with one resistance and one
capacitance per um of its Steiner length (``set_wire_rc``). The script fits both on the
extraction, by least squares of each compared net's extracted total resistance and
capacitance on its estimated length, and the clock figures on every routed clock net
without a rule. On r26 the top's platform average read its compared nets 71.6% slow in
median, with 1.73 times their resistance, because the top's links run on M6 at 12 ohm/um.

.. list-table:: Placement RC fitted on the routed level, r in ohm/um and c in fF/um
   :header-rows: 1

   * - level, run
     - wires
     - nets
     - set-up r, c
     - fit r, c
   * - ``cr_slice``, r15 rebuilt
     - signal
     - 587
     - 32.32, 0.1733
     - 46.26, 0.1560
   * - 
     - clock
     - 404
     - 22.00, 0.1304
     - 38.05, 0.1176
   * - ``cr_top``, r26 before its ECO
     - signal
     - 1,753
     - 32.32, 0.1733
     - 18.41, 0.1549
   * - 
     - clock
     - 165
     - 19.49, 0.1527
     - 28.56, 0.1423
   * - ``cr_top``, r28 before its ECO
     - signal
     - 1,649
     - 18.40, 0.1430
     - 23.23, 0.1644
   * - 
     - clock
     - 173
     - 19.49, 0.1527
     - 32.98, 0.1401
   * - ``cr_top``, r28 final
     - signal
     - 1,425
     - 18.40, 0.1430
     - 20.60, 0.1400
   * - ``cr_top``, r29 before its ECO
     - signal
     - 1,729
     - 20.60, 0.1400
     - 21.82, 0.1546
   * - 
     - clock
     - 157
     - 19.49, 0.1527
     - 30.97, 0.1358

Up to r28 the top took r26's fitted signal resistance, 18.4 ohm/um, and 0.143 fF/um, that
fit scaled by 0.92 for M6's fall from 0.131 fF/um in r26 to 0.12 at twice the pitch. From
r29 on it takes the fit on r28's final extraction, 20.6 ohm/um and 0.140 fF/um, which is
the wiring that sign-off reads; before r28's ECO, with the nets that the ECO then changed
still among the compared ones, the fit was 23.2 ohm/um and 0.164 fF/um. This fit stays fixed while
the stage margins are measured and checked. Its clock wires keep
the M5 figures, because the register tree is balanced on them and their estimate matched
the extracted arrivals within a few ps (``doc/floorplan.rst``), while the fit is dominated by
short leaf nets with their via stacks. The tree builder also spaces its buffers by that
figure, so a change moves the port registers' skew and needs a rebuild of its own. The copy keeps the platform's average. Its fit would
raise the estimated resistance by 43%, which moves its placement, repair and stage figures,
and the copy's margins were measured with the average, so the change waits for a rebuild of
the copy of its own.

The specification lets the set-up only remove or tighten. The resistance factors make the
estimate more pessimistic, and most capacitance factors make it less so. This is a
correlation fit to the kit's own OpenRCX rules, not a loosening: the reference is the
installed kit, sign-off timing is computed on that extraction, which the factors do not
touch, and no limit of the kit changes.

Figures
-------

.. list-table:: Estimate after global route against extraction, release runs
   :header-rows: 1

   * - level, run
     - nets over 40 um
     - wire delay within 10% (timer)
     - Elmore delay within 10%
     - capacitance ratio
   * - ``cr_slice``, r15 and r25
     - 587
     - 56.7%
     - 56.0%
     - 0.994
   * - ``cr_top``, r24 and r25
     - 1,736
     - 17.4%
     - 17.1%
     - 1.006
   * - ``cr_top``, r26 (r25 rebuilt, before its ECO)
     - 1,753
     - 17.9%
     - 17.2%
     - 0.972
   * - ``cr_top``, r28 (M6 at twice its pitch, before its ECO)
     - 1,649
     - 23.3%
     - 22.1%
     - 0.961
   * - ``cr_top``, r29 (M6 and M4 at their medians, before its ECO)
     - 1,729
     - 39.6%
     - 38.1%
     - 1.017

r26, r28 and r29 are read against the flow's extraction of the routed top before the ECO
(``5_2_route.spef``), with the routed checkpoint in place of the final one, because r26 and
r29 had not reached their final checkpoint when they were read, and so that the ECO's
changes are left out of the comparison. r29 (``runs/r29_top_rebuild.rst``) puts 312 of its
510 M6 links within 10%, and its misses are now mostly the strip hops on M4, which spread
from 0.119 to 0.220 fF/um around one figure. On r28 the top's M6 links form one group of extracted
capacitance, 0.101 to 0.120 fF/um from the 10% to the 90% point, where r26's ran from 0.101
to 0.185 in two groups (``runs/r28_top_link_pitch.rst``). What limited r28, and what the
set-up of r29 does about it:

* M6's figure (0.120 fF/um) lay 12% above the group's median of 0.107. From r29 on, M6
  takes the median.
* The strip hops run on M4 at the default pitch, side by side, and M4's 175 nets fall into
  two groups again (0.128 to 0.226 fF/um against 0.155), with 12 of them within 10%. From
  r29 on, M4 takes the platform's figure, 0.189 fF/um, which is their median. The spread
  stays, because M4 is not laid at a wider pitch: it also carries the central column's
  own wiring, where global route had the least room to spare (r28's three overflowing
  edges), and halving its tracks there was not tried.
* Within one capacitance group the timer's error still spreads over 26 points in its middle
  half, from resistance, cuts and pin-access wiring that vary from net to net. No setting
  of one figure per layer narrows that.

.. list-table:: Delay within 10% on ``cr_slice``, by attempt
   :header-rows: 1

   * - attempt
     - run
     - delay within 10%
     - capacitance ratio
   * - platform RC, Elmore delay
     - r07
     - 50.7%
     - 1.235
   * - fitted RC, Elmore delay
     - r07
     - 56.1%
     - 1.006
   * - fitted RC, the timer's wire delay
     - r13
     - 58.9%
     - 1.002
   * - the same, release run
     - r15
     - 56.7%
     - 0.994

The capacitance target is met on the copy with the fitted factors. The delay target is
missed by every attempt, with 58.9% the best. After the fit the ratio of estimated to
extracted delay still spreads widely from net to net, and the spread comes from the nets,
not the layers. On an earlier copy the per-net capacitance ratio alone spread from 0.85 to
1.53, because the local wiring density that sets the coupling is unknown before detailed
routing, and 445 of its 613 compared nets had seven pins or more, whose slowest load
depends on the tree that each router builds. A layer factor moves every net of a layer together, so it cannot narrow
that spread. The target stays open in the pending list with the best figure.

Stage margins
-------------

``stage_margins.py`` reads ``wns_ps`` of ``3_place.metrics`` and ``setup_ss_ps`` of
``4_cts.metrics``, ``5_1_grt.metrics`` and ``6_final.metrics``, and the margins
``tech_setup_margin`` of ``stage_margins_LEVEL.tcl``, which no stage of the flow reads, so a new margin rebuilds nothing. For each stage it prints the WNS, the margin,
their difference and how far that lies from the routed WNS.

A stage's margin is the setup slack that its estimate loses by the routed and extracted
level, measured on a rebuild of the level. It is the specification's stage margin, and it
is below zero where the estimate is pessimistic:

.. math::

   \mathrm{WNS}_\mathrm{routed} \approx \mathrm{WNS}_\mathrm{stage} - \mathrm{margin}

The repair at each stage works to a target of its own (``SETUP_TARGET`` in
``flow/tech/build_tech.py``), not to the margin. Up to release 1.0 the target was the margin
plus a guard, so a new margin moved the stage's WNS, which sits near its target, and the
prediction moved with it while the routed slack did not. The targets keep the values that
the old rule gave, so no stage changed: -10, 0 and 10 ps on the copy and 62, 33 and 24 ps on
the top, whose guard of 40 ps also covers flat timing, which reads the ``eq_valid`` link
into ``u_slice0`` about 48 ps slower than the top's own view with the copy's abstract (r20).

On the copy the estimate was pessimistic at every stage in r13 (-10.8, 1.5 and 7.8 ps at
placement, tree and global route against 14.3 ps routed), so its margins are -25, -15 and
-5 ps.

.. list-table:: Stage margins of the release runs
   :header-rows: 1

   * - level, run
     - stage
     - WNS (ps)
     - margin (ps)
     - WNS less margin (ps)
     - routed WNS (ps)
     - difference (ps)
   * - ``cr_slice``, r15 and r25
     - placement
     - -10.8
     - -25
     - +14.2
     - +21.2
     - -7.0
   * - 
     - clock tree
     - +0.6
     - -15
     - +15.6
     - +21.2
     - -5.6
   * - 
     - global route
     - -3.3
     - -5
     - +1.7
     - +21.2
     - -19.5
   * - ``cr_top``, r24 and r25
     - placement
     - +63.5
     - 22
     - +41.5
     - +64.4
     - -22.9
   * - 
     - clock tree
     - +40.2
     - -7
     - +47.2
     - +64.4
     - -17.2
   * - 
     - global route
     - +38.1
     - -16
     - +54.1
     - +64.4
     - -10.3
   * - ``cr_top``, r29 on r28's margins
     - placement
     - +112.4
     - 69
     - +43.4
     - +30.3
     - +13.1
   * - 
     - clock tree
     - +20.9
     - -20
     - +40.9
     - +30.3
     - +10.6
   * - 
     - global route
     - +2.8
     - -37
     - +39.8
     - +30.3
     - +9.5
   * - ``cr_top``, r30 (r29's stages, two-round ECO) on r28's margins
     - placement
     - +112.4
     - 69
     - +43.4
     - +51.2
     - -7.8
   * - 
     - clock tree
     - +20.9
     - -20
     - +40.9
     - +51.2
     - -10.3
   * - 
     - global route
     - +2.8
     - -37
     - +39.8
     - +51.2
     - -11.4
   * - ``cr_top``, r31 (guard at every stage) on r28's margins
     - placement
     - +79.8
     - 69
     - +10.8
     - +44.3
     - -33.5
   * - 
     - clock tree
     - +24.7
     - -20
     - +44.7
     - +44.3
     - +0.4
   * - 
     - global route
     - -0.6
     - -37
     - +36.4
     - +44.3
     - -7.9
   * - ``cr_slice``, r33 (the copy's netlist and global route changed) on r15's margins
     - placement
     - -1.7
     - -25
     - +23.3
     - +13.2
     - +10.1
   * - 
     - clock tree
     - +0.7
     - -15
     - +15.7
     - +13.2
     - +2.5
   * - 
     - global route
     - +10.2
     - -5
     - +15.2
     - +13.2
     - +2.0
   * - ``cr_top``, r33 on r31's margins
     - placement
     - +62.3
     - 36
     - +26.3
     - +10.0
     - +16.3
   * - 
     - clock tree
     - +3.4
     - -20
     - +23.4
     - +10.0
     - +13.4
   * - 
     - global route
     - +25.0
     - -45
     - +70.0
     - +10.0
     - +60.0

The copy meets the target at every stage, with 0.5 ps to spare after global route. The top
meets it on r29 and on r30, which kept r29's stages up to the ECO and routed +51.2 ps after
its two ECO rounds (``runs/r30_top_eco_rounds.rst``). r31 (``runs/r31_top_rebuild.rst``)
misses at placement: from r31 on, every stage of the top times the links into the copies
with the 40 ps guard, which lowers the placement stage's WNS, while the tree and global
route still work to their repair targets and the ECO to its own, so r28's margins, measured
without the guard, no longer hold at placement. The margins measured on r31 (36, -20 and
-45 ps) are the flow's. r33, a rebuild with new RTL, holds them at placement and the tree
(+16.3 and +13.4 ps) and misses at global route (+60.0 ps): its global route's second repair
round reached +25.0 ps, and its ECO stopped at its own setup target of 10 ps, so the routed
slack follows the ECO's target and not the global route. The copy holds r15's margins on
r33 within 10.1 ps. r29's margins were measured on r28 (117.5, 28.3 and 10.9 ps at placement,
tree and global route against 48.1 ps routed after the ECO) and whose placement RC, M4 and
M6 figures and global-route repair differ from r28's (``runs/r29_top_rebuild.rst``). r28's
global-route figure comes from its checkpoint routed again in full in a scratch session,
which is what the stage now does where the incremental route leaves overflow. The rest of
this section is the history of the misses before it. The top
of r24, which the release run r25 rebuilt unchanged, whose placement is that of r22 and whose tree has the shared chain of the far clock
groups, meets it at the tree and global route and misses it at placement by 2.9 ps. r22,
whose stages up to routing are those of r21 and whose ECO gives the same routed slack, gave
+63.5, +37.5 and +46.3 ps at the three stages against +74.3 ps routed (-32.8, -29.8 and
-12.0 ps), meeting the target only at global route. Each stage's WNS
sits near its repair target (62, 33 and 24 ps), so a prediction moves with the target, while
the routed slack of r22 came out at 106.7 ps before the ECO and 74.3 ps after it. With a guard of
15 ps (r20) the differences were +25.8, +12.2 and +38.9 ps against 5.0 ps routed, after a
hold buffer of the ECO on the ``eq_valid`` link.

The top's second routed run, r17, missed the target at every stage (-82.2, -81.6 and
-94.1 ps). One path limited it at every stage, ``eq_valid`` across the row to ``u_slice7/in_valid``, and its estimate after global route
read 1,261.7 ps against 1,188.0 ps extracted. The top's factors were fitted on r09, where
few nets used M7 and its capacitance factor came out at 1.61; on r17 the fit gives 1.09.

The top's rebuild r18 took its factors from r17 (above) and kept the margins of 45, 15 and
0 ps. Read from its stage metrics (the script was not run on r18), placement gave +63.5 ps,
the tree +34.6 ps and global route +25.4 ps against +41.9 ps routed by the flow's own
extraction, so the differences are -23.4, -22.3 and -16.5 ps. Global route now meets the
target, and placement and the tree miss it by about 3 ps. Much of r17's gap came from the
clock: the trunk to the copies was estimated 20 to 48 ps early against its extraction, and
its spaced rule in r18 removed most of that. The margins measured on r18 and r19 (22, -7 and
-16 ps) are the ones that r20 and r21 applied.

Checks of the checks
--------------------

Each script has a case that must fail, run from the repository root on a routed level:

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - expected failure
   * - ``bash tests/cases/correlation_bad_net.sh``
     - the net of largest capacitance removed from a copy of ``6_final.spef``
     - ``routed nets missing from the extraction``
   * - ``bash tests/cases/stage_margins_bad_key.sh``
     - ``setup_ss_ps`` removed from a copy of ``5_1_grt.metrics``
     - ``5_1_grt.metrics: no setup_ss_ps``
   * - ``bash tests/cases/correlation_eco_share.sh``
     - an extra pin at the final checkpoint on every tenth net over 40 um
     - ``the ECO changed N of M compared nets, over the 5%``
   * - ``make test-track-spacing``
     - the copy's M4, routed at its own pitch, held to three times its spacing
     - ``pairs of nets on M4 closer than 0.072 um``
   * - ``make test-ndr-spacing LEVEL=cr_slice``
     - a wide rule given to ten routed nets of the copy after routing
     - ``violating pairs`` of that rule

Both take ``LEVEL``, ``LEVEL_DIR`` and ``TECH_DIR`` like the checks, and print ``PASS`` when
the check failed for the expected reason.

What was not measured
---------------------

* Clock nets, nets up to 40 um and the nets that the ECO changed are not compared.
* The copy's placement estimate keeps the platform's average, and the top's clock wires
  the M5 figures, although both were fitted (above).
* The flow extracts one set of parasitics for both corners, so the fit holds at one
  extraction corner, and the timer's wire delay is compared at SS only.
* The hold margins are set from the loss of one run (2 to 4 ps at FF from global route to
  extraction on the copy in r13), not fitted.
