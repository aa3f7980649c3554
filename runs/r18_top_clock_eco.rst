r18: the top with spaced clock nets, refitted RC and an ECO that keeps the router's patches
==========================================================================================

Three causes found in r17 were fixed in the flow of commit 2a883d4, and the top was built
again from its floorplan on the copy of r15.

The ECO's repair session extracted the routed wires itself. OpenRCX rewrites every wire in
path order, and the rewritten wires carry none of the router's minimum-area patches. The
repair checkpoint of r17 held 0 of the 28,648 patches of its routed top, which gave all of
r17's Min_Area and V1.M2.EN.2 markers. Extraction now has a session of its own that saves
nothing, and the wires that the route step holds carry their patches, read from the wire's
own codes. A test on r17's routed top kept 29,333 patches, and the route of the changed
nets took 1.8 ps from the repaired hold at FF where r17 lost 10.5 ps. The same test left
one short between a held input of an XOR2 and the new hold net on its other input. A
second ``detailed_route`` in the same session stops with DRT-0053, so the nets that a route's
violations name are routed again in a new session.

The copies' clock was 20 to 48 ps later extracted than estimated in r17. A trunk segment of
57 um to two loads (``clkbuf_trunk_ww_net``) read 29.9 fF extracted, 23.8 fF of it coupling,
against 6.8 fF estimated. The trunk, the balance chain and the slew repeaters now have a
non-default rule of double spacing on M4 to M7. A first build also doubled their width. Its
detailed route stood at 1,203 Rect Only markers on M4 and M5 in the fifth pass, since a wide
wire breaks those layers' rectangle-only rule at every via, and it was stopped. The balance
chain uses BUFx12f, and the top's RC factors are those of r09 times the fit on r17
(doc/correlation.rst).

Build
-----

``make gds LEVEL=cr_top STAGE_CPUS=0-13 STAGE_THREADS=14`` from the tree on (the stages up to
global route on 10 threads)::

    cts: 145 clock nets at double spacing
    cts: block balance pass 20, registers' mean 540 ps, blocks' registers 539 ps (pins 289 + latency 250)
    grt: repaired, setup SS 25.4 ps, hold SS 39.5 ps, hold FF 13.3 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 2787 s on 14 threads
    eco: before, setup SS 74.4 ps, setup FF 244.0 ps, hold SS 42.9 ps, hold FF 13.1 ps, 27 slew and 0 capacitance violations
    eco: repaired, setup SS 43.8 ps, setup FF 230.1 ps, hold SS 45.9 ps, hold FF 20.0 ps, 1 slew and 0 capacitance violations
    eco: 87 added, 0 resized, 0 removed and 0 moved cells
    eco: 7 violations, 2 nets to route again
    eco: 0 router violations, 0 antenna nets, 0 open nets, 33 s on 14 threads
    eco: after, setup SS 41.9 ps, setup FF 228.9 ps, hold SS 46.3 ps, hold FF 19.8 ps, 1 slew and 0 capacitance violations

The routed top came with hold at FF of +13.1 ps before the ECO, against -9.3 ps in r17, so
the ECO added 87 hold buffers where r17 added 707. Detailed routing took 46 minutes, 14 more
than r17, in its first two passes (2,535 and 239 markers).

Sign-off
--------

``taskset -c 0-9 signoff run signoff/cr_top.toml -j 10 --record``::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place8076/A 0.3629 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row cr_top:slack: remove the row
    OPEN  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 1 ... _2001_ and net10012 at 494.125 84.609 um
            fail rules/Corner_Spacing/M3: 11 ... _0020_ and net8762 at 491.643 86.339 um, ...
    OPEN  drc          3 of 5 items passed, 2584 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL cr_top (not signed off): 25 passed; failed: slack, electrical; open: routing, drc

Setup and hold pass in both modes at every corner (+42.6 ps and +19.8 ps), and the slack
group fails only on its pending row. Clocks, the drop, LVS, the bench and the rest pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - setup at SS, hold at FF (sign-off)
     - +100.4 ps, -0.52 ps
     - +42.6 ps, +19.8 ps
   * - routing rule markers
     - 23,668 Min_Area, 613 Corner_Spacing
     - 12 Corner_Spacing
   * - deck markers
     - 9,818 V1.M2.EN.2, 143 M3.S.6, 14 M2.S.6
     - 11 M3.S.6, 1 M2.S.6
   * - signal slew over 320 ps
     - none
     - 1 pin (place8076/A, 363 ps at SS)
   * - ECO hold buffers
     - 707
     - 87
   * - own clock-tree slew, worst at SS
     - 78.0 ps (fail)
     - 45.4 ps (pass)
   * - copies' registers against the top's, SS / TT / FF
     - +39.9 / +44.2 / +48.3 ps
     - -32.8 / -21.4 / -14.9 ps
   * - stage WNS less margin against routed, place / tree / global route
     - -82.2 / -81.6 / -94.1 ps
     - -23.4 / -22.3 / -16.5 ps (41.9 ps routed)

What is left
------------

Every corner-spacing marker pairs a net that the ECO routed with one that it held. The
router does not hold a new wire to the corner-spacing rule against a held one. A first try
at a fix ran the router's own checker (``drt::check_drc``) over the routed area in a new
session and routed the nets of each marker again. It found none when run in the routing
session itself, and 33 nets in 13 markers in a session that loaded the ECO's result. Their
route was stopped after 10 minutes at 40% of its first pass with 119 markers: the area
spanned most of the die, and its markers named long strip nets and a trunk net. That check
was taken out again, and the markers stay open.

``place8076/A`` ends a 165 um strip net from ``place8077``. The ECO's ``repair_design`` reads
no parasitics of its own there (EST-0027) and passed the net. The ECO now buffers every load
pin within 40 ps of the limit halfway from its driver, and each attempt at the route is a
session of its own, started by ``flow/eco_route.sh``. In r18 each session started the next
one itself and stayed in memory while it ran, about 10 GB a session.

The copies' registers now sit up to 32.8 ps ahead of the top's at SS, over the flat timing
check's 30 ps bound, where r17 had them 39.9 ps behind. The spaced trunk is faster extracted
than the estimate that balanced it, which uses the M5 figures at the refitted capacitance.
That bound is not met by this run. The next build of the tree should take the clock wires'
estimate from the clock nets' own extraction.

Own checks
----------

``scripts/clock_slew.sh cr_top``: 1,605 clock pins at each corner and mode, worst 45.4 ps at
SS (``clkbuf_leaf_12_clk_regs/A``), 41.7 ps at TT and 40.6 ps at FF, PASS.

``FLAT_JOBS=3 FLAT_THREADS=1 scripts/flat_timing.sh``: worst setup +21.2 ps (func SS), worst
hold +14.6 ps (func FF), and the skew bound missed at SS in both modes::

    flat_timing: func SS ... copies' clk mean 504.1-513.5 ps against top 536.9 ps, skew -32.8 ps (u_slice6) against 30 ps: FAIL
    flat_timing: func FF ... copies' clk mean 309.9-317.4 ps against top 324.8 ps, skew -14.9 ps (u_slice6) against 30 ps: PASS

Stage margins were read from the stage metrics by hand (placement 63.5, tree 34.6, global
route 25.4 ps against 41.9 ps routed by the flow's extraction); the script was not run on
r18, because its tree report was still r17's when the ECO's next round started.

r19: the ECO again on r18's route
---------------------------------

The ECO stage of commit 62ce23f ran again on r18's routed top (the stages before it were
unchanged), with 14 threads::

    eco: eco_slew_1 halfway from wire8341 to place7433/A
    ...
    eco: eco_slew_6 halfway from place6566 to place6565/A
    eco: repaired, setup SS 43.8 ps, setup FF 230.1 ps, hold SS 45.9 ps, hold FF 20.0 ps, 0 slew and 0 capacitance violations
    eco: 93 added, 0 resized, 0 removed and 0 moved cells
    eco: 7 violations, 2 nets to route again in attempt 2
    eco: 0 router violations, 0 antenna nets, 0 open nets, 37 s on 14 threads
    eco: after, setup SS 41.9 ps, setup FF 228.9 ps, hold SS 46.3 ps, hold FF 19.8 ps, 0 slew and 0 capacitance violations

``signoff run signoff/cr_top.toml --only electrical,slack --out build/signoff_r19``: every
slew, capacitance and fanout item passes, and the electrical group failed only on its
pending row, which is removed. Slack passes 30 of 30 items (+42.6 ps setup, +19.8 ps hold).
``scripts/clock_slew.sh cr_top`` passes at every corner and mode, and
``scripts/stage_margins.py cr_top`` gives the differences above (-23.4, -22.3, -16.5 ps),
since the routed WNS did not move.

The other own checks on r19: ``scripts/flat_timing.sh`` gives the same figures as on r18
(skew -32.8 ps at SS, FAIL; worst setup +21.2 ps, worst hold +14.6 ps),
``scripts/correlation.tcl`` finds 16.5% of 1,728 nets within 10% and a capacitance ratio of
1.013 on the refitted set (r17: 18.5% and 1.027), ``scripts/slvt_share.sh`` 0.43% SLVT, and
``scripts/scan_shift.sh cr_top`` flushes all 9 chains.

``taskset -c 0-9 signoff run signoff/cr_top.toml -j 10 --record`` on r19::

    OPEN  routing      5 of 7 items passed, 1560 s
            fail rules/Corner_Spacing/M2: 1 ... _2001_ and net10012 at 494.125 84.609 um
            fail rules/Corner_Spacing/M3: 13 ... _0020_ and net8762 at 491.643 86.339 um, ...
    OPEN  drc          3 of 5 items passed, 3241 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF OPEN cr_top (not signed off): 27 passed; open: routing, drc

Every other group passes, electrical and slack among them. The corner-spacing markers are
the one cause left between the top and SIGNOFF PASS.
