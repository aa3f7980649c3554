r07: cr_slice on the re-derived outline
=======================================

The copy routed at 44.5% in r05 against the specification's 52%, because its outline was
sized with 1.24 for the growth from the scan netlist to routing, and r05 grew by only 1.05
(6,420.9 um2 routed against 5,831.5 + 263.4 um2). The outline is now derived with the
measured 1.05. Two more changes went into the same run: the hold margins of the tree and
global-route repair rose from 10 ps to 20 and 18 ps, because r05 kept only 2.2 ps at FF after
extraction, and the copy's abstract is now written from the routed block with its extracted
wires, one corner a session. You rebuild it with ``make cts gds abstract LEVEL=cr_slice``.

::

    floorplan: core = ((5831.5 + 263.4) x 1.05 + 561.8 + 73.2) / 0.52 = 13526.5 um2
    floorplan: width 100.008 um, height 135.540 um (502 rows), core 13555.1 um2
    scan stitch: 3613 flops in 8 chains of 451 and 452, 7519 um of links
    grt: routed, setup SS -17.2 ps, hold SS 30.8 ps, hold FF 17.6 ps
    grt: repaired, setup SS 9.0 ps, hold SS 31.8 ps, hold FF 17.0 ps
    drt: 0 violations, 0 antenna nets, 0 open nets, 2107 s on 6 threads
    final: extracted, setup SS 30.3 ps, hold SS 31.6 ps, hold FF 4.4 ps

The higher hold margin doubled the hold buffers (4,516 against 1,946), which is most of the
growth to routing in this run: 6,607.4 um2 against 6,094.9 um2, a factor of 1.084. The
routed utilization is therefore 53.3% and not 52%. The router's violations fell from 6,789
to 0 in 14 iterations, with 2 left on the plateau for the last five.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - core
     - 100.0 x 158.2 um
     - 100.0 x 135.5 um
   * - utilization at placement, routed
     - 42.7%, 44.5%
     - 49.7%, 53.3%
   * - placement WNS at SS
     - +9.1 ps
     - +1.4 ps
   * - setup WNS at SS after the tree
     - +29.5 ps
     - +27.8 ps
   * - global route: usage of M2, M3, M4, M5
     - 30.4, 37.9, 6.6, 5.3%
     - 36.6, 39.8, 9.1, 5.4%
   * - setup WNS at SS, routed, extracted
     - +32.3 ps
     - +30.3 ps
   * - hold at FF: global route, extracted
     - +8.8, +2.2 ps
     - +17.0, +4.4 ps
   * - hold buffers
     - 1,946
     - 4,516
   * - register clock latency at SS, extracted (min, median, max)
     - 241, 282, 297 ps
     - 256, 287, 304 ps
   * - cells without fillers
     - 50,257
     - 52,821
   * - detailed route
     - 25 min, 0 violations
     - 35 min, 0 violations

The copy's timing view at SS gives an insertion delay of 164 ps to 256 ps from its clock
pin (``min_clock_tree_path`` and ``max_clock_tree_path``), which the top's clock trunk uses.

Not reached
-----------

Hold at FF lost 12.6 ps from the global route's estimate to the extraction, so the higher
margin bought only 2.2 ps at sign-off's corner. The estimate's capacitance is 23% above the
extraction on this copy (``doc/correlation.rst``), and the factors that would bring it in
were not applied, because they change every stage of both levels. The utilization misses
52% by 1.3 points for the same reason as r05 missed it by 7.5: the outline is sized before
the hold buffers are known.
