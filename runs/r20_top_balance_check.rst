r20: the top balanced on its spaced clock nets, with a checked ECO route
========================================================================

r19 left two causes open at the top: 14 corner-spacing markers between nets that the ECO
routed and nets that it held, and flat timing with the copies' registers 32.8 ps ahead of
the top's at SS. r20 is the top built again from its floorplan on the copy of r15, with
the flow of commits dd05518 and 49e6c28.

Trunk estimate
--------------

The 181 clock nets at double spacing of r19 (the trunk, the balance chain and the long
slew repeater nets, 6,704 um, mostly on M6 and M7) extract at 16.1 ohm/um and 0.118 fF/um.
The tree estimated them with the M5 figures of the top's set, 19.5 ohm/um and 0.153 fF/um.
Estimated again on r19's placed tree, the copies' clock pins read:

.. list-table::
   :header-rows: 1

   * - figures
     - copy pins at SS
     - top's registers, median
   * - plain clock RC (as balanced)
     - 286.1 to 289.6 ps
     - 541.1 ps
   * - spaced clock RC
     - 254.6 to 257.2 ps
     - 523.9 ps
   * - r19's extraction
     - 251.4 to 260.8 ps
     - 539.5 ps

The balance now times the copy pins on the spaced figures and the register tree on the plain
ones, and stops within 10 ps. The technology set-up writes the spaced figures as factors on
the platform's M5 (0.832 and 0.689). The top's setup margins are r19's measured losses (22,
-7 and -16 ps).

ECO check
---------

The route of the ECO now alternates with a check in a new session: ``drt::check_drc`` over
merged boxes around every net that the ECO routed. The nets of every marker found so far are
unwired and routed again in the next attempt (the ECO nets, their short neighbours without a
non-default rule, and every net of a pair that was found twice). On r19's own ECO result
the check found the 14 markers of r19's sign-off run among the pairs with an ECO net. Run
again on r19's route, the ECO's check loop went from 12 markers to 5, 5, 4, 4, 4 and 0, and
ended clean in its eighth attempt. The rule for what to route again changed during that test:
the first four checks sent back only each marker's own nets, and the last two every pair
found so far, which is the rule that the flow keeps. Each route attempt now stops after eight passes, since
r19's first attempt spent 12 of its 15 minutes at 5 to 7 violations.

Build
-----

``make route`` and ``make gds`` with ``STAGE_CPUS=0-9 STAGE_THREADS=10``::

    cts: block balance pass 18, registers' mean 507 ps, blocks' registers 507 ps (pins 257 + latency 250)
    grt: repaired, setup SS 27.9 ps, hold SS 39.4 ps, hold FF 13.7 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 3774 s on 10 threads
    eco: before, setup SS 46.4 ps, setup FF 243.8 ps, hold SS 42.4 ps, hold FF 11.6 ps, 19 slew and 0 capacitance violations
    eco: repaired, setup SS 18.9 ps, setup FF 231.4 ps, hold SS 46.5 ps, hold FF 20.0 ps, 0 slew and 0 capacitance violations
    eco: check of 10 areas around 334 ECO nets, 16 markers
    eco: check of 10 areas around 347 ECO nets, 8 markers
    eco: check of 7 areas around 354 ECO nets, 7 markers
    eco: check of 7 areas around 361 ECO nets, 2 markers
    eco: check of 7 areas around 361 ECO nets, 0 markers
    eco: 0 check markers, 0 antenna nets, 0 open nets, 1004 s of routing on 10 threads
    eco: after, setup SS 5.0 ps, setup FF 220.3 ps, hold SS 46.6 ps, hold FF 19.6 ps, 0 slew and 0 capacitance violations

Sign-off and own checks
-----------------------

``taskset -c 0-9 signoff run signoff/cr_top.toml -j 10 --record``::

    FAIL  clocks       13 of 16 items passed, 625 s
            fail port_skew/func/SS/clk: 0.066014 ns (at most 0.05), fexp_freq[13]$_DFF_P_/CLK at 0.5354, mean 0.4694; 4 of 18 port registers over
    FAIL  routing      6 of 7 items passed, 1122 s
            fail pending/*: nothing fails under the pending row cr_top:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2997 s
            fail pending/*: nothing fails under the pending row cr_top:drc: remove the row
    SIGNOFF FAIL cr_top (not signed off): 26 passed; failed: routing, drc, clocks

Neither the routing rule check nor the deck has a marker left, so the ECO's check closes the
cause of r19's corner-spacing markers, and both pending rows are removed. Slack (+5.2 ps
setup, +19.75 ps hold), electrical, LVS and the drop pass. The clocks group fails
on the export's port registers: the far branch reaches them at 505 to 571 ps (the flow's
extraction at SS), the same as in r19, but the means now meet at 505 ps where r19's top
registers sat at 537 ps.

``scripts/flat_timing.sh`` brings the copies within 0.9 to 8.8 ps of the top at SS (r19:
-23.4 to -32.8 ps), so the skew bound passes, but setup fails at SS::

    flat_timing: func SS setup -43.3 ps (TNS -69.1), hold +32.1 ps (TNS 0.0), ... copies' clk mean 505.7-513.5 ps against top 504.7 ps, skew +8.8 ps (u_slice3) against 30 ps: FAIL

The path is ``eq_valid`` into ``u_slice0``'s valid register. The ECO put a hold buffer for
margin on the ``eq_valid`` port (``hold11583``, 31 ps at SS), on the branch shared with this
link, to give ``u_nco.word_valid`` 20 ps of hold at FF where it had 11.6 ps. The link kept
5.0 ps in the top's own view, and flat timing reads it 48 ps slower than that view with the
copy's abstract. The tree's repair worked to a target of 8 ps, the measured margin plus the
15 ps guard, where r19's worked to 30 ps.

``scripts/stage_margins.py cr_top`` misses at placement (+25.8 ps) and global route
(+38.9 ps) and passes at the tree (+12.2 ps): WNS 52.8, 10.2 and 27.9 ps less margins of 22,
-7 and -16 ps against 5.0 ps routed, which the ECO's hold buffer set.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - routing rule markers (sign-off)
     - 14 Corner_Spacing
     - 0
   * - copies' registers against the top's, SS
     - -23.4 to -32.8 ps
     - +0.9 to +8.8 ps
   * - port registers against the mean, SS
     - within 50 ps
     - 66 ps (fexp_freq[13])
   * - setup at SS, top (flow), flat
     - +41.9 ps, +21.2 ps
     - +5.0 ps, -43.3 ps

What followed
-------------

Commit 22a6e0f takes both means to at least the middle of the far registers' spread, timed on
the spaced figures (501 to 570 ps on r20's tree against 505 to 571 ps extracted), keeps the
ECO's setup margin through hold repair, and gives the top a setup guard of 40 ps, which
brings the repair targets to 62, 33 and 24 ps.

r21: the balance taken to the far branch, a larger setup guard at the top
--------------------------------------------------------------------------

The top was built again from its floorplan with the flow of commit 22a6e0f, on the copy of
r15 (``make grt`` on 5 threads, then ``make gds`` with ``STAGE_CPUS=5-14 STAGE_THREADS=10``)::

    cts: 17 far registers in the balance
    cts: block balance pass 20, registers' mean 540 ps, blocks' registers 507 ps (pins 257 + latency 250), far registers' middle 539 ps
    cts: block balance pass 21, registers' mean 527 ps, blocks' registers 527 ps (pins 277 + latency 250), far registers' middle 529 ps
    grt: repaired, setup SS 46.3 ps, hold SS 32.1 ps, hold FF 7.4 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 3282 s on 10 threads
    eco: before, setup SS 106.7 ps, setup FF 264.5 ps, hold SS 24.1 ps, hold FF 7.4 ps, 30 slew and 0 capacitance violations
    eco: repaired, setup SS 76.2 ps, setup FF 250.5 ps, hold SS 46.7 ps, hold FF 20.0 ps, 0 slew and 0 capacitance violations
    eco: 112 added, 0 resized, 0 removed and 0 moved cells
    eco: check of 6 areas around 317 ECO nets, 18 markers
    eco: check of 6 areas around 327 ECO nets, 6 markers
    eco: check of 6 areas around 331 ECO nets, 1 markers
    eco: check of 6 areas around 332 ECO nets, 0 markers
    eco: 0 check markers, 0 antenna nets, 0 open nets, 1024 s of routing on 10 threads
    eco: after, setup SS 74.3 ps, setup FF 249.4 ps, hold SS 46.9 ps, hold FF 18.9 ps, 0 slew and 0 capacitance violations

The trunk delay buffer of pass 21 took load off the root net, so the registers and the far
branch moved 12 ps earlier with it, and both means met at 527 ps beside a far middle of 529 ps.
The repair targets of 62, 33 and 24 ps left 63.5, 37.5 and 46.3 ps at placement, tree and
global route, and the routed top came with 106.7 ps of setup before the ECO.

``taskset -c 5-14 signoff run signoff/cr_top.toml -j 10 --record``::

    PASS  slack        30 of 30 items passed, 526 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  routing      6 of 6 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 2517 s
    figures: ... setup_slack_ns=0.074923 hold_slack_ns=0.019139 ...
    SIGNOFF PASS cr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on r21, each run on its routed top:

* ``FLAT_JOBS=3 FLAT_THREADS=1 scripts/flat_timing.sh``: PASS in all six corner and mode
  runs, worst setup +21.2 ps (func SS, a reset crossing), worst hold +16.9 ps (func FF). The
  copies' means lie -0.8 to +6.8 ps from the top's at SS, +2.0 to +8.7 ps at TT and +3.7 to
  +9.9 ps at FF::

      flat_timing: PASS, 6 of 6 runs without negative slack and within the skew bound; worst setup +21.2 ps (func SS), worst hold +16.9 ps (func FF)

* ``scripts/clock_slew.sh cr_top``: FAIL at SS in both modes on one of 1,607 clock-tree
  pins, ``clkbuf_slew_159/A`` at 60.2 ps against 60 ps (55.8 ps at TT, 54.0 ps at FF). The
  pin ends ``clkbuf_slew_158_net``, a repeater net of the far branch with about 110 um of
  routed wire::

      clock_slew: cr_top failed: SS func: 1607 clock pins, worst 60.2 ps at clkbuf_slew_159/A (buffer) against 60 ps, 1 over: FAIL

* ``scripts/scan_shift.sh cr_top``: 9 chains flushed, 0 mismatches.
* ``scripts/slvt_share.sh``: 0.43% SLVT (1,881 of 439,462 logic cells, top and eight copies).
* ``scripts/correlation.tcl`` (cr_top): 17.6% of 1,752 nets within 10%, capacitance ratio
  1.017, FAIL on the delay share as before.
* ``scripts/stage_margins.py cr_top``: -32.8, -29.8 and -12.0 ps, FAIL at placement and tree.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
     - r21
   * - routing rule markers, deck markers (sign-off)
     - 14, 12
     - 0, 0
     - 0, 0
   * - setup at SS, top (flow), flat
     - +41.9 ps, +21.2 ps
     - +5.0 ps, -43.3 ps
     - +74.3 ps, +21.2 ps
   * - copies' registers against the top's, SS
     - -23.4 to -32.8 ps
     - +0.9 to +8.8 ps
     - -0.8 to +6.8 ps
   * - port registers against the mean (sign-off's clocks group)
     - pass
     - 66 ps (fail)
     - pass
   * - worst clock-tree pin slew at SS (own check)
     - 45.4 ps
     - not run
     - 60.2 ps (fail)

The clock-tree pin is the one miss left against the block's targets, apart from the
correlation delay share and the top's stage margins. Its fix is a repeater on
``clkbuf_slew_158_net`` or a stronger driver, in the tree's slew pass or as an ECO on the
routed top, followed by another sign-off run. It was not made in this run.

A test of the checked ECO on r19's route (the repair and route of the ECO run again in a
scratch folder, with the check rule changed during the run as described above) was judged by
``signoff run signoff/cr_top.toml --record`` in a second checkout whose ``build/`` held that
result and a link to the copy. Every group passed, routing and drc among them, except the
``levels`` group, because that checkout held no sign-off run of the copy, and the lock was
not compared there. That result is not used further.
