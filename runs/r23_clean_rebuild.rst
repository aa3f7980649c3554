r23: clean ``make signoff`` of commit a075f3b, the top's port skew over by 0.28 ps
==================================================================================

This run was meant to be the release run: one ``make signoff`` from a fresh clone of commit
a075f3b with an empty ``build/``, after the fix to the sign-off script's correlation and
stage-margin steps. The copy came out byte for byte equal to r15 and passed. The top did
not come out equal to r22, and its sign-off failed on the skew of the export's port
registers.

The run
-------

``env SIGNOFF_JOBS=8 make signoff`` in the clone, started at 14:53 UTC, with the stage
thread counts of ``flow/route.mk`` (the copy on 8 threads, the top on 5 up to global route
and 10 after it). The release runs of r15 and r22 used the other cores at the same time
(see Release runs below).

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC)
     - minutes
     - result
   * - copy, synthesis to its abstract
     - 14:53 to 15:40
     - 47
     - database, DEF, GDS, LEF and Liberty with the SHA-256 of r15
   * - top, synthesis to GDS
     - 15:40 to 17:22
     - 102
     - equal to r22 up to ``4_1_cts.odb``, different from ``4_cts.odb`` on
   * - sign-off command and own checks
     - 17:22 to 18:41
     - 78
     - ``signoff: 10 passed, 4 failed``

The whole run took 3 hours 47 minutes.

Where the top differs
---------------------

The logs of the top's tree repair (``4_2_repair``) in r22 and r23 are equal line for line
up to the detailed placer's mirroring step, which reads the same legalized placement in
both (HPWL 255,555.2 um) and then mirrors a different number of cells::

    r22:  [INFO DPL-0020] Mirrored 6241 instances
    r23:  [INFO DPL-0020] Mirrored 6240 instances

The input database, the script and the thread count are the same, and the rebuild of
commit 0eacdb5 had matched r22 byte for byte, so this step of the tool does not repeat in
every run. Every later stage of the top follows from it: the flow's final setup is +69.3 ps
in place of +74.3 ps, the ECO routed 321 nets in place of 335, and the GDS differs. The
copy has the same step and came out equal here.

A rebuild can therefore move the top by a few picoseconds, and every margin of the top has
to cover that. r22 passed the port-register check with 1.8 ps to spare.

Sign-off of the top
-------------------

``signoff run signoff/cr_top.toml -j 8 --record`` in the clone::

    FAIL  clocks       15 of 16 items passed, 563 s
            fail port_skew/func/SS/clk: 0.05028 ns (at most 0.05), fexp_freq[13]$_DFF_P_/CLK at 0.5405, mean 0.4902; 4 of 18 port registers over
    SIGNOFF FAIL cr_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other group passed: setup +69.6 ps at SS, hold +19.5 ps at FF, routing, DRC, LVS and
drop. The clock arrivals at the export's port registers, at SS from sign-off's timing:

.. list-table::
   :header-rows: 1

   * - registers
     - r22
     - r23
   * - ``fexp_freq[1]`` to ``[9]``, ``fexp_valid``
     - 462.0 to 465.4 ps
     - 462.4 to 465.4 ps
   * - ``fexp_freq[0]``
     - 502.3 ps
     - 502.5 ps
   * - ``fexp_freq[10]`` to ``[13]``
     - 538.1 ps
     - 540.5 ps
   * - mean of the 650 ``clk`` registers
     - 490.0 ps
     - 490.2 ps
   * - latest port register from the mean (at most 50 ps)
     - 48.2 ps
     - 50.3 ps

The cause is in the tree, not in the 0.3 ps. The export's port registers sit in the west
margin, 490 um from the clock port, and hang on a branch of their own. The tree's slew pass
(``flow/clock_slew.tcl``) split that branch into four groups and gave each group its own
chain of repeaters from the branch root, 15 to 19 buffers long, which zigzag from channel
to channel over the copies. The chains differ by 76 ps at SS, and the balance puts the mean
of all registers near the middle of that spread, so the latest group sits about 50 ps
after the mean in every build. r24 removes the spread.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan shift
     - pass, 8 chains on the copy and 9 on the top
   * - four-state reset simulation
     - pass, 40 of 40 checks
   * - flat timing
     - pass, 6 of 6 runs, worst setup +21.2 ps (func SS), worst hold +16.9 ps (func FF)
   * - clock-tree slew
     - pass on both levels; copy 57.4 ps at SS, top 46.6 ps at SS
   * - SLVT share
     - pass, 0.43% of 439,460 logic cells
   * - utilization
     - pass, 53.6%
   * - correlation
     - fail (listed): copy 56.7% of 587 nets, capacitance 0.994; top 19.0% of 1,751 nets,
       capacitance 1.022
   * - stage margins
     - copy pass (worst -19.5 ps at global route); top fail (listed), -27.8 and -24.8 ps at
       placement and tree against 69.3 ps routed, global route within 20 ps

Release runs
------------

While the clone was building, ``signoff run signoff/NAME.toml --release`` ran at commit
a075f3b in the kept build folder on r15 and r22, pinned to cores 0 to 6 with ``-j 7``:
``SIGNOFF PASS cr_slice: 29 passed`` in 18 minutes, and ``SIGNOFF PASS cr_top: 30
passed`` in 64 minutes, the record group comparing r22's figures with
``runs/signoff.csv``. In the clone, the copy's release run (``-j 6``, with the locked
limits beside it) also ended in ``SIGNOFF PASS cr_slice: 29 passed``. The top's release
run in the clone was not started, since its recorded run had failed.

CI at the same commit, ``.ci/run`` in a fresh clone with an empty home folder on cores 0 to
4, passed 7 of 7 steps in 1,386 s.
