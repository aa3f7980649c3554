r25: clean ``make signoff`` of commit 94724b5, the release run
==============================================================

One ``make signoff`` from a fresh clone of commit 94724b5 with an empty ``build/``. This
commit holds the shared repeater chain of the far clock groups (commit afd30fb, r24) and
changes nothing after it but documents and run records. Both levels came out byte for byte
equal to the runs they repeat, the copy to r15 and the top to r24, and both end in SIGNOFF
PASS. Release 1.0 rests on this run.

The run
-------

``env SIGNOFF_JOBS=8 make signoff`` in the clone, started at 20:53 UTC, with the stage
thread counts of ``flow/route.mk`` (the copy on 8 threads, the top on 5 up to global route
and 10 after it). The copy's release run and CI used cores 0 to 4 while the top was
building; the top's release run and the hand-off views ran after the top's recorded run.

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC)
     - minutes
     - result
   * - copy, synthesis to its abstract
     - 20:53 to 21:28
     - 34
     - every database from ``2_1_floorplan.odb`` to ``6_final.odb``, and the GDS, with the
       SHA-256 of r15, except ``4_cts.odb``, which has r15's size and other bytes, while
       every stage after it is equal again
   * - top, synthesis to GDS
     - 21:28 to 22:52
     - 85
     - every database from ``2_1_floorplan.odb`` to ``6_final.odb``, the ECO's
       intermediate databases and the GDS with the SHA-256 of r24; the SPEF differs only
       in its ``*DATE`` line
   * - sign-off command and own checks
     - 22:52 to 00:08
     - 76
     - ``signoff: 11 passed, 3 failed`` (the three listed misses)

The whole run took 3 hours 15 minutes (11,676 s). The tree repair's mirroring step, which
did not repeat in r23, gave the same database as in r24 this time; a later rebuild can
still differ there (``runs/r23_clean_rebuild.rst``), and the shared chain keeps the port
registers 46 ps inside the limit where r22 had 1.8 ps.

Sign-off
--------

``signoff run signoff/NAME.toml -j 8 --record`` in the clone, as ``make signoff`` runs it::

    SIGNOFF PASS cr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 520 s
    SIGNOFF PASS cr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures are those of r15 and r24, so ``runs/signoff.csv`` came out unchanged.
The top's port registers of ``clk`` at SS, from the clocks group::

    port_skew/func/SS/clk 0.0038943 ns (at most 0.05), dm_valid$_SDFF_PN0_/CLK at 0.4737, mean 0.4698; 0 of 18 port registers over
    port_skew/func/FF/clk 0.015051 ns (at most 0.05), fexp_freq[1]$_DFF_P_/CLK at 0.3007, mean 0.2856; 0 of 18 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - cr_slice
     - cr_top
   * - setup at SS
     - +21.7 ps
     - +64.9 ps (``eq_valid`` to ``u_slice0/in_valid``)
   * - hold at FF
     - +15.9 ps
     - +17.5 ps
   * - static drop, worst rail
     - 0.42% (VSS)
     - 1.88% (VDD, at ``u_slice6``'s supply pins; estimate, copies as abstracts)
   * - routing rule check and DRC deck
     - 0 judged markers
     - 0 judged markers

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
     - pass, 6 of 6 runs, worst setup +21.2 ps (func SS), worst hold +14.3 ps (func FF); the
       copies' registers 4.5 ps (SS), 8.3 ps (TT) and 10.5 ps (FF) from the top's at most
   * - clock-tree slew
     - pass on both levels; copy 57.4 ps at SS, top 45.4 ps at SS, 40.3 ps at TT and 38.8 ps
       at FF
   * - SLVT share
     - pass, 0.43% (1,881 of 439,422 logic cells)
   * - utilization
     - pass, 53.6%
   * - correlation
     - fail (listed): copy 56.7% of 587 nets, capacitance 0.994; top 17.4% of 1,736 nets,
       capacitance 1.006
   * - stage margins
     - copy pass (worst -19.5 ps at global route); top fail (listed), -22.9 ps at placement,
       -17.2 ps at the tree and -10.3 ps at global route against 64.4 ps routed

The three failing steps are the misses listed in ``signoff/pending``; their figures are those
of r15 and r24.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the clone on the same build, each with its
own ``--out``: the copy's (``-j 5`` on cores 0 to 4) while the top was building, the top's
(``-j 7`` on cores 0 to 6) after the top's recorded run. The record group compares each
level's figures with ``runs/signoff.csv``::

    SIGNOFF PASS cr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The copy's took 1,303 s and the top's 2,779 s.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r25_release HANDOFF_CPUS=7-11`` and ``make handoff-check`` in the
clone, on the release databases, took 334 s together. They built the 31 views of both levels
from commit 94724b5 with no tracked file changed (the manifest names the commit without
``dirty``), and read them back at SS, TT and FF::

    handoff_manifest: PASS, 31 of 31 views present and unchanged
    handoff_check: PASS, views of cr_slice cr_top read back at SS TT FF, 0 port budgets missed; tables in build/handoff/check

The port tables and the clock-arrival tables of the top are equal, file for file, to those
of r24 (``runs/r24_top_far_chain.rst``), so the figures of the integration notes hold for
the release. The smallest margin is the hold of ``eq_`` at FF, 23.2 ps on the routed top and
41.6 ps in the views.

CI at commit 7c0f6be, which differs from 94724b5 only in documents and run records:
``.ci/run`` in a fresh clone with an empty home folder on cores 0 to 4 passed 7 of 7 steps
in 1,205 s, and at commit a2766bb (the README and notes of the release) in 1,095 s.
