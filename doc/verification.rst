Verification
============

The block is verified against the bit-exact reference model ``model/cr_model.py``, which was
written from the specification by an engineer who did not write the RTL. The top-level
testbench ``tb/cr_top_tb.sv`` was written from the specification by a third engineer, without
reading the RTL.

Reference model
---------------

``python3 -m pytest model/test_model.py`` checks the model against the specification's own
claims: the table symmetries, the CORDIC accuracy (within one unit for every symbol of
magnitude 64 or more at ``PHASE_W`` 8 and 10, exact on the diagonals), a clean word passing
unchanged, the loop settling at constant offsets, the 13-cycle loop delay, phases exactly
64·f apart across bubbles, no bias near 0.1 turn per symbol with noise, and that every
committed case equals what the generator writes. The model also keeps the count of words
with ``dm_slip`` that ``SLIP_COUNT`` reads, saturating at 0xFFFF and cleared by a reset of
the clk domain.

``model/gen_cases.py`` writes the case files in ``tests/cases``. Each cycle line carries a
check field. With 1 every output must equal the line. With 2 the line lies in the entry into
a reset, whose timing the specification leaves open, and each output group (``dm_valid``,
``dm_slip`` and ``dm_data``, then ``fexp_valid`` and ``fexp_freq``) must equal the line or
show the reset values. The generator writes such a line with what the model gives when that
reset pulse is left out, so it holds the word still in the pipeline. Lines a + 5 to a + 12 of
a reset pulse starting at line a are marked 2. With 0 (before the first accepted word, and in
the configuration reload of a case with a ``.cfg`` file) the line is not compared. Besides
one line per cycle, a case file may hold two kinds of directive. ``repeat K N`` plays the K
lines before it N more times, and the generator writes it only where those lines repeat exactly, inputs and expected
outputs alike. ``read AA VVVVVVVV`` makes the testbench read register AA over the ring
beside the following lines and expect VVVVVVVV. The generator places reads of ``FREQ`` and
``SLIP_COUNT`` only where both hold still for 200 lines before and after, so the age of the
status snapshot does not matter. ``python3 -m pytest -q model/test_model.py``, which
regenerates every case of the generator and compares it with the committed file, gave ``31
passed in 28.02s``.

Testbench runs
--------------

Every run checks every output in every cycle against the case file that the model wrote, or,
in the ring and reset runs, against the testbench's own predictor. Two rules of the interface
description are checked on their own in every cycle of every run, reset entries included:
``dm_data`` is zero and ``dm_slip`` low whenever ``dm_valid`` is low, and ``ring_out_data``
is zero whenever ``ring_out_valid`` is low.

The predictor enters reset 4 edges after the first low sample of ``rst_n``, as the model
does. From that sample on, for 11 edges, each output group may instead show the reset values.
From the predictor's reset on it may also show what the pipeline would still show without the
reset, the word in the first 6 edges and ``fexp_freq`` in the first 2. Nothing else is
accepted, so ``dm_valid`` low with non-zero data fails there too. The ring checker accepts
``ring_out_valid`` low with ``ring_out_data`` zero in the three ring edges after a ring reset
is first sampled.

You run the twelve runs of each level through sign-off's bench group, with ``OUT`` a scratch
folder of your own::

    signoff run signoff/cr_top.toml --only lock,design,bench -j 2 --out OUT/top_bench
    signoff run signoff/cr_slice.toml --only lock,design,bench -j 2 --out OUT/slice_bench

With the current testbench and RTL the top's group passed (``PASS  bench        16 of 16
items passed, 107 s``, run with ``-j 4``). The twelve runs took 31.8 s of Verilator time
together, against the 40 s that sign-off allows. ``resets`` took 12.3 s, ``resets +seed=2``
8.8 s, ``slip`` 6.3 s, ``ring`` 2.0 s and ``offsets`` 1.3 s, and the other seven runs less
than 0.4 s each. The copy's group, which plays the same runs with the copy tested as each of
the eight copies inside the top, passed 15 of 15 before the latest changes and was not run
again.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review cases
   * - ``workload``
     - QPSK with frequency offset, laser phase noise and noise; measures 64 symbols per cycle
       over the steady state and gives the activity for power
     -
   * - ``clean``
     - zero offset, no noise: ``dm_data`` equals ``eq_data``
     - R1
   * - ``offsets``
     - constant offsets across the pull-in range, with a noisy segment near 0.1 turn per
       symbol (case ``offsets``); offsets of 0.13 and -0.13 turn per symbol, beyond the
       pull-in range, which hold f on the loop filter's clamps at +8191 and -8192 while
       ``FREQ`` is read (``freq_clamp``); GAIN 1 from INIT_FREQ 0x1800 at 0.11 turn per
       symbol (``fast_loop``); GAIN 8 at 0.03 turn per symbol from INIT_FREQ 0 and 0x0F00,
       where f must pull in from below and from above to within 2 units of 1966
       (``pull_in_below``, ``pull_in_above``)
     - R2, S1
   * - ``freq_step``
     - a frequency step; the testbench measures the loop delay (13 cycles) from the outputs
     - R4
   * - ``block_step``
     - a phase step inside each block position in turn
     - R3, A1
   * - ``bubbles``
     - bubbles of 1 and 20 cycles at f = 0x0100 and 0x0200, and a bubble after a slip in block 7;
       a valid word on every other line at 0.01 turn per symbol, where the loop runs from the
       isolated words and f must settle within 2 units of 655 (``every_other``)
     - R6, R8, S4
   * - ``reset_mid``
     - ``rst_n`` pulses of 16 cycles in mid-traffic, a word in the first accepted cycle
     - R7, R8
   * - ``slip``
     - cycle slips, one in block 7 (``slip``); 66,000 words that slip, with ``SLIP_COUNT``
       read as 65,000 before it saturates and as 0xFFFF more than 400 slips after
       (``slip_count``, 67,291 cycles)
     -
   * - ``full_scale``
     - full-scale symbols turned by 1/8 turn, where the ninth bit matters
     - S2
   * - ``ring``
     - reads and writes to two nodes in a row, passing and short frames, a ring reset of 4
       ring cycles in mid-frame, in a frame to this node and in one that passes it
     - R5, S3
   * - ``resets``, ``resets +seed=2``
     - every reset case of the table below that is not played by ``reset_mid`` or ``ring``
     - R7, R9, S3, S4

Each of the five design changes after commit fb03420 has a test that fails on the RTL of
that commit and passes on the current RTL. The bench runs were made with the testbench built
by Verilator from each RTL, the status crossing with ``scripts/status_crossing.sh``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - change
     - test
     - RTL of fb03420
     - current RTL
   * - ``dm_data`` zero from the reset edge on
     - ``+test=resets`` and ``+test=resets +seed=2``, rst_n with a word in every cycle
     - ``cycle 1078 with dm_valid low dm_data lane 0 expected (0, 0) got (-64, 64)``
     - ``BENCH PASS``
   * - ``ring_out_data`` reset with ``ring_out_valid``
     - ``+test=ring``, ring reset in a passing frame
     - ``ring cycle 1628: ring_out valid 0 data c3, expected valid 0 data 00``
     - ``BENCH PASS``
   * - loop filter with fraction bits
     - ``+test=offsets +case=tests/cases/pull_in_below``, and ``pull_in_above``
     - ``line 301 fexp_freq expected 0008 got 0007`` (``0ef9`` and ``0ef8`` above)
     - ``BENCH PASS``
   * - f updated by isolated valid words
     - ``+test=bubbles +case=tests/cases/every_other``
     - ``line 278 fexp_freq expected 0029 got 0000``
     - ``BENCH PASS``
   * - status capture held from capture to take
     - ``scripts/status_crossing.sh``
     - ``status_crossing: FAIL, 1226 failures``
     - ``status_crossing: PASS``

The loop filter's clamp and the saturation of ``SLIP_COUNT`` are played by ``freq_clamp``
and ``slip_count``, which the testbench adds to the ``offsets`` and ``slip`` runs, so the
bench group above runs them. Both pass against the model in the top's run above
(``tests/cases/freq_clamp: 2040 lines played, 0 mismatches`` and ``tests/cases/slip_count: 67291 lines played, 0 mismatches``). In
``freq_clamp`` the DUT's ``FREQ`` reads back as 0x00001FFF and 0xFFFFE000 at the two clamps, and in
``slip_count`` ``SLIP_COUNT`` reads back as 0x0000FDE8 (65,000) and then 0x0000FFFF.

Block-valid check
-----------------

The unwrap takes ``est_valid`` of copy 4 for positions 1 to 7 and a copy of it delayed by
one cycle for position 0. That is correct only while copies 1 to 7 show the same
``est_valid`` in every cycle and copy 0 shows that of copy 1 one cycle later, because copy 0's
window closes the previous row through the wrap register. ``tb/cr_top_valid_check.sv``
checks this after every edge at which the copies were out of reset, once they have been in
reset.

The check reads ``est_valid`` and a copy's reset inside the DUT, which the sign-off testbench
may not do, because sign-off also runs it on netlists. It is therefore bound into the
testbench only by ``tb/valid_check.sh``, which you run by hand from the repository root. It
builds the testbench with the check and plays every run of ``designs/cr_top.json``, or the
plusargs lines in ``TESTS``. The same script gives the runs from a random start state, in
which every register and memory of the RTL without an initial value starts from a random
value (``+verilator+rand+reset+2``). It was run with ``TESTS`` holding 36 lines: the twelve
plusargs lines of the design file as they stand, and each of them again behind
``+verilator+rand+reset+2 +verilator+seed+2`` and behind ``+verilator+rand+reset+2
+verilator+seed+3``::

    TESTS="$LINES" bash tb/valid_check.sh OUT/vc_all

All 36 runs passed (``valid_check: PASS``), with the check applied in 408 (``clean``) to
68,091 (``slip``) cycles a run.

``tests/cases/valid_check_bad.sh`` feeds copy 0 the valid of copy 7 in the same cycle instead
of through the wrap register. The check then stops ``clean`` at the first valid word after
reset with ``VALID CHECK FAIL est_valid 11111111 after 00000000``.

``tests/cases/case_directives_bad.sh`` plays ``freq_clamp`` with one ``FREQ`` read expected
one unit too low and ``slip_count`` with one repeat count eight lines short. The testbench
rejects both at the read (``expected fe 05 00 00 1f fe got fe 05 00 00 1f ff`` and
``expected fe 06 00 00 fd e8 got fe 06 00 00 fd e0``). Note that a short repeat of whole
periods leaves every line in step, so only the slip count can show it.

Resets
------

``rst_n`` must be low for at least 16 clk cycles and ``ring_rst_n`` for at least 4 ring_clk
cycles. The table gives each reset case and the run that plays it. The runs check every
output in every cycle, and read the registers back after each group of cases.

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - ``rst_n`` alone for 16 cycles in mid-traffic, a word in the first accepted cycle
     - ``reset_mid`` (against the model), ``resets``
   * - ``rst_n`` alone for 16 cycles with a valid word in every cycle, driven at 0.15, 0.4,
       0.65 and 0.9 of the clk period, the words sampled while it is low carrying random data
     - ``resets``
   * - ``rst_n`` alone after an odd and an even number of configuration writes
     - ``resets``
   * - ``rst_n`` a second time, 0 to 63 cycles after the first ends, with ENABLE 0 and
       INIT_FREQ -8192 in the ring registers, so f shows when the reload is in place
     - ``resets +seed=2``
   * - ``rst_n`` held while the ring reads ``FREQ`` and ``SLIP_COUNT`` and writes ``SLIP_THR``
     - ``resets``
   * - ``rst_n`` starting 0 to 47 clk cycles after the last byte of a ``SLIP_THR`` write,
       alternately 0 and 0x400, then two class changes after a bubble with ENABLE 0 and a read
       of ``SLIP_THR``
     - ``resets``
   * - ``ring_rst_n`` alone for 4 cycles in mid-traffic, a read whose first byte meets the
       first ring edge out of reset and a read one idle cycle later
     - ``ring``, ``resets``
   * - ``ring_rst_n`` in mid-frame, in a frame to this node and in one to the next node, and a
       frame cut by the end of a ring reset
     - ``ring``
   * - ``ring_rst_n`` 0 to 9 ring cycles into a configuration write, with the loop running at
       f = -8192
     - ``resets``
   * - ``ring_rst_n`` a second time, 0 to 9 ring cycles after a ring reset ends, then a
       ``FREQ`` read
     - ``resets``
   * - ``ring_rst_n`` for 70 ring cycles while slips are counted, then ``SLIP_COUNT`` read
       with its address byte on the sixth ring edge out of reset
     - ``resets``
   * - both together at their minimum lengths, a word in the first accepted cycle, a read
       whose first byte meets the first ring edge out of reset and a read one idle cycle later
     - ``resets``
   * - both from power-up, from unknown and random state
     - four-state simulation, and the runs by hand from random start states above

A reset that ends starts both crossings at a known point. After ``rst_n`` the status
handshake restarts and its first snapshot carries the reload flag, which flips the update
toggle. A second ``rst_n`` 0 to 63 cycles after the first falls on the clk cycles of that
handshake and of the reload that it starts. The sweep is long, so only runs with an even seed
play it, which is ``resets +seed=2``.

By the ring timing of the interface description, the last byte of a write is sampled one ring
cycle after it is driven, the write commits one ring cycle later and the update toggle flips
one ring cycle after that. The clk side takes the toggle through its two-stage synchronizer
and loads the copies one cycle later, 30 to 33 clk cycles after the ring edge that drives the
last byte. The ``rst_n`` sweep over a ``SLIP_THR`` write starts the 16-cycle reset 0 to 47 clk
cycles after that edge, so both its start and its end fall on each clk cycle of the transfer.
Only runs with an odd seed play it, which is ``resets``. Note that the clk side resets the last toggle value it has seen
but not its synchronizer, so when a reset ends with the toggle flipped, the copies are loaded
in the first cycle out of reset, before the reload. Either way they end up equal to the ring
registers, and the testbench sends no class change until the reload has run.

After ``ring_rst_n`` the toggle flips and the request rises in the first ring cycle, and the
handshake repeats every six ring cycles, so a second ring reset 0 to 9 ring cycles later falls
on each ring cycle of both. The configuration transfer of a write is swept one ring cycle at a
time by the ring reset 0 to 9 ring cycles into a configuration write.

The predictor's stimulus puts every symbol on the axes or the diagonals, one class per word
after the NCO. A class change at f = 0 measures -128 by the lane 0 difference, bubble or not,
so the predicted runs change class only at f = -8192, where the measured frequency stays
beyond the clamp, or while the update of that word is held. The ``SLIP_THR`` sweep therefore
runs with ENABLE 0, and the ring reset sweep with the loop running at -8192. The GAIN copy is
seen through class changes on consecutive valid words from f = 0 until f leaves 0, which takes
one change at GAIN 2 and 0 (f = -32 and -128) and three at GAIN 9 (f = -1).

The testbench holds ``rst_n`` low for exactly 16 sampled clk edges and ``ring_rst_n`` for
exactly 4 sampled ring edges in each case at the minimum length, which are the
specification's minimum low times.

Note that a read of ``FREQ`` or ``SLIP_COUNT`` whose address byte reaches the node in the
first four ring cycles after ``ring_rst_n`` returns 0, the reset value of the snapshot,
because the first snapshot is taken at the fourth ring edge out of reset. The long ring reset
case therefore reads at the sixth edge.

Status crossing
---------------

The status crossing is tested alone by ``tb/status_crossing_tb.sv``, because the check reads
the crossing's request, acknowledge, take strobe and captured registers, which the sign-off
testbench may not do. ``scripts/status_crossing.sh [OUT] [RTL]`` builds it in Icarus from the
RTL in RTL (default ``rtl``), runs it, and exits 1 unless the bench passes. CI runs it as the
step ``status-crossing``.

``clk`` runs at 1 ns and ``ring_clk`` at 10 ns, and the status inputs take new random values
after every clk edge, so that any second capture shows. A capture is the clk edge at which the
acknowledge rises. From then until the ring side takes the snapshot or its request is low, the
captured values must keep what was sampled at the capture, and a snapshot taken while the ring
side sees the clk domain running must equal them. The crossing's ``rst_n`` falls 0 to 79 clk
cycles after a capture, which covers every clk cycle of a transfer of 6 ring cycles, and is
held low for 16 and for 37 cycles, 160 resets in all. Two snapshots must be taken after each
reset. The bench also prints the shortest time from a capture to its take.

.. list-table::
   :header-rows: 1

   * - RTL
     - changes in reset
     - changes at the first capture after a reset
     - shortest capture to take
     - verdict
   * - commit fb03420
     - 1206
     - 20
     - 0.9 ns
     - ``status_crossing: FAIL, 1226 failures``
   * - current
     - 0
     - 0
     - 27.9 ns
     - ``status_crossing: PASS``

The first capture after a reset is the case that a closed gate in reset alone does not cover.
A reset of 16 cycles can end before the ring side has dropped a request from before it, and
that request may still be taken on the acknowledge of the capture before the reset. The clk
side therefore answers no request until it has seen one low since its reset. The shortest
time also shows a second fault of fb03420. After some resets the ring side raised a request
while its synchronizer still held the previous transfer's acknowledge, and then took each
snapshot 7.9 ns after its capture, qualified by the acknowledge before, every 2 ring cycles.
The ring side now takes only once its request has been high for three ring edges, so the
synchronized acknowledge was sampled after the request rose.

``tests/cases/status_crossing_bad.sh`` takes the reset and the arming out of the capture
gate's enable again, and the bench then fails with ``captured values changed ... clk domain
in reset``.

Mutants
-------

Sign-off's mutant group was run on the top with the current testbench and RTL::

    signoff run signoff/cr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT/top_mut

It passed in 758 s with 29 of 30 mutants caught over all modules and 20 of 20 in control
logic (``96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)`` and ``100 %
(at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)``), on the RTL of
commit 27dfc83 and the testbench of b0553d4. The only survivor is survivor 27 below. Five of
the drawn mutants fell on logic that the five function fixes changed (the status crossing's
take strobe and its request, the loop filter's error adder and update adder, and the ring
node's output byte), and the runs caught all five. The copy's mutant group ran again in the sign-off
of the copy for release 1.1 (29 of 30 caught, 18 of 20 in control logic) and left the same
three survivors as its run r08, which are answered below with the top's.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``rtl/cr_multiplier.sv`` line 39, ``cosine_stage19[2]`` stuck at 0 in
       ``window[1] & window[0]`` of digit 1 (survivor 27 of the top's run, in
       ``u_slice6.u_block_derotator``)
     - equivalent, shown over every operand pair by ``model/booth_survivor.py``
   * - ``rtl/cr_status_crossing.sv`` line 80, the request reset to 1 instead of 0
     - caught since the long ring reset of ``resets`` was added, not drawn in the run above
   * - ``rtl/cr_sram_128x64.sv`` line 13, the write enable of SRAM A (stage 7's valid)
       stuck at 1
     - equivalent by the reasoning below (copy's run r08)
   * - ``rtl/cr_block_estimator.sv`` line 78, the reset of ``window_valid`` lost
     - equivalent for every reset of the specified length (copy's run r08)
   * - ``rtl/cr_block_estimator.sv`` line 78, the reset of ``west_valid_stage8`` lost
     - equivalent for every reset of the specified length (copy's run r08)

With the request held at 1 through a ring reset, the clk side captures its snapshot when the
ring reset begins, and the ring side takes that snapshot in its first cycle out of reset. A
fresh one follows only six ring cycles later. In the long ring reset case the snapshot is
then 730 ns old, against the specification's 100 ns. On a copy of the RTL with this mutant
in ``OUT/mut80/rtl``, ``TESTS=+test=resets bash tb/valid_check.sh OUT/mut80/run
OUT/mut80/rtl`` fails with ``ring frame for read hop 0 address 6: expected fe 06 00 00 00 4a
got fe 06 00 00 00 00``, while the unchanged RTL takes its first snapshot at the fourth edge and
returns the count. After a reset of the clk domain the mutant captures its snapshot in the
first clk cycle out of reset, with the same values as the unchanged RTL's, so only the ring
reset tells them apart.

The multiplier mutant changes the sign decision of digit 1 only for the Booth window 111. The
digit's magnitude is zero there, and the mutant selects its complement, all ones, with a
correction bit of 1 in the digit's column. With the inverted sign bit of the partial product,
that adds exactly what the unchanged digit adds. ``python3 model/booth_survivor.py`` writes
out the multiplier's sum bit for bit and compares the mutant with it for every pair of a 9-bit
and a 10-bit operand, at the derotator's 18-bit product (``--width 18``, the default) and at
a full 19 bits. Both runs give ``524288 pairs, 0 differ from the RTL, 0 RTL products differ
from a*b``. ``tests/cases/booth_survivor_bad.sh`` holds the same AND at 1 instead, and the
script then reports ``196224 differ from the RTL`` and exits 1. The sign-off prover did not
decide the mutant within its time, so it stays a survivor of the check.

The delay buffer writes a row at stage 8 and reads it at stage 18, and the write pointer comes
back to a row only after 128 cycles. The extra writes of the SRAM mutant fall in bubble cycles
or reset cycles. A row written in a bubble cycle is read only while that bubble is at stage 18,
with the read enable low and the output forced to zero, and every valid word writes its own
row again before it reads it. No output can show the extra writes, whatever the input.

Without its reset, ``window_valid`` takes ``west_valid_stage8``, which its own reset holds at 0
from the first edge of a reset on. ``window_valid[13]`` is then 0 from the sixth edge on, and a
copy is in reset for at least 16 edges, so the register is 0 when the reset ends, as it is
with its reset. In the same way ``west_valid_stage8`` without its reset takes
``west_valid_stage7``, which keeps its reset, and is 0 from the second edge. While the copy is
in reset, ``est_valid`` reaches only the unwrap, which is in reset in the same cycles, and the
clock gates of the block CORDIC, whose data registers are loaded again before a valid word
uses them. Only an ``rst_n`` shorter than 6 cycles, or 2 cycles for the second mutant, would
show either. Sign-off's prover allows resets of any length and did not prove them
equivalent.

Coverage
--------

All runs together cover 745 of 746 RTL lines (99.9%) and 173 of 174 branches (99.4%) by
sign-off's coverage group on the current testbench, in the mutant run above.

The only point not covered is the default arm of a case in ``rtl/cr_angle_cordic.sv`` (line
33), which no input reaches. The clamp of the loop filter in ``rtl/cr_freq_loop.sv``, which
the run of commit dedcb21 left uncovered, is now reached by ``freq_clamp``.

Four-state and scan simulation
------------------------------

``scripts/four_state.sh`` runs the RTL of the top in Icarus from unknown state through both
resets from power-up, each reset alone and both together, at their minimum lengths, and
checks that no control output is unknown from the first cycle after each reset (40 checks,
all pass). Releasing ``rst_n`` at power-up before the ring domain's first reset left
``dm_slip`` unknown, which led to the specification's power-up order. That case is kept in
``tests/cases/four_state_powerup_order.args`` and fails.

``scripts/scan_shift.sh LEVEL`` flushes a pseudo-random pattern through every scan chain of a
level's final netlist in Verilator, with ``scan_en`` held at 1 and both clocks at 10 ns, and
checks each chain's length and polarity against ``build/LEVEL/reports/scan_chains.rpt``. It
passes the copy's 8 chains (r08). The simulation has no delays, so it says nothing of shift
timing, which sign-off's shift mode covers.

What sign-off leaves open
-------------------------

The sign-off command passes a group with a note where it left part of the question out or
estimated it. The first table holds the notes of the copy's sign-off run on the copy rebuilt
for release 1.1, whose figures equal r15's, with what stands in for each; the second those
of the top's run, read from its ``report.json``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - group
     - note
     - reason, and what covers it
   * - ``rtl``
     - 9 of 11,361 compare points rest on 64 runs of 20,000 random cycles, not on proof
       (``u_block_estimator.east_s1_y[10]`` and ``u_frequency_detector.est_fsum[2]`` to
       ``[9]``)
     - Each is the top bit of a sum of eight sign-extended lane terms (``sum_y`` in
       ``rtl/cr_block_estimator.sv`` and ``sum`` in ``rtl/cr_frequency_detector.sv``). The
       check's last solver call gives up after 3,000 conflicts, a limit that ``patience``
       does not change (it scales minutes; the call takes 6 s), and a cut point cannot help,
       because the check cuts only at loops and macros and these cones have neither.
       ``patience = 40`` and 200,000 random cycles were both tried and left the same nine.
       The same leftover problem, given to ABC by hand with a limit of 1,000,000 conflicts,
       was proven for all nine in 44 s; that is not a sign-off result.
   * - ``equiv``, ``rtl``
     - compared only with ``scan_en`` at 0; ``scan_out`` not compared
     - Scan is inserted after synthesis. ``scripts/scan_shift.sh`` flushes every chain, and
       the ``shift`` mode times it.
   * - ``lvs``, ``drc``
     - the SRAM is a black box taken as its LEF pins; the kit has no LVS deck, so metal and
       vias were traced to the cells' pins and no device was extracted
     - The kit's SRAM has no layout, and ASAP7 ships no LVS deck.
   * - ``drc``
     - the deck ran on 36 of the die's 154 windows; 19,351 markers in 11 rules that stock
       blocks break too are not judged
     - The command samples windows at this size. Other windows can be drawn with
       ``--seed``, which was not done for this release.
   * - ``routing``
     - nets with a non-default rule were held to the LEF's spacing
     - At the top, ``scripts/track_spacing.py`` holds every M6 wire to the wider pitch and
       ``scripts/ndr_spacing.py`` holds the trunk's ``clock_wide`` nets to their rule. The
       copy's only rules are the tree builder's own (twice the spacing on every layer on 132
       root nets), and ``scripts/ndr_spacing.py`` finds them not kept at pin access on M1 and
       M2 (252 pairs); they are kept on M3 to M5.
   * - ``slack``, ``power``
     - paths through the SRAM and its power are estimates, from typical views only
     - The kit's SRAM has a typical view only.
   * - ``power``
     - activity from a run without cell delays, so glitch power is left out
     - The bench runs on the netlist without delays.
   * - ``corners``
     - one set of RC rules serves the slow and the fast corner
     - The kit has one set of extraction rules.
   * - ``ir``
     - static drop with ideal supplies at the copy's M5 pins
     - The top's run feeds the copies from the bumps and gives the block's drop.
   * - ``crossings``
     - the shift mode was not searched; an input timed against a clock is taken as
       synchronous unless a crossing names it
     - Shift mode only moves scan chains. The asynchronous inputs are listed as crossings.
   * - ``electrical``
     - neither Liberty nor the SDC limits fanout
     - Slew and capacitance limits are checked.
   * - ``coverage``
     - 5 points in constant functions, or in code that constants switch off, are not counted
     - They cannot toggle in this configuration.
   * - ``structure``
     - 2 unread inputs, both listed
     - Listed with their reasons in ``signoff/cr_slice.toml``.
   * - ``bench``
     - the copy is tested through the top
     - The top-level testbench drives all eight copies.
   * - ``mutants``
     - survivors 13, 100 and 109
     - Listed under Mutants above.

The top's run (r30) adds these notes; those that it shares with the copy's are answered
above.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - group
     - note
     - reason, and what covers it
   * - ``slack``
     - the copies are timed by the project's Liberty views as given, not flat
     - ``scripts/flat_timing.sh`` times the top with both netlists and both extractions at
       SS, TT and FF in both modes. The views are optimistic at the copies' inputs by about
       a tenth of the delays inside the copy (``doc/design_review.rst``, D10); the top's
       ECO keeps a 40 ps guard there, and flat timing judges.
   * - ``size``
     - cells inside ``cr_slice`` are not counted
     - The copy's own run counts them.
   * - ``lvs``
     - the copies are traced to their pins and not checked inside
     - The copy's own run checks it, on the GDS that the top merges.
   * - ``macros``
     - the SRAM is not placed at this level, so its views were not compared
     - The copy's run compares them.
   * - ``power``
     - each copy counts with the 48.82 mW of its own run
     - The copy's activity comes from its own run of the top's bench.
   * - ``ir``
     - static, with ideal supplies at the 100 VDD and 96 VSS points of ``power.sources``
     - The points are the bumps over the top (``scripts/bump_sources.py``); the drop from
       the bumps to the package is not part of the block.
   * - ``drc``
     - the deck ran on 320 of the die's 1,600 windows; 699,123 markers in 16 rules that
       stock blocks break too are not judged
     - The command samples windows at this size. Other windows were not drawn.
   * - ``crossings``
     - Gray coding, pulse widths and the data's stability are left to the bench
     - The paths between the clocks go through toggle synchronizers and held registers
       (``constraints/cr_top.sdc``); the top's bench runs ``ring_clk`` at 10 ns with a
       random phase to ``clk`` in each test.
   * - ``constrained``
     - ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, with no port budget
     - Each reset enters a synchronizer; the 1 ns bound is written in the SDC with its
       reason.
   * - ``mutants``
     - survivor 27, and 107 controls set aside by rule
     - Survivor 27 is answered under Mutants above.
   * - ``record``
     - 16 figures written to ``runs/signoff.csv`` and not compared
     - The targets are compared in their own groups; the record is for the history.

Known gaps
----------

* The block-valid check, the runs from a random start state and ``model/booth_survivor.py``
  run only by hand. Neither CI nor sign-off runs them, and the sign-off runs start from zeros.
  Gate-level simulation covers random starts in sign-off.
* ``SLIP_CLEAR`` is not written once the count has saturated.
* The reset entry is not pinned to the edges that the specification gives (``dm_valid``,
  ``dm_slip`` and ``dm_data`` from edge a + 4, ``fexp_freq`` and ``fexp_valid`` from a + 5,
  ``ring_out_valid`` and ``ring_out_data`` from ring edge a + 3). The testbench accepts the
  pipeline's word or the reset values for 11 edges after the first low sample of ``rst_n``
  (lines a + 5 to a + 12 in the case files), and idle ring output in the three ring edges
  after a ring reset is first sampled. The zero-while-not-valid rules are checked there too.
* The zero-while-not-valid rules are not applied before the first reset has acted (from edge
  14 in the predicted runs, and in the ring checker once the ring has been reset).
* Whether the clk side loads its copies in the first cycle out of reset when the toggle
  flipped during the reset is not stated in the interface description. The testbench accepts
  both and checks only the state after the reload.
