r17: the top routed with the ECO in its chain, and its sign-off run
===================================================================

The top was built again from its floorplan with the grid that keeps its M5 straps clear of
the port pins, on the copy of r15, with 14 threads::

    taskset -c 0-13 make cts gds LEVEL=cr_top STAGE_CPUS=0-13 STAGE_THREADS=14

    pdn: 2052 port pins kept clear of the row straps
    repair: after, setup SS 33.7 ps, hold SS 45.1 ps, hold FF 18.8 ps
    grt: repaired, setup SS 6.4 ps, hold SS 19.4 ps, hold FF -0.6 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 1937 s on 14 threads
    eco: before, setup SS 100.5 ps, setup FF 280.3 ps, hold SS 37.9 ps, hold FF -9.3 ps, 15 slew and 0 capacitance violations
    eco: repaired, setup SS 100.5 ps, setup FF 280.3 ps, hold SS 37.9 ps, hold FF 10.0 ps, 0 slew and 0 capacitance violations
    eco: 707 added, 0 resized, 0 removed and 0 moved cells
    eco: routing 1436 nets, holding 12989
    eco: 0 router violations, 0 antenna nets, 0 open nets, 322 s on 14 threads
    eco: after, setup SS 100.5 ps, setup FF 280.3 ps, hold SS 37.9 ps, hold FF -0.5 ps, 0 slew and 0 capacitance violations
    stream_gds: wrote build/cr_top/6_final.gds, 133 cells, 0 errors

Detailed routing cleared every marker in its seventh pass (2,327, 167, 63, 5, 1, 1, 0), so
the port-to-strap markers of r16 are gone. The run took 58 minutes from floorplan to GDS,
32 of them in detailed routing and 11 in the ECO.

Sign-off
--------

``taskset -c 0-9 signoff run signoff/cr_top.toml -j 10 --record``, on the configuration
itself (design review row L9)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row cr_top:electrical: remove the row
    OPEN  slack        28 of 30 items passed
            fail hold/func/FF: -0.000519 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 1 of 3393 endpoints miss
            fail hold/shift/FF: -0.000519 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 1 of 3393 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row cr_top:clocks: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row cr_top:ir: remove the row
    FAIL  routing      5 of 16 items passed
            fail rules/Min_Area/M2: 13942 in .../routing/violations.txt
            fail rules/Corner_Spacing/M4: 294 in .../routing/violations.txt

    FAIL  drc          3 of 6 items passed, 3230 s
            fail rule/V1.M2.EN.2: 9818 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
            fail rule/M3.S.6: 143 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
            fail rule/M2.S.6: 14 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
    SIGNOFF FAIL cr_top (not signed off): 23 passed; failed: routing, ir, drc, clocks, electrical, record; open: slack

The failures of ir, clocks, electrical and record are only their pending rows, under which
nothing fails any more. Every other group passed: bench, equivalence, gate-level simulation,
coverage, parasitics, corners, crossings, power, grid, exceptions, SDC, macros and LVS. The
groups that failed only on a pending row now pass: signal slew and capacitance (row L5),
clock-pin slew at every corner (row L6) and the static drop with the bump array as sources
(row L4). Those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (top of r09)
     - r17
   * - setup at SS
     - -47.2 ps
     - +100.5 ps
   * - hold at FF
     - -44.1 ps, 374 endpoints
     - -0.52 ps, 1 endpoint
   * - signal slew
     - 23 pins over 320 ps
     - none
   * - clock-pin slew at TT
     - 102.8 ps on 35 flops
     - within 60 ps
   * - static drop, VDD and VSS
     - 10.2%, 2.45%
     - within 2.2% (sign-off's ir group)
   * - routing rules
     - pass
     - 13,942 Min_Area on M2, 9,726 on M3 to M6, 613 Corner_Spacing

Causes of what is left
----------------------

Hold. The one endpoint is the scan input of copy 0, through its input buffer. The ECO's
repair reached +10.0 ps on every hold path and did not touch this net, so the route of the
1,436 nets that it changed moved this path by 10.5 ps. The clock to ``u_slice0`` or the
coupling around it is the likely channel, which was not traced.

Routing rules and DRC. The router counted no marker after the ECO, while the sign-off's rule check
counts minimum-area and corner-spacing markers on nets all over the column. The ECO's route
step holds the 12,989 routed nets as special wire while it routes the changed ones and
releases them afterwards. That round trip most likely drops the minimum-area patches that
the router had added, since the ECO's first test on the copy already showed a patch changed
on an untouched net. The top routed without an ECO passed this check in r10.

Both are faults of the ECO stage, which gets its next round (keep the router's patches,
repair again on its routed wires) before the top's next run.

Own checks on the same layout
-----------------------------

``FLAT_JOBS=3 FLAT_THREADS=1 bash scripts/flat_timing.sh``: every run has positive slack,
and every run fails the skew bound::

    flat_timing: failed: func SS: setup +21.2 ps, hold +37.9 ps, across copies setup +41.8 ps hold +40.5 ps,
        copies' clk mean 537.4-566.5 ps against top 526.6 ps, skew +39.9 ps (u_slice0) against 30 ps: FAIL
    flat_timing: failed: func FF: setup +221.1 ps, hold +11.0 ps, across copies setup +221.1 ps hold +19.4 ps,
        copies' clk mean 331.2-353.5 ps against top 305.2 ps, skew +48.3 ps (u_slice0) against 30 ps: FAIL

The trunk met the column's mean within 2 ps on the estimate (515 against 513 ps), and on
the extraction the copies sit 11 to 40 ps after it at SS, the end copies latest, so the
trunk's long segments are slower extracted than estimated.

``scripts/correlation.tcl`` on the top: 18.5% of 1,748 nets within 10% (timer's wire delay),
capacitance ratio 1.027. ``scripts/stage_margins.py cr_top``: -82.2, -81.6 and -94.1 ps, since
the limiting path at every stage, ``eq_valid`` to ``u_slice7/in_valid``, reads 1,261.7 ps at
global route and 1,188.0 ps extracted.

``scripts/clock_slew.sh cr_top`` reads every clock-tree pin on the extraction and fails at SS
and TT::

    clock_slew: cr_top SS func 1519 clock pins, worst 78.0 ps at clkbuf_0_clk/A (buffer) against 60 ps, 4 over: FAIL
    clock_slew: cr_top TT func 1519 clock pins, worst 61.6 ps at clkbuf_slew_123/A (buffer) against 60 ps, 2 over: FAIL
    clock_slew: cr_top FF func 1519 clock pins, worst 59.7 ps at clkbuf_slew_123/A (buffer) against 60 ps, 0 over: PASS

The worst pins are the inputs that the last BUFx4 of the register tree's balance chain
drives (the tree's root buffer and a delay buffer), and a repeater of the slew pass 60 um
from the one before. The sign-off's clock group, which judges the clock pins of the
registers, passes. ``scripts/scan_shift.sh cr_top`` flushes all 9 chains, and
``scripts/slvt_share.sh`` reads 0.43% SLVT over 438,873 logic cells.

``make handoff`` built all 31 views of both levels, and the hand-off check read the top's LEF
and Liberty back at SS, TT and FF with no port budget missed.
