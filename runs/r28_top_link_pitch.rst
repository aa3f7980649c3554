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

.. image:: cr_top_r28_route.png
   :alt: cr_top of r28 routed: the M6 links over the copies at twice the pitch

The picture is the final checkpoint of r28, drawn by ``flow/picture.tcl`` and reduced by
``flow/png_palette.py``, as ``make picture`` does for the README's.

The detailed route ended with no violation, no antenna net and no open net in 2,987 s on 10
threads (r26: 40 minutes), after 3,993, 354 and 112 violations in its first passes
(r26: 2,465 and 158).

Correlation before the ECO
--------------------------

The correlation script on the global-route checkpoint against the flow's extraction of the
routed top (``5_2_route.spef``), as in r26:

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r28
   * - compared nets
     - 1,753
     - 1,649
   * - timer's wire delay within 10%
     - 17.9%
     - 23.3%
   * - capacitance ratio
     - 0.972
     - 0.961
   * - middle half of the per-net capacitance ratio
     - 0.795 to 1.258
     - 0.854 to 1.172
   * - M6 nets (over 80% on M6), extracted fF/um at 10, 25, 50, 75 and 90%
     - 974: 0.101, 0.103, 0.110, 0.175, 0.185
     - 514: 0.101, 0.103, 0.107, 0.117, 0.120
   * - M6 nets, middle half of the timer's error, and nets within 10%
     - -39.6% to +23.5%, 177
     - -9.0% to +17.3%, 123
   * - M4 nets, extracted fF/um at 10, 50 and 90%
     - 72: 0.155, 0.185, 0.226
     - 175: 0.128, 0.190, 0.226
   * - M4 nets, middle half of the timer's error, and nets within 10%
     - -46.5% to -27.0%, 3
     - -46.3% to -21.9%, 12
   * - M2 nets
     - 87
     - 13
   * - placement estimate, median delay error
     - +71.6%
     - -31.7%

M6 now holds one group of links, from 0.101 to 0.120 fF/um, as the wider pitch was meant
to give. Its set-up figure of 0.120 sits at the top of that group, 12% above its median of
0.107, and its least-squares fit is 0.110. The strip hops that left M2 now run on M4 at
the default pitch, where they lie side by side and fall into two groups again (0.128 to
0.226 fF/um) against 0.155 in the set-up, so M4 now holds the largest share of misses.
Even within the one M6 group, the timer's error spreads over 26 points in its middle half,
wider than the spread of capacitance, because resistance, the cuts and the pin-access
wiring at each end vary from net to net as well. The placement fit on r28 is 23.2 ohm/um
and 0.164 fF/um for signals and 33.0 ohm/um and 0.140 fF/um for the clock wires.

The wider pitch was kept: ``scripts/track_spacing.py`` on the routed top finds no two M6
wires side by side closer than 0.096 um, the smallest gap being exactly one free track,
and fails r26's routed top with 2,014 pairs at 0.032 um. The trunk's ``clock_wide`` nets
kept their rule on M4 to M7 (``scripts/ndr_spacing.py``, 87 nets, no violating pair).

The ECO
-------

The ECO's repair step ran on the routed top. Before it the flow's extraction gave setup at
SS of -77.1 ps with 142 slew violations (r26: +92.7 ps and 27), because the strip hops and
links that moved to M4 and to detours carry more capacitance than their estimate. The
repair inserted 116 slew buffers and the ECO's own buffers on long nets, resized 9 cells
for setup and added 42 hold buffers, after which it read setup +52.4 ps and hold at FF
+20.0 ps with no slew violation, with 676 nets to route (r26: 322).

Its route met 34 corner-spacing markers on M3 against held nets at the first check, most of
them in the south strip, then 22, 6, 3, 3 and 3 in the next checks, and none at the seventh,
so the route took seven attempts. Unlike r26, no pair came back after both its nets were
routed again; each check found new pairs next to the nets routed in the attempt before. The
final checkpoint was extracted with setup at SS of +48.1 ps and hold at FF of +19.7 ps
(flow's figures; the estimate read +13.7 ps).

The correlation script on the final checkpoint:

.. code-block:: text

    Nets changed by the ECO (other pins at the final checkpoint than at global route), left out: 147 of 1572, at most 5% may be
    correlation: cr_top delay 29.9% of 1425 nets within 10%, capacitance ratio 1.053
    correlation: FAIL the ECO changed 147 of 1572 compared nets, over the 5% that may be left out

The ECO changed 9.3% of the compared nets, so the script fails on the rule that a large ECO
may not hide the estimate's misses, as it should. On the nets it kept, 29.9% are within 10%
and the capacitance ratio is 1.053. The M6 links keep their one group (513 nets, 0.101 to
0.121 fF/um), and M4's 136 nets read 0.118 to 0.201 fF/um.

The stage margins of the set-up, which were measured on r19, against this run::

    place  3_place     117.5    22.0        95.5     48.1       +47.4
    cts    4_cts        28.3    -7.0        35.3     48.1       -12.8
    grt    5_1_grt      -9.6   -16.0         6.4     48.1       -41.7

New margins were not taken from this run: its global-route figure comes from the checkpoint
that the flow now routes again in full, and the next rebuild takes the placement fit of
this run (20.6 ohm/um and 0.140 fF/um on the final checkpoint), which moves the placement
and tree figures. The margins have to be measured on a rebuild whose placement RC then
stays fixed, and checked on the one after it.

Sign-off, in part
-----------------

``signoff run signoff/cr_top.toml --only slack,clocks,routing`` on the final checkpoint, with
its own ``--out``::

    PASS  slack        30 of 30 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 260 s
    FAIL  routing      5 of 6 items passed, 729 s
            fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: cor_block_phase[15] and cor_block_phase[25] at 444.807 5.227 um, cor_block_phase[23] and net9839 at 453.771 5.515 um, cor_block_phase[63] and net5965 at 572.319 5.659 um and 2 more

Setup at SS is +49.4 ps (``eq_valid`` to ``u_slice7/in_valid``), hold +46.7 ps at SS and
+19.8 ps at FF, and the port registers of ``clk`` lie within 24.6 ps of the mean at SS and
35.0 ps at FF (at most 50). The five corner-spacing markers on M3 (the other two are
``cor_nco_freq[0]`` and ``net6790`` at (449.775, 1.709) and ``est_phase[11]`` and
``net9861`` at (178.623, 3.115)) all lie in the south strip, and each is between a net that
the ECO routed and a held one, the kind that the ECO's own check is there to find. That
check, with the router's rule engine in four areas around the ECO's nets, found none at its
seventh attempt; whether its areas missed these places or the two engines read M3's corner
spacing differently there was not found out in this session.
The strip hops that r28 moves from M2 to M4 climb through M3 beside the strip's cells, which
makes such corners more frequent there. This is open for the next run.

What was not done
-----------------

This run is a measurement, not a release candidate: its global-route checkpoint is the one
with three overflowing edges, which the flow now routes again in full. No GDS was written,
and of sign-off only the slack, clocks and routing groups ran (above). The next run takes M6
to its routed median and M4 to its fit, and must treat M4 in the strips as M6 was treated.
