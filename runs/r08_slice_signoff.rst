r08: cr_slice signed off
========================

The routed copy of r07 was run through the whole sign-off command,
``signoff run signoff/cr_slice.toml -j 6``, in 19 minutes on six cores. Every check passed
but ``record``, which had no row of this design in ``runs/signoff.csv``. The same run again
with ``--record`` wrote the file and ended::

    SIGNOFF PASS cr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (func)
     - +30.3, +129.7, +170.2 ps
   * - hold slack at SS, TT, FF (func)
     - +31.6, +19.1, +4.7 ps
   * - setup slack at SS (shift)
     - +5,663.7 ps
   * - clock latency, skew, port skew
     - 265, 44, 18 ps
   * - clock slew at the pins
     - 24.6 ps
   * - power on the workload
     - 48.8 mW (21.3 mW of it the two SRAMs, an estimate)
   * - static IR drop
     - 0.39% (2.71 mV) against the copy's 0.8%
   * - DRC markers judged
     - 0 (19,365 in 11 rules that stock blocks break too)
   * - utilization
     - 53.3%

The SRAM paths are timed on the kit's typical-only view with a 10% derate, and the SRAM
power is the 5 mW a macro of the specification plus what its Liberty states, so the figures
that touch the SRAMs are estimates. LVS traced metal and vias to the cells' pins; the kit
has no LVS deck and no device was extracted. The DRC deck ran on 36 of the die's 154
windows.

The mutant run kept 3 survivors, within the bar: ``cr_sram_128x64.sv:13`` (lane 7's write
enable stuck at 1, whose extra writes land in rows that are read only as bubbles) and two in
``cr_block_estimator.sv:78`` (the reset of ``window_valid`` and ``west_valid_stage8`` stuck
off). No test was added for them in this run.

The project's own checks on this copy: ``scripts/scan_shift.sh cr_slice`` passed all 8
chains, ``scripts/utilization.sh`` measured 53.3% within the band of 50% to 54%, and the
correlation and stage-margin checks failed (``doc/correlation.rst``).
