r06: sign-off timing of the routed cr_slice
===========================================

The routed and filled copy of r05 was given to the sign-off command's timing group::

    signoff run signoff/cr_slice.toml --only timing -j 4 --out build/signoff/slice_timing

The command extracts its own parasitics and times both modes at SS, TT and FF with the
committed SDC, clocks propagated. Every timing check passed::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
        note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed
        note: one set of RC rules serves the slow and the fast corner
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +32.3
     - +154.4
     - +185.2
   * - hold slack, func and shift (ps)
     - +18.2
     - +9.9
     - +2.6
   * - setup slack, shift (ps)
     - +5,665
     - +5,763
     - +5,816
   * - mean clock arrival (ps)
     - 259.8
     - 190.4
     - 152.0

Clock skew reads 50.7 ps, port skew 16.0 ps and the worst clock-pin slew 27.1 ps. The
figures agree with the flow's own extraction of r05 (+32.3 ps setup at SS, +2.2 ps hold at
FF), which gives the first point of the correlation that the specification asks for.

Paths through the SRAMs rest on their typical-only timing view with a 10% derate, so those
figures are estimates. The FF hold margin of 2.6 ps is thin: the plan keeps 4 to 6 ps for the
worse hold that flat timing at the top shows inside a copy, so the next repair of the copy
should hold a larger FF margin.

Not run in this record: the rest of sign-off (function, logic, layout, decks), since there is
no GDS yet; the top's timing, which needs its own tree and routing.

Layout and decks
----------------

``make gds LEVEL=cr_slice`` then streamed the routed copy (``flow/stream_gds.py``, the
platform's layer map and cell GDS read in place, the SRAM kept as an empty abstract), and
sign-off's layout and deck checks ran on it::

    signoff run signoff/cr_slice.toml --only placement,macros,grid,routing,antenna,drc,lvs -j 6

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - key figures
   * - placement
     - PASS 4 of 4
     - check_placement clean, worst tap distance 12.42 um of 30
   * - macros
     - PASS 7 of 7
     -
   * - grid
     - PASS 7 of 7
     -
   * - routing
     - PASS 6 of 6
     - 0 opens of 50,438 signal nets, 0 shorts, 0 router violations, nothing above M5
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lvs
     - PASS 7 of 7
     - 441 ports labelled, 0 shorts, 0 opens, 0 untied wells
   * - drc
     - PASS 3 of 3
     - 0 violations of the 258 rules judged, on 38 of the die's 187 windows; 19,912 markers
       in 11 rules that stock blocks also break are not judged

On the same layout the size, structure and crossings checks pass (47,233 synthesized cells;
structure after the two unread low bits of ``cor_block_phase`` were listed with their
reason). Still not run on the copy: the gate-level runs, equivalence, power and the drop,
and the project checks.
