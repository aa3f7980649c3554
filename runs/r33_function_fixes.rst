r33: both levels laid out again with the five function fixes
=============================================================

r33 is a new layout of both levels in an empty build folder, for the fixes of five function
faults (review rows E1 to E5): the copy's output register zeroed in reset, the ring node's
output data reset with its valid, the loop filter's fraction bits, f updated on every valid
word, and the status crossing's capture held through a reset of the clk domain. The copy
changed by one gate in front of its output register, and the top by the loop filter, the
wrap register of lane 63's angle, the ring node and the status crossing. Both levels were
built by ``make`` from synthesis in ``/work/main`` at the commits named below, with the
stage thread counts of ``flow/route.mk`` (the copy on 8 threads, the top on 10). No earlier
database was read.

The copy
--------

The copy was built at commit 8f73eff for its stages up to the detailed route. The global
route's second repair round (5523fe5) changed an input of that stage while the copy's
detailed route ran, so the next ``make`` built the copy's global route again and every stage
after it. That second round ran, because the first ended at +5.5 ps against the copy's
target of 10 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - notes
   * - placement
     - -1.7
     -
     -
   * - tree
     - +0.7
     - +18.2
     - 4,590 hold buffers
   * - global route
     - -24.2 routed, +5.5 after round 1, +10.2 after round 2
     - +13.4, +18.1, +20.0
     - no overflow
   * - detailed route
     -
     -
     - 0 violations, 1,164 s on 8 threads
   * - final, extracted
     - +13.2
     - +16.0
     - r15 +21.7 and +15.9

Sign-off of the copy, ``signoff run signoff/cr_slice.toml -j 4 --record`` (1,804 s)::

    PASS  slack        36 of 36 items passed, 639 s
    PASS  gatesim      24 of 24 items passed, 1716 s
    SIGNOFF PASS cr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded setup slack is 13.9 ps and hold 15.9 ps. The copy's own checks on the same
build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.sh cr_slice``
     - 8 chains passed, 0 failed
   * - ``scripts/clock_slew.sh cr_slice``
     - pass in 6 of 6 corner and mode runs
   * - ``scripts/utilization.sh``
     - 53.8% routed, within 50% to 54%
   * - ``scripts/correlation.tcl`` (copy)
     - fail: delay 54.5% of 543 nets within 10% (listed miss), capacitance ratio 1.005
   * - ``scripts/stage_margins.py cr_slice``
     - pass, worst +10.1 ps at placement, 3 of 3 stages within 20 ps, one build by
       recorded contents

The copy's stage margins were measured on r15 and predict this rebuild, whose netlist and
global route changed, within 10.1 ps.

The top
-------

The top's first build from synthesis, at 8f73eff, was stopped in its global route when the
status crossing's bench showed that the closed capture gate alone did not hold the captured
values at the first capture after a reset (27dfc83). The top was then built again from
synthesis at 27dfc83 with the flow of 5523fe5, so its global route ran the second repair
round.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, guarded (ps)
     - hold FF (ps)
     - notes
   * - placement
     - +62.3
     -
     - r31 +79.8
   * - tree
     - +3.4
     - +20.0
     - root buffer beside ``ring_clk``'s pin (farthest load 141.2 um), 1,703 hold buffers
   * - global route
     - -5.5 routed, +23.4 after round 1, +25.0 after round 2
     - +18.7
     - no overflow; target 24 ps, so the second round ran; 40 minutes (r31 1 h 27 min)
   * - detailed route
     - -21.5 extracted
     - +14.7
     - 0 violations, 2,206 s on 10 threads (r31 -115.5 ps and 3,559 s)

The first ECO (two rounds, at 5523fe5) reached +10.0 ps guarded and +20.1 ps of hold at FF,
with two slew violations left by its second round's wires (``place5440/A`` 372.3 ps and
``place5437/A`` 351.6 ps at SS against 320 ps). Sign-off of that database failed at once in
two groups::

    FAIL  structure    4 of 6 items passed, 29 s
            fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": eco_slew_268561.A, eco_slew_88543.A
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_slew_26_net8560, eco_slew_8_net8542
    FAIL  equiv        5 of 6 items passed, 33 s
            fail macros: 2 of 1880 macro inputs differ from the synthesised netlist: u_slice5/cor_nco_phase[11], u_slice2/cor_block_phase[3]

The ECO's slew pass had taken two driver outputs from the violator list (``_8002_/Y`` and
``_5321_/Y``) as loads and put a buffer between each driver and itself
(``eco: eco_slew_8 halfway from _8002_ to _8002_/Y``). The pass now skips output pins, whose
loads are listed too, and the ECO runs a third round for what the second round's wires
leave (7fd49bb). The ECO and everything after it were run again at that commit.

The ECO at 7fd49bb:

.. list-table::
   :header-rows: 1

   * - round
     - setup SS, guarded (ps)
     - hold FF (ps)
     - cells added
     - nets routed, markers by attempt
     - slew violations after its routing
   * - before
     - -21.5
     - +14.7
     -
     -
     - 28
   * - 1
     - +10.0
     - +20.1
     - 119 added, 3 resized
     - 299 nets; 14, then 1 router violation, then 0 (577 s)
     - 4
   * - 2
     - +10.0
     - +20.1
     - 12
     - 35 nets; 3, then 0 (148 s)
     - 1
   * - 3
     - +10.0
     - +20.1
     - 4
     - 12 nets; 2, then 0 (79 s)
     - 0

The final database read +10.0 ps of setup at SS (guarded) and +20.1 ps of hold at FF on its
extraction, and +25.0 and +19.6 ps on the estimate. The worst setup path is the ECO's own
target of 10 ps, at which its repair stops. The top's clock slew passes at every corner
(worst 46.5 ps at SS, at the root buffer's input), so the slow clock hop of r31 (review D18)
did not come back in this build.

Sign-off of the top, ``signoff run signoff/cr_top.toml -j 8 --record`` at 7fd49bb (its last
group, the DRC deck, ended at 2,544 s)::

    PASS  structure    6 of 6 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  slack        30 of 30 items passed, 497 s
    PASS  electrical   13 of 13 items passed, 497 s
    PASS  routing      6 of 6 items passed, 1146 s
    SIGNOFF PASS cr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r33
     - release 1.0 (r25)
   * - setup at SS
     - +32.9 ps, ``u_freq_loop.accumulator[3]`` to ``accumulator[5]``
     - +64.9 ps
   * - hold at FF
     - +20.1 ps, inside the unwrap's held phase (scan path)
     - +17.5 ps
   * - port registers of ``clk``, from the mean
     - 12.3 ps at SS, 9.1 ps at FF
     - 3.9 and 15.1 ps
   * - static drop
     - VDD 1.86%, VSS 1.06%
     - VDD 1.88%, VSS 1.08%
   * - slew and capacitance
     - 0 pins over (worst slew 286.6 ps at SS against 320 ps)
     - 0 pins over

The top's worst setup path is the loop filter's accumulator, whose error and update adders
are now 31 bits wide and must close in one cycle at stage 9, so that the loop delay stays at
13 cycles. It leaves +32.9 ps at SS on the sign-off extraction.

The copy's sign-off was run a second time at 7fd49bb, after the top's, because its first
run had read the testbench while the tests of the fixes were still being written in the
working tree. Both runs gave SIGNOFF PASS with 28 groups and the same slack figures, and the
second is the one in ``runs/signoff.csv``.

Own checks on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/flat_timing.sh``
     - pass in 6 of 6 runs, setup +7.5 ps (func SS), hold +16.0 ps (func FF, SRAM estimate),
       copies 9.6, 12.3 and 14.0 ps from the top at SS, TT and FF
   * - ``scripts/clock_slew.sh cr_top``
     - pass in 6 of 6 runs, worst 46.5 ps at SS (``clkbuf_0_clk/A``)
   * - ``scripts/scan_shift.sh cr_top``
     - 9 chains passed, 0 failed
   * - ``scripts/four_state.sh`` (RTL of 27dfc83)
     - 40 checks passed, 0 failed
   * - ``scripts/slvt_share.sh``
     - 0.55% SLVT (2,418 of 439,773 logic cells, top plus 8 copies)
   * - ``scripts/ndr_spacing.py`` (top)
     - pass, 0 violating pairs on M4 to M7, 85 nets of the clock rule
   * - ``scripts/track_spacing.py`` (top)
     - pass, no two nets on M6 closer than 0.096 um
   * - ``scripts/correlation.tcl`` (top)
     - fail: delay 42.8% of 1,702 nets within 10%, capacitance ratio 1.051 (listed)
   * - ``scripts/stage_margins.py cr_top``
     - fail at global route: +16.3, +13.4 and +60.0 ps against 10.0 ps routed, on the
       margins of r31 (listed)

The top's stage margins were measured on r31, whose global route ended at -0.6 ps and whose
ECO left +44.3 ps. In r33 the global route's second round reached +25.0 ps and the ECO
stopped at its own target of 10 ps, so the global route's prediction is 60 ps above what
the ECO left. Placement and the tree predict within 16.3 and 13.4 ps.

``signoff run signoff/NAME.toml --release`` with an output folder of its own, on 5 cores
each beside CI, ended in ``SIGNOFF PASS cr_slice: 29 passed`` and ``SIGNOFF PASS cr_top: 30
passed`` (the top's deck on its 320 windows ended last, at 4,754 s).

What was not run on r33: ``make handoff`` and ``make handoff-check``, the block-valid check
and the runs from random start states (``tb/valid_check.sh``), and one ``make signoff`` from
a clean checkout of a single commit.
