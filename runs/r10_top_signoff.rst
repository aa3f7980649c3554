r10: cr_top sign-off, ECO and flat timing
=========================================

The routed top of r09 (try e) was filled and extracted by ``flow/route_final.tcl``, streamed
to GDS with the copy's GDS merged in, and run through the whole sign-off command. The run
used ``signoff/cr_top_pre.toml``, a copy of ``signoff/cr_top.toml`` under another name,
equal to it line for line, so that its output went to a folder of its own while the ECO
below was tried. The top is not signed off.

::

    drt: 0 violations, 0 antenna nets, 0 open nets, 3730 s on 6 threads
    final: estimated, setup SS 27.2 ps, hold SS 12.8 ps, hold FF 15.5 ps
    final: extracted, setup SS -47.2 ps, hold SS -18.6 ps, hold FF -44.1 ps

Detailed routing stayed at about 460 violations from its 4th to its 22nd iteration, every one
on M5 at the north and south die edges, between the 2,048 lane pins and the M5 straps that
run out to the edge, and cleared them all in its 23rd pass, after 62 minutes.

Sign-off
--------

::

    SIGNOFF FAIL cr_top_pre (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 48 minutes on six cores, 2,893 s of it in the DRC deck. Power on the workload
is 399.3 mW for the whole block (each copy with its own run's power; the SRAMs' part is an
estimate). ``levels`` passes on the copy's run r08.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, size, design, structure, equiv, rtl, crossings, placement, macros, grid,
       routing, parasitics, corners, sdc, constrained, exceptions, lvs, bench, gatesim,
       coverage, mutants, power
     - pass
   * - slack
     - setup -47.2 ps at SS (``u_slice0/est_valid`` to the enable of
       ``u_unwrap.u_input_gate``); hold -44.1 ps at FF, 374 endpoints, worst into the
       ``cor_`` pins of ``u_slice4``, the copy beside the column
   * - electrical
     - 23 pins over the 320 ps slew limit at SS, worst 456 ps on a repair buffer of a long
       strip net
   * - clocks
     - 35 ring_clk clock pins at 102.8 ps of slew at TT against 60 ps
   * - ir
     - VDD 10.2% (south strip under copy 3), VSS 2.45% (in copy 7), against 2.2%
   * - drc
     - pass: 0 judged; the deck ran on 320 of the die's 1,600 windows, and 389,527 markers
       lie in 17 rules that stock blocks break too
   * - record
     - no row of the top in ``runs/signoff.csv``

The crossing entries of the top were written from the command's own drafts after a first
run on the global-route database: the update toggle and the status handshake bits as
synchronizers, the clk domain's reset as the ring side sees it, and the configuration and
status words as data qualified by those synchronizers. All seven items pass.

The hold misses at FF come from the extraction: global route kept +15.5 ps at FF, and the
extracted wires brought the top's register tree about 100 ps earlier against the copies,
whose timing views carry their own extracted tree. The VDD drop has a layout cause: with the
M6 straps 8 um apart, the south strip under each copy gets its VDD strap at y = 6.27 um,
over the copy's edge, while the strip's M5 stubs stop at the copies' halo at 5.4 um. The
strip's rails are then fed along M1 and M2 from the channels, 100 um away.

ECO
---

``flow/eco.tcl`` opened ``6_final.odb`` with its extracted SPEF, took out the fill, locked
every placed cell, and repaired hold with a 10 ps margin: 29 buffers. Setup repair on the
same database crashed twice (signal 11), with and without buffering, on the clock gate's
enable check, so it was taken out of the script. Its detailed route then started over on
every net of the top, with 175 violations at half of its first pass after 15 minutes, and
was stopped, because a full route takes about an hour. The ECO is not part of the GDS
chain in this release.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.sh cr_top``
     - 9 chains passed: chains 0 to 7 of 3,691 to 3,699 flops through the eight copies and
       the top, chain 8 of 145 ring_clk flops
   * - ``scripts/four_state.sh``
     - 40 checks passed (RTL)
   * - ``scripts/slvt_share.sh``
     - 0.54% SLVT (2,379 of 437,677 logic cells, top and eight copies)
   * - ``scripts/utilization.sh``
     - the copy at 53.3%, within 50% to 54%
   * - ``scripts/flat_timing.sh``
     - 6 of 6 sessions fail: setup -40.7 ps at SS (func), +114.5 ps at TT, +183.3 ps at FF;
       hold -62.2, -51.7 and -51.4 ps at SS, TT and FF
   * - ``scripts/correlation.tcl`` on the top
     - 9.8% of 1,782 nets within 10% in delay, capacitance 1.216 of extracted
   * - ``scripts/stage_margins.py cr_top``
     - placement, tree and global route predict the routed -47.2 ps with errors of +52.4,
       +50.8 and +59.6 ps

The flat run read both levels' netlists and the command's SPEF of each, with the copies'
SPEF by instance path, one corner and mode a session. It shows what the top's run, timed
with the copies' views, cannot: on the extracted wires the copies' registers sit 102 to
128 ps after the top's (566 to 592 ps against 464 ps at SS), since the trunk was balanced
on estimates and on the midpoint of the copy view's insertion delays (review row T3).

Next
----

Balance the trunk on extracted or flat figures and the copy's measured register latency;
give each strip straps of both rails; take the placement repair buffers off the clock nets
before the tree; then route again and rerun sign-off. The ECO needs a detailed route that
keeps the existing wires.
