r05: cr_slice scan chains and detailed route
============================================

The copy's 3,613 scan flip-flops are now stitched into eight chains after global placement,
and the block was carried again through repair, detailed placement, the clock tree and global
routing, then routed in detail on M2 to M5 and filled. You rebuild it with
``make place cts grt route final LEVEL=cr_slice``. Every stage from the tree on runs on six
threads pinned to six cores. Global routing ends without overflow, detailed routing ends
without violations, and timing is met at both corners on the extracted wires::

    scan stitch: 3613 flops in 8 chains of 451 and 452, 7786 um of links
    grt: repaired, setup SS 11.9 ps, hold SS 18.7 ps, hold FF 8.8 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 1497 s on 6 threads
    final: extracted, setup SS 32.3 ps, hold SS 18.3 ps, hold FF 2.2 ps

Stage 5_2 reads ``5_1_grt.odb`` and writes ``5_2_route.odb`` with its DRC and antenna
reports. Stage 6 places the fillers and writes ``6_final.odb``, ``6_final.def`` and the
extracted ``6_final.spef``.

Scan chains
-----------

Stage 3_2 cuts the flops into eight horizontal bands of equal count, the top band for chain 0,
because ``scan_in[0]`` and ``scan_out[0]`` are the top pins on their edges. Inside a band the
flops are taken in 3 um columns from west to east, up one column and down the next. Of the
column widths tried (1, 2, 3 and 5 um), 3 um gave the shortest links, 7,786 um in all or
about 2.2 um a link. ``scan_in[k]`` drives the first flop's SI, each QN drives the next SI,
and the last QN drives the existing ``scan_out[k]`` port buffer, whose TIELO cell is removed.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - scan_out against scan_in
   * - 0 to 4
     - 452
     - true
   * - 5 to 7
     - 451
     - inverted

SDFH has only QN, so the chain inverts at every flop. A bit shifted in on ``scan_in`` is held
true at even positions and inverted at odd ones, and a constant shift pattern therefore
appears as alternating values along the chain. ``reports/scan_chains.rpt`` lists every chain
in shift order with each flop's polarity and place, for a shift simulation. The polarity is
that of the cell's own state, and synthesis may keep that state inverted against the RTL
register. No flop of the copy is named as a synchronizer stage, and the stage stops if a
chain ends on one. ``make check-floorplan`` traces all eight chains from port to port
(``PASS scan_chains 3613 flops in chains``).

Timing with the chains
----------------------

The flow SDC leaves ``scan_en`` free, so every link is timed at 1 GHz and hold repair covers
the shift paths. At global route, 881 of the 1,946 hold buffers sit directly ahead of an SI
pin, on 627 of the 3,613 links. The tree stage needed 1,850 hold buffers against 1,538 before
stitching. The worst hold paths at both corners are now links.

.. list-table::
   :header-rows: 1

   * - at global route, estimate
     - r03, unstitched
     - r05, stitched
   * - placement WNS at SS
     - +13.2 ps
     - +9.1 ps
   * - setup WNS at SS after the tree
     - +30.8 ps
     - +29.5 ps
   * - setup WNS at SS, routed then repaired
     - -14.3, +6.1 ps
     - -13.1, +11.9 ps
   * - worst hold at SS and FF
     - +30.5, +7.2 ps
     - +18.7, +8.8 ps
   * - setup and hold buffers
     - 72 and 1,592
     - 84 and 1,946
   * - cells
     - 49,892
     - 50,257
   * - utilization
     - 44.4%
     - 44.5%
   * - M2, M3, M4, M5 usage
     - 29.9, 36.9, 6.3, 5.0%
     - 30.4, 37.9, 6.6, 5.3%

The modes were timed separately on ``5_1_grt.odb`` with the global-route estimate. With
``scan_en`` held at 0 (func) the figures equal the flow's. On the links at 1 GHz, the worst
setup is +242 ps (the long wires from ``scan_in`` to the first flops), and ``scan_out`` has
+211 ps of setup and +51 ps of hold. With ``scan_en`` held at 1 and the clock at 10 ns
(shift), setup has +5,636 ps and hold +30.4 ps at SS and +9.4 ps at FF. In that mode OpenSTA
times only 594 of the 3,613 SI pins, because an ICG whose SE is held at 1 passes no clock
edge in OpenSTA. Hold does not depend on the period, so the flow's figure on all SI pins
(+8.8 ps at FF) is the one to take for shift.

Detailed route
--------------

The router takes the global route's layers, M2 to M5 for signals and M4 and M5 for the tree,
and leaves M1 to the cells' pins and rails. Stage 5_2 refuses a global route that misses
setup or hold by more than 10 ps. It ran 23 iterations in 25 minutes (2 h 16 min of CPU time,
16.5 GB at peak) and ended clean::

    iteration   0     1     2     3     4 to 19    20    21    22
    violations  6093  668   321   105   103 to 108 63    63    0

From iteration 4 on, every violation lay on M5 between a port's wire and a supply strap. On
the plateau they involved 56 ports (29 ``in_data`` pins at the north edge and 27 ``out_data``
pins at the south edge), and 26 were left at iteration 20. The floorplan spreads the north
and south pins over the M5 tracks, and the M5 straps run to the die edge, so some pins sit
within spacing of a strap end. The router cleared them only in its last pass over
the stubborn tiles. ``check_antennas`` finds no net or pin violation, and every signal net
has wires.

.. list-table::
   :header-rows: 1

   * - layer
     - wire
     - vias up from it
   * - M1
     - 0
     - 153,057
   * - M2
     - 48,365 um
     - 245,693
   * - M3
     - 96,412 um
     - 19,312
   * - M4
     - 21,920 um
     - 3,408
   * - M5
     - 11,981 um
     - 0
   * - total
     - 178,680 um
     - 421,470

The first run of the stage routed to the same end, but stopped afterwards in its own sum of
the wire lengths, and the routed block was lost. The sum was taken out, and the second run
gave the same count of violations at every iteration.

Timing after routing
--------------------

Stage 6 places 300,696 fillers in every flavour, writes the checkpoint and the DEF, and then
times the block twice, first on the estimate from the stored route guides and then on wires
extracted with the platform's OpenRCX rules. One extraction serves both corners. After the
SPEF is read, the constraints are read once more, so that the port budgets count from the
extracted tree.

On the extracted wires, setup at SS gains 21 ps against the estimate, and the registers'
median clock latency falls from 325 ps to 282 ps. Hold at FF falls from +8.8 ps at global
route to +2.2 ps. The worst hold path runs from ``cor_nco_freq[9]`` to
``g_lane[0].u_lane.frequency[9]``, a port with a hold budget of 0 into a register clocked
33 ps after the mean arrival. On the scan links the worst
hold at FF is +5.9 ps, from ``scan_in`` to the head of a chain, and in shift mode +9.5 ps on
the 594 SI pins that OpenSTA times there. The chains still trace from port to port in
``6_final.odb``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r03 global route
     - r05 global route
     - r05 routed, estimate
     - r05 routed, extracted
   * - setup WNS at SS
     - +6.1 ps
     - +11.9 ps
     - +11.1 ps
     - +32.3 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - worst hold at SS
     - +30.5 ps
     - +18.7 ps
     - +18.7 ps
     - +18.3 ps
   * - worst hold at FF
     - +7.2 ps
     - +8.8 ps
     - +4.2 ps
     - +2.2 ps
   * - register clock latency at SS (min, median, max)
     - 274, 324, 343 ps
     - 273, 325, 343 ps
     - not reported
     - 241, 282, 297 ps
   * - clock buffers (and dummy loads)
     - 506 (183)
     - 516 (180)
     - 516 (180)
     - 516 (180)
   * - cells, without fillers
     - 49,892
     - 50,257
     - 50,257
     - 50,257
   * - cell area
     - 6,393.3 um2
     - 6,420.9 um2
     - 6,420.9 um2
     - 6,420.9 um2
   * - utilization
     - 44.4%
     - 44.5%
     - 44.5%
     - 44.5%
   * - wire
     - not reported
     - 245,001 um (first global pass)
     - 178,680 um
     - 178,680 um
   * - DRC violations
     - not routed
     - not routed
     - 0
     - 0

Not run and open
----------------

Hold at FF is met by only 2.2 ps on the extracted wires, against the 10 ps that repair kept
at global route, and the worst paths come from input ports. Sign-off was not run, so it
is not known how its own parasitics and port budgets move this figure. The 4.6 ps between
the global-route stage's hold at FF and the estimate read back after routing was not
explained.

The pins that meet the M5 straps at the north and south edges routed clean only in the
router's last pass. To avoid relying on that, you can keep those pins off the strap columns
or end the straps at the core edge. Both are floorplan changes and were not made here.

The chains were not simulated, so their order and polarity are known only from the
construction and the port-to-port trace. In shift mode OpenSTA leaves the registers behind
the clock gates unclocked, so shift hold is taken from the flow's figures on the SI pins.
Not run: sign-off, GDS, DRC with the kit's deck, LVS, IR drop, the TT corner, and extraction
at a corner of its own for FF. The copy's abstract for the top is written from
``3_place.odb``, so it does not yet carry the routed block's clock latency.
