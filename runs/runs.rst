Runs
====

One row a run that decided something. Timing is at SS with the flow's SDC (5% derates,
30 ps setup uncertainty, ideal clocks before the tree). Area is the placed standard-cell
area without SRAMs and taps. The record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - r01
     - cr_slice
     - 3f4801e (RTL before the CORDIC rework), PHASE_W 10
     - placement
     - -50.4
     - -1,663
     - not run
     - not routed
     - not routed
     - 55,268
     - 6,889
     - 43.7%
   * - r02
     - cr_slice
     - b441a80, PHASE_W 8
     - placement
     - +13.2
     - 0
     - not run
     - not routed
     - not routed
     - 47,538
     - 6,130
     - 42.7%
   * - r03
     - cr_slice
     - ae315db
     - global route
     - +6.1
     - 0
     - +7.2 (FF)
     - 0
     - not routed
     - 49,892
     - 6,393
     - 44.4%
   * - r03a
     - cr_top
     - ae315db (no setup repair at placement)
     - placement
     - -171.5
     - -5,841
     - not run
     - not routed
     - not routed
     - 8,110 of its own
     - 965
     - 4.0% of its rows
   * - r04
     - cr_top
     - the commit that adds the top's stitch
     - placement
     - +20.3
     - 0
     - not run
     - not routed
     - not routed
     - 8,546 of its own
     - 1,009
     - 4.1% of its rows
   * - r05
     - cr_slice
     - the commit that adds this row (scan stitch, detailed route, fill)
     - detailed route, fill, extraction
     - +32.3 (extracted)
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0 (router)
     - 50,257
     - 6,421
     - 44.5%
   * - r06
     - cr_slice
     - r05's layout, sign-off's timing group
     - sign-off timing
     - +32.3 (SS)
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router)
     - 50,257
     - 6,421
     - 44.5%
   * - r07
     - cr_slice
     - 2fe3a02 (outline from measured growth, hold margins 20 and 18 ps)
     - detailed route, fill, GDS, abstract
     - +30.3 (extracted)
     - 0
     - +4.4 (FF, extracted)
     - 0
     - 0 (router)
     - 52,821
     - 6,607
     - 53.3%
   * - r08
     - cr_slice
     - r07's layout, whole sign-off run
     - SIGNOFF PASS
     - +30.3 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router, deck)
     - 52,821
     - 6,607
     - 53.3%
   * - r09
     - cr_top
     - 2578aff (after four failed tries, see its record)
     - detailed route, fill, extraction
     - -47.2 (extracted; +27.4 at global route)
     - -47.2
     - -44.1 (FF, extracted)
     - 0
     - 0 (router)
     - 9,362 of its own (placed)
     - 1,124 (placed)
     - 3.7% of its rows
   * - r10
     - cr_top
     - r09's layout, whole sign-off run, ECO tried, flat timing
     - sign-off fails: slack, electrical, clocks, ir, record
     - -47.2 (SS); flat -40.7
     - -47.2
     - -44.1 (FF); flat -62.2 (SS)
     - 0
     - 0 (router, deck)
     - 9,362 of its own (placed)
     - 1,124 (placed)
     - 3.7% of its rows
   * - r11
     - cr_slice
     - c0e7241 with hold margins of 30 ps, stopped
     - global route
     - -0.9 (global route)
     - not kept
     - not kept
     - 0
     - not routed
     - not kept
     - not kept
     - 54.96%
   * - r12
     - cr_slice
     - c0e7241 with hold margins of 24 ps, lost with its machine
     - detailed route, not finished
     - +7.8 (global route)
     - 0
     - +20.5 (FF, global route)
     - 0
     - not routed
     - as r13
     - as r13
     - as r13
   * - r13
     - cr_slice
     - c0e7241 with hold margins of 24 ps, from an empty build folder
     - detailed route, fill, GDS, abstract
     - +14.3 (extracted)
     - 0
     - +18.6 (FF, extracted)
     - 0
     - 0 (router)
     - 54,639
     - 6,725
     - 54.2%
   * - r14
     - cr_top
     - r13's copy, stopped in detailed route
     - global route
     - +35.5 (global route)
     - 0
     - +10.1 (SS, global route)
     - 0
     - not routed
     - 11,945 of its own (after the tree)
     - 1,443 (after the tree)
     - 78.2% of the core, copies included
   * - r15
     - cr_slice
     - 44ee6ac (hold margins 20 ps, repair targets from stage losses); whole sign-off run
     - SIGNOFF PASS
     - +21.7 (SS)
     - 0
     - +15.9 (FF)
     - 0
     - 0 (router, deck)
     - 53,518
     - 6,643
     - 53.6%
   * - r16
     - cr_top
     - r15's copy, far clock branch, strip straps; stopped in detailed route
     - global route
     - +8.6 (global route)
     - 0
     - -0.4 (FF, global route)
     - 0
     - 434 (router, pass 11, all port to strap on M5)
     - not kept
     - not kept
     - not kept
   * - r17
     - cr_top
     - r15's copy, grid clear of the port pins, ECO in the chain; whole sign-off run
     - SIGNOFF FAIL: hold (1 endpoint), routing rules and DRC after the ECO
     - +100.5 (SS, extracted)
     - 0
     - -0.52 (FF, 1 endpoint)
     - 0
     - 0 (router); 23,668 Min_Area and 613 Corner_Spacing (sign-off's rule check)
     - 11,784 of its own
     - 1,392
     - 78.2% of the core, copies included
   * - r18
     - cr_top
     - 2a883d4, r15's copy, spaced clock nets, refitted RC, ECO keeping the router's patches
     - SIGNOFF FAIL: 1 slew pin, 12 corner-spacing markers after the ECO
     - +42.6 (SS, sign-off)
     - 0
     - +19.8 (FF, sign-off)
     - 0
     - 0 (router); 12 Corner_Spacing (sign-off's rule check and deck)
     - 10,840 of its own
     - 1,312
     - 78.1% of the core, copies included
   * - r19
     - cr_top
     - 62ce23f, the ECO again on r18's route, slew buffers
     - SIGNOFF OPEN: 14 and 12 corner-spacing markers (routing check, deck) after the ECO
     - +42.6 (SS, sign-off)
     - 0
     - +19.8 (FF, sign-off)
     - 0
     - 0 (router); 14 Corner_Spacing (sign-off's rule check), 12 in the deck
     - 10,846 of its own
     - 1,313
     - 78.1% of the core, copies included
   * - r20
     - cr_top
     - dd05518 and 49e6c28, trunk balanced on the spaced clock RC, measured margins, checked
       ECO route
     - SIGNOFF FAIL: port-register skew 66 ps (clocks); routing and deck clean
     - +5.2 (SS, sign-off); flat -43.3
     - 0
     - +19.75 (FF, sign-off)
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,431 with its buffers
     - 1,431
     - 78.2% of the core, copies included
   * - r21
     - cr_top
     - 22a6e0f, balance to the far port registers, top setup guard 40 ps, ECO hold repair
       within the setup margin
     - SIGNOFF PASS; own clock-tree slew check fails on one pin (60.2 ps at SS)
     - +74.9 (SS, sign-off); flat +21.2
     - 0
     - +19.1 (FF, sign-off); flat +16.9
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,373 with its buffers
     - 1,432
     - 78.2% of the core, copies included
   * - r22
     - cr_top
     - bcfae87, r21 to routing; the ECO moves the buffers of a clock hop onto its routed
       crossing's row
     - SIGNOFF PASS; own clock-tree slew check passes (worst 46.6 ps at SS)
     - +74.9 (SS, sign-off); flat +21.2
     - 0
     - +19.1 (FF, sign-off); flat +16.9
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,373 with its buffers
     - 1,432
     - 78.2% of the core, copies included
   * - r23
     - both
     - a075f3b, clean ``make signoff`` from an empty build folder; copy equal to r15, top
       different from its tree repair on (one cell fewer mirrored)
     - copy SIGNOFF PASS; top SIGNOFF FAIL on port-register skew (50.28 ps against 50 ps)
     - top +69.6 (SS, sign-off); flat +21.2
     - 0
     - top +19.5 (FF, sign-off); flat +16.9
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,371 with its buffers
     - 1,432
     - 78.2% of the core, copies included
   * - r24
     - cr_top
     - afd30fb, r22 to placement; one shared repeater chain for the far clock groups
     - SIGNOFF PASS; port registers within 3.9 ps of the mean at SS (at most 50)
     - +64.9 (SS, sign-off); flat +21.2
     - 0
     - +17.5 (FF, sign-off); flat +14.3
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,333 with its buffers
     - 1,415
     - 78.2% of the core, copies included
   * - r25
     - both
     - 94724b5, clean ``make signoff`` from an empty build folder; copy equal to r15 and top
       equal to r24 byte for byte (database and GDS)
     - SIGNOFF PASS at both levels, recorded; ``--release`` PASS at both levels
     - copy +21.7, top +64.9 (SS, sign-off); flat +21.2
     - 0
     - copy +15.9, top +17.5 (FF, sign-off); flat +14.3
     - 0
     - 0 (router, ECO check, sign-off's rule check and deck)
     - 12,333 with its buffers
     - 1,415
     - 78.2% of the core, copies included
   * - r26
     - cr_top
     - 9febf36 (the flow of 94724b5) in a fresh clone, on the copy rebuilt in this session
       (r15's figures); read for correlation
     - ECO route stopped in its ninth attempt, one M3 corner-spacing marker found again from
       the third; correlation 17.9% of 1,753 nets before the ECO
     - +92.7 before the ECO, +65.0 after its repair (SS, flow)
     - 0
     - +9.9 before the ECO (FF, flow)
     - 0
     - 1 marker left in the ECO
     - 12,213 at the tree
     - 1,402
     - 78.2% of the core, copies included
   * - r27
     - cr_top
     - 34f9df7's parent in the working tree: links over 20 um with a rule of five times the
       spacing on M6 and M7
     - global route stopped with GRT-0228 with the rule before it; with the rule after it,
       detailed routing stopped at a tenth of its first pass (about four times r26's time)
     - +137.2 at placement, +32.1 at global route (SS, flow)
     - 0
     - +17.2 (FF, global route)
     - 0
     - not routed
     - 11,969 at global route
     - 1,367
     - 78.1% of the core, copies included
   * - r28
     - cr_top
     - 34f9df7 with the global route's hold margin at 18 ps: M6 at twice its pitch, M2 kept
       from the strips, placement RC fitted on r26; global route and detailed route by hand
     - routed clean, ECO clean after seven attempts; correlation 23.3% of 1,649 nets before
       the ECO (r26 17.9%), 29.9% of 1,425 after it, failed on the ECO rule (9.3% of nets
       changed); sign-off's slack, clocks and routing groups only
     - -77.1 before the ECO, +48.1 after it (SS, flow); +117.5 at placement, +28.3 after the
       tree, -9.6 at global route
     - 0
     - +19.7 (FF, flow, after the ECO)
     - 3 edges over by one after the repair's incremental route
     - 0 (router, ECO check)
     - 11,591 at global route
     - 1,371
     - 78.1% of the core, copies included
   * - r29
     - cr_top
     - 500d288 to be286a7, by ``make signoff`` in a fresh clone, resumed after each fix to
       the global-route stage; the copy unchanged
     - routed clean, ECO clean after four attempts, GDS; SIGNOFF FAIL at the top on
       electrical only (two slew pins), flat timing -8.7 ps; copy SIGNOFF PASS; correlation
       39.6% of 1,729 nets before the ECO; stage margins of r28 predict it within 13.1 ps
     - +112.4 at placement, +20.9 after the tree, +2.8 at global route, +30.1 routed
       before the ECO, +30.3 final (SS, flow)
     - 0
     - +13.1 (FF, routed before the ECO), +19.7 final
     - 0
     - 0 (router)
     - 11,790 final
     - 1,377
     - 78.1% of the core, copies included
   * - r30
     - cr_top
     - b6f81ab by ``make signoff`` in r29's clone and build folder, from the ECO on (a first
       try at 33875ef was stopped in its ECO's tenth attempt); the copy unchanged
     - ECO in two rounds (4 and 7 attempts), GDS; SIGNOFF PASS at both levels (top 29
       groups, setup +52.6 ps, hold +20.1 ps); flat timing pass (+10.2 ps); own checks
       fail on the top's clock slew (one pin, 91.5 ps) and rule spacing (two M4 pairs)
     - +51.2 final (SS, flow)
     - 0
     - +20.1 final (FF)
     - 0
     - 0 (router), 0 judged (deck)
     - 11,802 final
     - 1,379
     - 78.1% of the core, copies included
   * - r31
     - cr_top
     - a45d802 (guard in the flow constraints) in a fresh clone, the copy's build folder
       of r29 copied in; the tree again at d0da59e, the detailed route and ECO at dbc4750
     - routed clean, ECO in two rounds (4 and 4 attempts), GDS; SIGNOFF PASS at the top
       (29 groups, setup +84.7 ps, hold +17.6 ps), the copy's report r30's; flat timing pass
       (+21.2 ps, hold +8.2 ps); own checks fail on the top's clock slew (one pin, 129.8 ps)
     - +79.8 at placement, +24.7 after the tree, -0.6 at global route, -115.5 routed
       before the ECO, +44.3 final (SS, flow, guarded)
     - 0
     - +16.3 final (FF, flow)
     - 0
     - 0 (router), 0 judged (deck)
     - 11,107 final
     - 1,338
     - 78.1% of the core, copies included
   * - r32
     - both
     - e246e21 in a fresh clone with an empty build folder (the copy at e39ee78; e246e21
       changed only the top's path through the tree repair)
     - copy byte for byte r15's; the top through global route, stopped by the detailed
       route's gate (global route more than 10 ps short)
     - +22.4 after the tree, +5.9 routed and -19.7 repaired at global route (SS, flow,
       guarded), on ``eq_valid`` into ``u_slice0``
     - 0
     - +11.3 (FF, global route)
     - 0
     - not routed
     - 10,931 at global route
     - not read
     - not read
   * - r33
     - cr_slice
     - 8f73eff (five function fixes) up to the detailed route, its global route and later
       stages again at 5523fe5; empty build folder
     - routed clean, GDS; SIGNOFF PASS (28 groups, setup +13.9 ps, hold +15.9 ps); own checks
       pass but correlation (54.5%, listed)
     - -1.7 at placement, +0.7 after the tree, +10.2 at global route (second round), +13.2
       final (SS, flow)
     - 0
     - +16.0 final (FF, flow)
     - 0
     - 0 (router)
     - 53,738 final
     - 6,670
     - 53.8%
   * - r33
     - cr_top
     - 27dfc83 (the status crossing's arming) from synthesis with the flow of 5523fe5, the ECO
       and later stages again at 7fd49bb; empty build folder
     - routed clean, ECO in three rounds, GDS; SIGNOFF PASS (29 groups, setup +32.9 ps,
       hold +20.1 ps); flat timing pass (+7.5 ps, hold +16.0 ps); own checks fail on
       correlation at both levels and the top's stage margins (listed)
     - +62.3 at placement, +3.4 after the tree, +25.0 at global route (second round), -21.5
       routed before the ECO, +10.0 final (SS, flow, guarded)
     - 0
     - +20.1 final (FF, flow)
     - 0
     - 0 (router), 0 judged (deck)
     - 10,924 final
     - 1,343
     - 78.1% of the core, copies included
