r22: the top's clock hop over ``u_slice1`` taken straight by the ECO
====================================================================

r21 ended in SIGNOFF PASS, and the project's clock-tree slew check failed on one pin:
``clkbuf_slew_159/A`` at 60.2 ps at SS against the SDC's 60 ps clock-path limit, in both
modes. This run finds the cause on r21's routed top and fixes it in the ECO.

The cause
---------

The pin ends ``clkbuf_slew_158_net``, the hop of the far ``clk`` branch over ``u_slice1``
to the export's port registers ``fexp_freq[10]`` to ``fexp_freq[13]`` at the west margin.
The tree's slew pass puts repeaters no more than 60 um apart and moves one that falls on a
copy to the copy's nearest side, so a hop over a copy runs from the channel on one side to
the channel on the other: 108 um here, and 103 to 111 um for the nine other hops over a copy.
Read on r21's final database:

* the driver ``clkbuf_slew_158`` (BUFx12f) at (240.9, 91.9) um, east of ``u_slice1``, and
  the load ``clkbuf_slew_159`` (BUFx8) at (132.6, 89.8) um, west of it;
* the route: up M7 from 92.0 to 116.9 um, 105.5 um of M6 at 116.9 um, and down M7 to
  89.9 um, which is 160 um of wire, 52 um of it on M7 going up and back;
* at SS on the sign-off extraction, the driver's output slew is 26.4 ps and the load's
  60.2 ps. The nine other hops over a copy read 30.9 to 38.8 ps at their loads, with driver
  slews of 18 to 23 ps.

The copy's abstract obstructs M1 to M5 only, so the hop crosses on M6, where the top's
straps and the links over the copies leave few free tracks. The router found none at the
buffers' row and took one 25 um north. The wire, not the driver, sets the slew: a stronger
driver would lower only the 26.4 ps at its own output, and a repeater between
the two has no room, since the copy lies between them.

The fix
-------

Commit bcfae87 adds a step to the ECO's repair session (``flow/eco.tcl``). For each clock
net with one buffer driving one buffer, whose load slew at SS on the extracted wires is over
55 ps (5 ps below the limit), it takes the row of the route's longest horizontal segment,
and where that row lies 2 um or more from either buffer's pin, it moves both buffers onto
it, unless one of them would then sit on a copy. The moved buffers are legalized with the
new ones, and their nets are routed again by the ECO's route and check loop, so the hop
takes its own track straight. The clock nets are not touched by the ECO's repair, so their
slew in that session is still that of the extraction. The ECO is only in the top's chain.

The run
-------

``make LEVEL=cr_top gds STAGE_CPUS=5-14 STAGE_THREADS=10``, from the ECO's extraction on
r21's routed top (every stage up to detailed routing is r21's)::

    eco: before, setup SS 106.7 ps, setup FF 264.5 ps, hold SS 24.1 ps, hold FF 7.4 ps, 30 slew and 0 capacitance violations
    eco: clkbuf_slew_158_net (60.2 ps at clkbuf_slew_159/A), its buffers moved from 91.94 and 89.78 um to the crossing's row at 116.88 um
    eco: repaired, setup SS 76.2 ps, setup FF 250.5 ps, hold SS 46.7 ps, hold FF 20.0 ps, 0 slew and 0 capacitance violations
    eco: 112 added, 0 resized, 0 removed and 2 moved cells
    eco: check of 5 areas around 320 ECO nets, 18 markers
    eco: check of 5 areas around 330 ECO nets, 6 markers
    eco: check of 5 areas around 334 ECO nets, 1 markers
    eco: check of 5 areas around 335 ECO nets, 0 markers
    eco: 0 check markers, 0 antenna nets, 0 open nets, 1440 s of routing on 10 threads
    eco: after, setup SS 74.3 ps, setup FF 249.4 ps, hold SS 46.9 ps, hold FF 18.9 ps, 0 slew and 0 capacitance violations

On the final database the hop is 107.6 um of M6 and 6.2 um of M5 between buffers at
116.8 um; the buffers' input and output nets take the 25 um in the channels on M5.

``taskset -c 5-14 signoff run signoff/cr_top.toml -j 10 --record``::

    PASS  slack        30 of 30 items passed, 633 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 3139 s
    figures: ... setup_slack_ns=0.074923 hold_slack_ns=0.019139 ... wire_length_um=2.7214e+05 ...
    SIGNOFF PASS cr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The export's port registers are clocked as in r21: ``fexp_freq[13]`` 48.2 ps after the mean
at SS (r21: 48.0 ps) against 50 ps. The wire taken off the hop went to the buffers' input
and output nets, so the branch's delay hardly changed.

Own checks on r22:

* ``scripts/clock_slew.sh cr_top``: PASS at SS, TT and FF in both modes, on 1,607 clock-tree
  pins; worst 46.6 ps at SS (``clkbuf_leaf_12_clk_regs/A``), 41.2 ps at TT and 39.7 ps at
  FF; ``clkbuf_slew_159/A`` reads 42.4 ps at SS::

      clock_slew: cr_top SS func 1607 clock pins, worst 46.6 ps at clkbuf_leaf_12_clk_regs/A (buffer) against 60 ps, 0 over: PASS

* ``FLAT_JOBS=3 FLAT_THREADS=1 scripts/flat_timing.sh``: PASS in all six corner and mode
  runs, worst setup +21.2 ps (func SS), worst hold +16.9 ps (func FF); the copies' means
  -0.8 to +6.8 ps from the top's at SS, +2.0 to +8.7 ps at TT, +3.7 to +9.9 ps at FF.
* ``scripts/scan_shift.sh cr_top``: 9 chains passed, 0 failed.
* ``scripts/slvt_share.sh``: 0.43% SLVT (1,881 of 439,462 logic cells), PASS.
* ``scripts/correlation.tcl`` (cr_top): 17.7% of 1,752 nets within 10%, capacitance ratio
  1.017: FAIL on the delay share, listed in ``signoff/pending``.
* ``scripts/stage_margins.py cr_top``: -32.8, -29.8 and -12.0 ps at placement, tree and
  global route, the stages of r21 against the same routed slack: FAIL at placement and tree,
  listed in ``signoff/pending``.
* ``make handoff HANDOFF_RUN=r22_top_r15_copy`` and ``make handoff-check``: 31 views, PASS
  at SS, TT and FF with 0 port budgets missed.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - worst clock-tree pin slew at SS (own check)
     - 60.2 ps (fail)
     - 46.6 ps (pass)
   * - ``clkbuf_slew_159/A`` at SS
     - 60.2 ps
     - 42.4 ps
   * - setup at SS, top (sign-off), flat
     - +74.9 ps, +21.2 ps
     - +74.9 ps, +21.2 ps
   * - hold at FF, top (sign-off), flat
     - +19.1 ps, +16.9 ps
     - +19.1 ps, +16.9 ps
   * - port registers against the mean, ``clk`` at SS
     - 48.0 ps
     - 48.2 ps
   * - routing rule markers, deck markers (sign-off)
     - 0, 0
     - 0, 0

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each level, with its own ``--out`` so that
the recorded runs stay in ``build/signoff``:

* ``taskset -c 0-4 signoff run signoff/cr_slice.toml -j 5 --release`` on r15::

      SIGNOFF PASS cr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``taskset -c 0-8 signoff run signoff/cr_top.toml -j 9 --release`` on r22, after the
  recorded run; its record group compares the figures with ``runs/signoff.csv``::

      PASS  drc          3 of 3 items passed, 3696 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS cr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first attempt with ``--release --record`` together stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``, so the
recorded run above came first.

Clean build
-----------

``make signoff`` was started from a fresh clone of commit 0eacdb5 with an empty ``build/``
at 10:30 UTC, with the stage thread counts of that commit (the copy on 8 threads, the top on
5 up to global route and 10 after it), while other runs used the remaining cores.

* The copy took 62 minutes from synthesis to its abstract (10:30 to 11:32), and came out
  byte for byte equal to r15: the final database, DEF, GDS, LEF and Liberty have the same
  SHA-256, the stage metrics differ only in the router's run time (2,330 s against
  1,895 s), and the SPEF only in its date line.
* The top took 93 minutes from synthesis to GDS (11:32 to 13:05), and came out byte for
  byte equal to r22: the placed, clock-tree, routed, ECO and final databases, the DEF and
  the GDS have the same SHA-256, and the metrics differ only in the routers' run times
  (detailed route 3,021 s against 3,282 s, the ECO's route 1,072 s against 1,440 s).
* The sign-off steps of ``scripts/signoff.sh`` started at 13:05: ``signoff run
  signoff/cr_slice.toml -j 8 --record`` ended in ``SIGNOFF PASS cr_slice: 27 passed`` in
  875 s and ``signoff run signoff/cr_top.toml -j 8 --record`` in ``SIGNOFF PASS cr_top: 28
  passed`` in 2,668 s (the lock group is not applicable there, since the clone has no lock
  to compare beside it, and the record group writes), with the figures of
  ``runs/signoff.csv`` unchanged. Scan shift passed on both levels (8 and 9 chains) and the
  four-state simulation with 40 of 40 checks.
* The own checks ended at 14:30 with ``signoff: 11 passed, 3 failed``: flat timing (6 of 6,
  worst setup +21.2 ps, hold +16.9 ps), clock-tree slew on both levels at every corner and
  mode, SLVT share (0.43%), utilization (53.6%) and the copy's stage margins (worst
  -19.5 ps) passed; the correlation of both levels and the top's stage margins failed, the
  listed misses. The top's two steps read the copy's folder, though (``stage_margins: cr_top
  from build/cr_slice/reports``, worst -54.0 ps), because make exports its own level's
  ``LEVEL_DIR`` to ``scripts/signoff.sh`` and both scripts take it. The steps now name each
  level's folder. The top's figures above (17.7%, and -32.8, -29.8, -12.0 ps) come from the
  scripts run directly on r22. The four fixed steps were run again in the clean clone at
  commit 97e29f7, with ``LEVEL=cr_slice LEVEL_DIR=build/cr_slice`` in the environment as
  make sets it: the top's read ``build/cr_top`` and gave 17.7% of 1,752 nets and
  capacitance 1.017, and -32.8 ps at placement, as on r22; the copy's gave 56.7% and
  -19.5 ps. The rest of ``make signoff`` was not run again at that commit.

The clean run took 4 hours from the empty folder to the last check (10:30 to 14:30).
