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
committed case equals what the generator writes.

Testbench runs
--------------

Every run checks every output in every cycle against the case file that the model wrote, or,
in the ring and reset runs, against the bench's own predictor. All twelve runs together take
about 3 s in Verilator.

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
     - constant offsets across the pull-in range, with a noisy segment near 0.1 turn per symbol
     - R2, S1
   * - ``freq_step``
     - a frequency step; the bench measures the loop delay (13 cycles) from the outputs
     - R4
   * - ``block_step``
     - a phase step inside each block position in turn
     - R3, A1
   * - ``bubbles``
     - bubbles of 1 and 20 cycles at f = 0x0100 and 0x0200, and a bubble after a slip in block 7
     - R6, R8, S4
   * - ``reset_mid``
     - ``rst_n`` pulses of 16 cycles in mid-traffic, a word in the first accepted cycle
     - R7, R8
   * - ``slip``
     - cycle slips, one in block 7
     -
   * - ``full_scale``
     - full-scale symbols turned by 1/8 turn, where the ninth bit matters
     - S2
   * - ``ring``
     - reads and writes to two nodes in a row, passing and short frames, a ring reset in
       mid-frame
     - R5, S3
   * - ``resets``, ``resets +seed=2``
     - each reset alone and both together at the minimum lengths, accesses in the first cycle
       after each reset, resets after an even and an odd number of writes, ``ring_rst_n``
       across a configuration transfer, status reads while the clk domain is in reset
     - R7, R9, S3, S4

Mutants
-------

Sign-off's mutant check passes with 28 of 30 mutants caught over all modules and 20 of 20 in
control logic (run of commit dedcb21). The two survivors were read and not answered by a new
test:

* ``rtl/cr_multiplier.sv`` line 39, the AND of the Booth window's two low bits stuck at 0.
  For the window 111 the mutant marks the digit negative with a magnitude of zero, and the
  complement of zero plus the correction bit is zero again, so the product is unchanged. The
  mutant is equivalent by this reasoning; the check's prover did not decide it in its time.
* ``rtl/cr_status_crossing.sv`` line 80, the request reset to 1 instead of 0. The snapshot
  request then rises one ring cycle earlier after a reset. The specification allows a
  snapshot to be up to about 100 ns old, so no test of the specified behaviour can tell the
  two apart.

Coverage
--------

All runs together cover 731 of 734 RTL lines (99.6%) and 161 of 163 branches (98.8%), by
sign-off's coverage check, which CI runs. Not covered: the default arm of a case in
``rtl/cr_angle_cordic.sv`` (line 33), which no input reaches, and the clamp of the loop filter
in ``rtl/cr_freq_loop.sv`` (lines 134 to 137), which no case drives to the edge of the
pull-in range.

Mutants of the copy
-------------------

The copy's own sign-off run (r08) caught enough of its mutants, with three survivors that
were read and not answered by a new test:

* ``rtl/cr_sram_128x64.sv`` line 13, lane 7's write enable stuck at 1. The extra writes land
  in rows that are written in a bubble cycle, and such a row is read only as a bubble,
  whose output is forced to zero, so no test of the specified behaviour can see them.
* ``rtl/cr_block_estimator.sv`` line 78, the reset of ``window_valid`` and of
  ``west_valid_stage8`` stuck off. During a reset of the clk domain the valid inputs are
  low for 16 cycles, which flushes both through their pipelines, so by this reasoning the
  reset of these two registers cannot be seen. It was not proven.

Four-state and scan simulation
------------------------------

``scripts/four_state.sh`` runs the RTL of the top in Icarus from unknown state through both
resets from power-up, each reset alone and both together, at their minimum lengths, and
checks that no control output is unknown from the first cycle after each reset (40 checks,
all pass). Releasing ``rst_n`` at power-up before the ring domain's first reset left
``dm_slip`` unknown, which led to the specification's power-up order; that case is kept in
``tests/cases/four_state_powerup_order.args`` and fails.

``scripts/scan_shift.sh LEVEL`` flushes a pseudo-random pattern through every scan chain of a
level's final netlist in Verilator, with ``scan_en`` held at 1 and both clocks at 10 ns, and
checks each chain's length and polarity against ``build/LEVEL/reports/scan_chains.rpt``. It
passes the copy's 8 chains (r08). The simulation has no delays, so it says nothing of shift
timing, which sign-off's shift mode covers.

Known gaps
----------

* ``SLIP_COUNT`` saturating at 0xFFFF is not reached by any run (it needs about 65,000 slip
  words).
* The loop filter's clamp at +8191 is not reached by any case.
* The three survivors of the copy's mutant run above have no test of their own.
