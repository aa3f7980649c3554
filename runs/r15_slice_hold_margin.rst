r11 to r15: the copy's hold margin
==================================

The copy was rebuilt on the commit that registers ``in_valid`` in every cycle, with the
fitted pre-route RC of each level and the trees built to the 60 ps clock-path slew limit.
Design review row L8 asks for a hold margin at the copy's port registers that covers the
4 to 6 ps that flat timing at the top takes from them. r08 had +4.7 ps of hold at FF on
extracted wires, from repair margins of 20 ps after the tree and 18 ps after global route.

r11 repaired hold to 30 ps at both steps. It was stopped at detailed routing, because the
hold buffers took the copy to 54.96% utilization with 7,697 hold buffers, out of the band,
and setup at global route read -0.9 ps. Its log was lost with its machine, so only these
figures, noted at the time, remain.

r12 repaired hold to 24 ps at both steps. Its figures up to global route were those of
r13 below, because the flow repeats exactly at a fixed thread count. It was lost with its
machine during detailed routing, so r13 is the same commit and settings run again from an
empty build folder.

r13, ``make cts gds abstract LEVEL=cr_slice STAGE_CPUS=0-7 STAGE_THREADS=8``, 38 minutes
from synthesis to the abstract, 22 of them in detailed routing::

    repair: before, setup SS -40.3 ps, hold SS -63.3 ps, hold FF -44.0 ps
    repair: after, setup SS 1.5 ps, hold SS 42.7 ps, hold FF 22.8 ps
    grt: repaired, setup SS 7.8 ps, hold SS 41.8 ps, hold FF 20.5 ps
    final: extracted, setup SS 14.3 ps, hold SS 39.0 ps, hold FF 18.6 ps
    utilization: cr_slice 54.2% routed, (cells + SRAMs + taps) / core = 7341.3 / 13555.1 um2,
        above the band of 50% to 54% around 52%: FAIL

The tree's repair inserted 5,930 hold buffers (BUFx2 in RVT), 436 um2 of the 591 um2 that
the copy grew from placement to routing. The margin gave 18.6 ps at FF where about 10 ps
were planned, because with the fitted RC the estimate no longer overstates the routed
hold. The lower margin of r15 follows from that.

r15 repaired hold to 20 ps at both steps, and its setup repair worked to the new targets
(the stage's margin, measured as its loss in r13, plus a 15 ps guard: 0 ps after the tree,
10 ps after global route)::

    repair: after, setup SS 0.6 ps, hold SS 36.6 ps, hold FF 18.8 ps
    final: extracted, setup SS 21.2 ps, hold SS 35.5 ps, hold FF 15.6 ps
    utilization: cr_slice 53.6% routed ... within the band of 50% to 54% around 52%: PASS

The copy was built a second time from floorplan on, because a settings file of the level
changed and changed back while the top's run started. Every figure of the second build
equals the first, so both are r15 here.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (margins 20, 18)
     - r13 (margins 24, 24)
     - r15 (margins 20, 20)
   * - setup at SS, extracted
     - +30.3 ps
     - +14.3 ps
     - +21.2 ps
   * - hold at FF, extracted
     - +4.7 ps
     - +18.6 ps
     - +15.6 ps
   * - hold buffers (the flow's count)
     - 4,516
     - 6,205
     - 5,086
   * - routed utilization
     - 53.3%
     - 54.2%
     - 53.6%
   * - mean register latency in the abstract (SS, TT, FF)
     - not written
     - 250.4, 187.2, 151.7 ps
     - 250.3, 187.1, 151.6 ps
