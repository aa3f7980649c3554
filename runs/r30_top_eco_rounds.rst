r30: the top's ECO in two rounds, with a guard for the copies' views
=====================================================================

r30 resumes the build of r29 (``runs/r29_top_rebuild.rst``) at its ECO, in the same clone
and build folder, after three changes to the ECO that answer r29's sign-off and flat timing
(``doc/design_review.rst``, D10 to D12). Make redid the stages from the ECO's extraction on,
since ``flow/eco.tcl`` changed, and kept every stage before it and the copy. Every figure
below is from r30's own logs and reports unless it names another run.

Why flat timing failed in r29
-----------------------------

r29's flat timing failed at -8.7 ps (func, SS) on ``eq_valid`` into ``u_slice0``'s
``g_lane[0].u_lane.g_gate[2].u_gate.enable`` register, where the top's sign-off run read
+30.8 ps. The wire and the cells of the top's side are the same in both; the difference is
the copy's timing view. Its SS view holds ``in_valid``'s setup time as one scalar figure,
-68.2 ps (fall; rise -75.8 ps), and its hold time as another. The copy timed alone on its
routed wires at SS with the views' SDC (scratch runs of ``openroad`` on r29's
``cr_slice/6_final.odb`` and its SPEF) gives, from the pin:

.. list-table:: ``in_valid`` to the enable register of lane 0, gate 2, in ``u_slice0`` (SS, fall)
   :header-rows: 1

   * - part
     - SDC's derates, 55 ps input slew (ps)
     - derates at 1.0, no input slew (ps)
   * - data, pin to D (four buffers and an AND)
     - 167.3
     - 140.8
   * - clock, pin to CLK
     - 214.9
     - 226.2
   * - library setup time
     - 17.2
     - 17.2
   * - setup seen at the pin (data + setup - clock)
     - -30.4
     - -68.2

The second column equals the view to 0.01 ps: ``write_timing_model`` writes the nominal delays
at a sharp input edge. A view written with the derates swapped (0.95 late, 1.05 early) came out
byte for byte equal to the project's, so the view does not read the derates at all. Of the
38 ps between the columns, 19.7 ps are the derates on the copy's data and clock, and 18.5 ps
the 55 ps of slew that the top drives into the pin (the first buffer, ``hold4262``, takes
43.6 ps there and 23.5 ps at a sharp edge). The view's setup figures are therefore
optimistic by about a tenth of the delays inside the copy plus what the input slew adds, and
its hold figures optimistic by the derates' share and pessimistic by the slew's. The top with
the guard below on r29's final database read -9.7 ps on the same link and -2.5 ps on
``u_slice1``'s ``in_valid``; no other link into a copy fell below +18.8 ps.

Changes in the ECO
------------------

* Guard (D10). The ECO's repair times every check at a copy's clock pin with 70 ps of setup
  uncertainty, the SDC's 30 ps and a guard of 40 ps (``guard_block_links`` in
  ``flow/eco.tcl``). Sign-off and flat timing read the SDC as it is. The flow that r30 ran
  (commit b6f81ab) explains the guard in its comment by swapped derates; the scalar figure
  at a sharp edge was found while r30 ran, and the comment was corrected after it.
* Two rounds (D11). The second round repairs on the first round's extraction what the first
  round's routed wires broke, and routes only what it changed.
* Marker rule (D12). A first try of r30 (commit 33875ef) rerouted both nets of each marker
  of the last check, long and ruled ones too. Its first round had not cleared after nine
  attempts (28, 7, 4, 7, 4, 2, 1, 1 and 1 markers), as ``net6083`` went back and forth
  between a corner with ``_0003_`` and one with ``net8839``; it was stopped in its tenth
  attempt, and commit b6f81ab restores r29's rule, which reroutes the nets of every pair
  found so far. The repair of that try, on the same inputs as r30's, read:

::

    eco: before, setup SS 30.1 ps, setup FF 248.9 ps, hold SS 42.4 ps, hold FF 13.1 ps, 71 slew and 0 capacitance violations
    eco: setup uncertainty 70.0 ps at 8 block clock pins (SDC's 30.0 ps and a guard of 40.0 ps)
    eco: with the guard, setup SS -9.9 ps
    eco: repaired, setup SS 11.4 ps, setup FF 216.3 ps, hold SS 47.1 ps, hold FF 20.0 ps, 0 slew and 0 capacitance violations
    eco: 175 added, 2 resized, 0 removed and 0 moved cells

The ECO
-------

r30 ran the ECO of commit b6f81ab: the guard in the ECO only, two rounds, r29's marker rule.
Each round's repair reads the checkpoint before it with its extraction; "guarded" figures
carry the 40 ps guard at the copies' clock pins, the others are the flow's SDC alone. From
the logs ``5_3_eco_repair.log``, ``5_3_eco.log``, ``5_4_eco_repair.log`` and
``5_4_eco.log``:

.. list-table::
   :header-rows: 1

   * - step
     - round 1 (from the detailed route)
     - round 2 (from round 1)
   * - before: setup SS, hold FF, slew violations
     - +30.1 ps, +13.1 ps, 71
     - +30.7 ps, +18.8 ps, 4
   * - guarded setup SS before and after the repair
     - -9.9 ps, +11.4 ps
     - -9.3 ps, +11.7 ps
   * - cells added and resized
     - 175, 2 (61 slew buffers halfway)
     - 12, 2
   * - nets routed (of them crossing an edited cell)
     - 441 (88)
     - 48 (21)
   * - check markers per attempt
     - 28, 14, 1, 0
     - 5, 2, 1, 2, 3, 1, 0
   * - routing time on 10 threads
     - 1,525 s
     - 904 s
   * - after, by its extraction: setup SS, setup FF, hold SS, hold FF, slew violations
     - +30.7, +236.3, +46.4, +18.8 ps, 4
     - +51.2, +238.9, +46.4, +20.1 ps, 0

Round 1's repair read +11.4 ps guarded on the ``eq_valid`` link into ``u_slice0`` after
upsizing ``place6116`` (BUFx5 to BUFx6f) and ``place6114`` (BUFx3 to BUFx12f). The repair
times a resized cell's nets without their extracted wires (EST-0027: no estimated
parasitics, so no wire at all), and routed and extracted the link read -9.3 ps guarded
again: the larger ``place6114`` loaded ``place6115`` (17.4 to 19.5 fF, 47.2 to 64.6 ps),
and the arrival at the pin moved only from 1,228.8 to 1,226.2 ps. Round 2's repair, on
round 1's extraction, resized two cells and added 12; routed and extracted, the top's worst
path reads +51.2 ps unguarded, so the link reads at least +11.2 ps guarded. Round 1 left four
slew violations, as r29's single round did; round 2 repaired them and left none. The markers of both rounds
are M2 and M3 corner spacing between a rerouted net and a held one, most in the column at
x 477 to 494 um, y 74 to 85 um; round 2 took seven attempts there.

The final stage read, by the flow's extraction: setup +51.2 ps at SS, hold +46.4 ps at SS
and +20.1 ps at FF (estimated: -2.1, 45.2 and 9.9 ps).

Sign-off and own checks
-----------------------

``make signoff`` in the clone at commit b6f81ab (``scripts/signoff.sh``: the sign-off command
with ``--record`` at both levels, then the own checks) took from 23:07 to 02:22 UTC, the ECO
included, and ended with status 2 for the five failed own checks:

* ``cr_slice``: SIGNOFF PASS, 28 groups passed. ``signoff run signoff/cr_slice.toml
  --release`` at commit 33875ef, whose copy inputs are those of b6f81ab: SIGNOFF PASS, 29
  passed (1,910 s on 4 jobs).
* ``cr_top``: SIGNOFF PASS, 29 groups passed (3,714 s): setup +52.6 ps at SS and hold
  +20.1 ps at FF in the top's views, electrical with no slew miss, routing with no marker,
  DRC 0 judged on 320 of 1,600 windows, IR drop 1.88%. Its notes are in
  ``doc/verification.rst`` (What sign-off leaves open). ``signoff run signoff/cr_top.toml
  --release`` on the same build at b6f81ab: SIGNOFF PASS, 30 passed (6,109 s on 5 jobs,
  beside the own checks and a CI run).

The own checks: 11 passed and 5 failed.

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
     - 6 of 6 corner and mode runs; func SS setup +10.2 ps (``eq_valid`` into ``u_slice7``),
       hold +20.7 ps; TT +142.6 and +18.3 ps; FF +208.6 and +10.2 ps; copies' registers
       within 11.1 ps of the top's (r29: -8.7 ps at func SS)
   * - clock slew, ``cr_slice``
     - pass
     - 6 of 6 runs
   * - clock slew, ``cr_top``
     - fail
     - ``wire6500/A`` at 91.5 ps (SS) and 69.1 ps (TT) against 60 ps, 59.6 ps at FF; the
       only pin over. The tree builder's wire repair put ``ring_clk``'s first buffer 130 um
       from its pin on the west edge, in r29's tree stage, which r30 kept.
   * - SLVT share, utilization, M6 track spacing
     - pass
     - 0.43% SLVT of 438,891 logic cells; copy 53.6%
   * - non-default rule spacing, ``cr_top``
     - fail
     - two pairs on M4 at 0.024 um against the ``clock_wide`` rule's 0.048 um:
       ``clkbuf_trunk_w_repeater1_net`` with ``net6115`` at (416.1, 147.1) um and
       ``clkbuf_slew_37_net`` with ``net4975`` at (492.6, 78.4) um. Both other nets were
       routed by the ECO, which holds the rule nets as plain shapes, so the router keeps
       only the LEF's spacing to them.
   * - correlation, ``cr_top``
     - fail (listed)
     - 43.4% of 1,586 kept nets within 10%, capacitance 1.071, and the ECO rule (89 of
       1,675 compared nets changed, over 5%)
   * - correlation and stage margins, ``cr_slice``
     - fail
     - not measured: both stop because ``cr_slice/6_final.odb`` is older than
       ``5_1_grt.odb``. The copy's global route ran again after each change to its script
       in r29's work and came out byte for byte equal, so make redid nothing after it; the
       checks' test of one run by file dates reads that as two runs. The copy is r15's, whose
       figures are 56.7% and a stage-margin pass (worst -19.5 ps).
   * - stage margins, ``cr_top``
     - pass
     - the margins measured on r28 predict 43.4, 40.9 and 39.8 ps at placement, tree and
       global route against 51.2 ps routed after the ECO: -7.8, -10.3 and -11.4 ps, 3 of
       3 within 20 ps

r30 is therefore signed off by the sign-off command at both levels, with ``--release``
passing at both, and passes flat timing. It is not a release: the top's clock slew and rule
spacing fail, and the copy's two checks could not measure.

Open after r30
--------------

Commits after r30 answer its three failed own checks; none of them has been through a full
build yet:

* ``ring_clk``'s first buffer (D13): commit d0da59e puts a root buffer beside a clock pin
  whose farthest load is over 20 um away (top only). In r31's tree stage it went in with the
  farthest load 151.7 um away; that stage's slew passes then found 18, 24 and 22 clock nets
  over 50 ps at SS (r29: 17, 10 and 9), which is still to be read.
* The ECO's routes beside rule nets (D14): commit 7bbb695 holds a rule net widened by its
  rule's extra spacing. A scratch ECO route on r30's last checkpoint with ``net6115`` and
  ``net4975`` unwired left ``net6115`` 0.024 um beside ``clkbuf_trunk_w_repeater1_net``
  with the previous hold and no pair with the widened one.
* The checks' one-build test (D15): commit 7bbb695 tests contents recorded by the stamps
  instead of file dates; it fails on two stale chains in ``tests/cases/same_run_stale.sh``.

Also open: the ECO's repair times a resized cell's nets without wires, so a round's gain on
a long link can vanish once routed (round 1 above), and a second round catches it; and the
guard of 40 ps now sits in the top's flow constraints (commit a45d802), so every stage
repairs the links into the copies with it. r31 rebuilds the top with all of these: at
a45d802 it reached global route with +31.4 ps guarded after its repair and hold -0.1 ps at
FF (the ECO repairs hold to 20 ps); it was stopped before detailed route, so as not to run
beside r30's sign-off, and resumed at d0da59e from the tree stage.
