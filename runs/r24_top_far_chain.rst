r24: one repeater chain for the top's far clock groups
======================================================

The clean rebuild r23 failed sign-off's port-register skew on the top by 0.28 ps: the
export's port registers ``fexp_freq[10]`` to ``fexp_freq[13]`` were clocked 50.3 ps after
the mean of the ``clk`` registers, against 50 ps (``runs/r23_clean_rebuild.rst``). The
cause was the tree's slew pass, which gave each of the far branch's four groups in the west
margin a chain of its own from the branch root. This run gives them one chain.

The fix
-------

Commit afd30fb changes ``flow/clock_slew.tcl``. Of the groups into which a slow clock net's
loads are split, those more than one repeater spacing (60 um) from the driver are gathered
when they lie within 60 um of each other. Each gathering is reached through one chain of
repeaters to its joint centre, and each group's buffer hangs from the end of that chain.
Groups near the driver are driven from it as before.

The copy's tree stage ran again on the new script, since the script is one of its inputs,
and wrote a database with the same SHA-256, because no clock net of the copy is over the
slew target. The copy is therefore still r15, and nothing after its tree stage ran again.

The run
-------

``make gds LEVEL=cr_top`` in the kept build folder, from the top's tree (every stage up to
placement is r22's), with the thread counts of ``flow/route.mk``. A trial of the tree stage
alone in a scratch folder on cores 0 to 4 wrote the same ``4_1_cts.odb`` as the make run.

At the tree's estimate (SS), from ``flow/cts.tcl`` and a timing session on ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - buffers added by the slew pass
     - 167
     - 104
   * - clock nets over 50 ps after its third pass
     - 13
     - 7
   * - far registers' clock arrival (17 registers)
     - 547.6 to 613.0 ps
     - 555.6 to 563.3 ps
   * - latest register after the leaf pass
     - 632 ps
     - 569 ps

The routed top, from the flow's own figures and sign-off's timing at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
     - r24
   * - setup at SS after the ECO (flow's extraction)
     - +74.3 ps
     - +69.3 ps
     - +64.4 ps
   * - hold at FF after the ECO (flow's extraction)
     - +18.9 ps
     - +19.9 ps
     - +17.3 ps
   * - clock buffers
     - 338
     - 338
     - 272
   * - ECO cells, routed nets, route attempts
     - 112 added and 2 moved, 335, 5
     - 112 added and 2 moved, 321, 5
     - 110 added, 339, 7
   * - ``clk`` port registers (sign-off, SS)
     - 462.0 to 538.2 ps
     - 462.4 to 540.5 ps
     - 466.0 to 473.7 ps
   * - mean of the 650 ``clk`` registers (sign-off, SS)
     - 490.0 ps
     - 490.2 ps
     - 469.8 ps
   * - latest port register from the mean (at most 50 ps)
     - 48.2 ps
     - 50.3 ps
     - 3.9 ps at SS, 11.6 ps at TT, 15.1 ps at FF
   * - worst clock-tree pin slew, own check
     - 46.6 ps at SS
     - 46.6 ps at SS
     - 45.4 ps at SS, 40.3 ps at TT, 38.8 ps at FF

The ECO's route met one corner-spacing marker on M3 between two repair-buffer nets of the
south strip (``net7004`` and ``net7210``, at (361.89, 25.48) um) from its fourth to its
sixth attempt; the seventh attempt routed it clean, within the ECO's limit of 12. No clock
hop over a copy was over the ECO's 55 ps, so the ECO moved no buffer (r22 and r23 moved
two).

Sign-off
--------

``taskset -c 0-9 signoff run signoff/cr_top.toml -j 10 --record``, started at 19:54 UTC::

    PASS  clocks       16 of 16 items passed, 502 s

and at 20:29::

    PASS  drc          3 of 3 items passed, 2080 s
    SIGNOFF PASS cr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +64.9 ps at SS and hold +17.5 ps at FF (r22: +74.9 and +19.1 ps), recorded in
``runs/signoff.csv``.

Own checks on r24: ``scripts/clock_slew.sh cr_top`` passed at every corner and mode
(table above). ``scripts/flat_timing.sh`` passed in all 6 corner and mode runs, with worst
setup +21.2 ps (func SS) and worst hold +14.3 ps (func FF, r22 +16.9 ps), and the copies'
registers 4.5 ps (SS), 8.3 ps (TT) and 10.5 ps (FF) from the top's at most, against 30 ps.

``scripts/scan_shift.sh cr_top`` flushed all 9 chains, and ``scripts/slvt_share.sh`` gave
0.43% SLVT (1,881 of 439,422 logic cells). The correlation script gave 17.4% of 1,736 nets
within 10% and a capacitance ratio of 1.006 (listed miss). The stage margins, after the
tree's report stage was run again on r24, gave -22.9, -17.2 and -10.3 ps at placement, tree
and global route against 64.4 ps routed (placement misses by 2.9 ps, listed). ``make
handoff HANDOFF_RUN=r24_top_r15_copy HANDOFF_CPUS=0-4`` and ``make handoff-check`` (2 min
20 s, the copy's views unchanged) built 31 views and read them back at SS, TT and FF with 0
port budgets missed; the smallest margin is the hold of ``eq_`` at FF, 23.2 ps on the routed
top and 41.6 ps in the views (r22: 20.1 and 39.1 ps). The views put the top's ``clk``
registers at 461.0 ps mean at SS, 452.8 to 472.6 ps (r22: 481.1, 453.3 to 529.5 ps).
``runs/cr_top_route.png`` and ``runs/cr_top_drop.png`` are drawn from r24. r24 is not the result of a clean ``make signoff``; the next one, from a
clean checkout of the commit that holds this fix, decides the release.
