r03: cr_slice clock tree and global route
=========================================

The r02 placement of the copy was carried through the clock tree, timing repair at SS and FF,
and global routing on M2 to M5, with ``make cts grt LEVEL=cr_slice`` on six threads pinned to
six cores. Global routing ends without overflow, setup is met at SS with the routed
estimate, and hold is met at both corners::

    grt: routed, setup SS -14.3 ps, hold SS 19.0 ps, hold FF 4.0 ps
    grt: repaired, setup SS 6.1 ps, hold SS 30.5 ps, hold FF 7.2 ps
    Total          1613489        298402           18.49%             0 /  0 /  0

You rebuild both stages with the same command. Stage 4 reads ``3_place.odb`` and writes
``4_1_cts.odb`` (tree) and ``4_cts.odb`` (repaired and legal). Stage 5 writes ``5_1_grt.odb``,
the congestion dump and ``cr_slice_grt_congestion.png``.

Clock tree
----------

The tree is built at SS alone, in LVT (``BUFx4``, ``BUFx8``, ``BUFx12f``, root ``BUFx12f``),
with leaf clusters of 12 sinks within 25 um and the clock wires at M5's resistance. With the
fast Liberty loaded as well, the builder took its dummy loads from the FF library and stopped
on CTS-0118. The builder placed 482 buffers (27 of them delay buffers) and 183 dummy loads
for 3,613 flops and 68 clock gates.

The four SRAM clock pins are taken off the clock net before the tree and hung on the
free-running register tree afterwards, each through a ``BUFx12f`` of its own beside the pin.
A first attempt that took the nearest leaf buffer's feed put SRAM A behind a lane's clock
gate, which would change function, so only nets that reach the clock port through buffers
alone now qualify. An SRAM clock pin is 25 fF, so its buffer takes about 50 ps at SS, and
the SRAMs arrive at 292 to 302 ps against a register median of 309 ps.

The builder balances the 68 gated branches only coarsely. On the first tree, the groups
behind the gates arrived from 267 to 324 ps and the free-running registers from 305 to
334 ps. The worst setup paths ran from late registers into early groups, and the hold paths
the other way round. Three passes now put a ``BUFx4`` ahead of each gate whose group lies
more than 15 ps before the registers' median (12, 6 and 2 groups, 20 buffers):

.. list-table::
   :header-rows: 1

   * - after the tree, before repair
     - first tree
     - with the groups delayed
   * - setup WNS at SS
     - -30.3 ps
     - -8.3 ps
   * - setup TNS at SS
     - -480.6 ps
     - -31.2 ps
   * - worst hold, SS and FF
     - -61.3, -46.8 ps
     - -52.5, -47.4 ps
   * - hold buffers after repair
     - 1,731
     - 1,538

Repair then takes setup at SS to +30.8 ps (the tree's margin is 30 ps) with 17 buffers and
72 resized cells, and hold to +22.6 ps at SS and +9.6 ps at FF. At FF, 485 endpoints lay
under the 10 ps hold margin: 228 from input ports, the 128 SRAM data inputs and 129 between
registers. The port paths fail because each input has a hold budget of 0 against the mean
clock arrival, while the registers behind them are clocked up to about 35 ps after it.

The timer's own skew (193 ps for setup) is set by the clock gates' enable checks, whose
clock pins sit ahead of their registers, so the figures below take the spread of the
register clock pins at SS instead.

Global route
------------

The first route, with the flat 0.25 adjustment that placement used, ended without overflow,
but put 91% of the demand on M2 and M3 and left M4 and M5 at 4% and 3% of their capacity.
M2 also serves every cell's pin access, so the adjustments were set to 0.50 on M2, 0.35 on
M3 and 0.15 on M4 and M5. The route still has no overflow, and M4 and M5 take a little more:

.. list-table::
   :header-rows: 1

   * - layer
     - usage at 0.25 everywhere
     - usage as set
   * - M2
     - 22.9%
     - 29.9%
   * - M3
     - 32.9%
     - 36.9%
   * - M4
     - 4.0%
     - 6.3%
   * - M5
     - 2.9%
     - 5.0%

The congestion picture (``cr_slice_grt_congestion.png``, the router's map averaged over
2.16 um squares) shows the logic at 50 to 70%. The hottest squares, up to 95%, lie along
SRAM A's east pin edge and SRAM B's west pin edge, where the data pins and their hold buffers
meet. They are partly macro, and no gcell outside the macros and the keep-out overflows. The
floorplan and placement settings were left as they were.

With the routed estimate, setup at SS lost 45 ps against the tree stage. Clock latency rose
by about 15 ps, and the wires lie mostly on M2 and M3, whose resistance is above the average
that placement assumes. Incremental repair (55 buffers, 117 resized cells, 54 hold buffers)
brought setup back to +6.1 ps, short of the 15 ps margin for this stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r02 placement
     - r03 tree, repaired
     - r03 global route
   * - setup WNS at SS
     - +13.2 ps
     - +30.8 ps
     - +6.1 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
   * - worst hold at SS
     - not run
     - +22.6 ps
     - +30.5 ps
   * - worst hold at FF
     - not run
     - +9.6 ps
     - +7.2 ps
   * - register clock latency at SS (min, median, max)
     - ideal
     - 264, 308, 328 ps
     - 274, 324, 343 ps
   * - spread of the register clock pins
     - ideal
     - 64 ps
     - 69 ps
   * - clock buffers (and dummy loads)
     - none
     - 506 (183)
     - 506 (183)
   * - setup and hold buffers
     - none
     - 17 and 1,538
     - 72 and 1,592
   * - cells
     - 47,538
     - 49,782
     - 49,892
   * - cell area
     - 6,129.9 um2
     - 6,384.0 um2
     - 6,393.3 um2
   * - utilization
     - 42.7%
     - 44.3%
     - 44.4%
   * - overflow
     - not routed
     - not routed
     - 0

Not run and open
----------------

Detailed routing, extraction and sign-off timing were not run, so every slack here is an
estimate. The scan chains are still unstitched, so the shift paths and their hold repair are
still to come. Setup at global route is 8.9 ps short of the stage margin, and the 45 ps lost
from the tree to global route is three times what the margins assume. Both must be measured
again after detailed routing before any margin is changed. The hold buffers are 3% of the
cells, and nearly half of the endpoints that needed them are fed from input ports with a hold
budget of 0. The tree kept the builder's
default non-default rules, since ODB-0445 did not occur. The FF Liberty of the RVT simple
cells (version 250407) lacks some XOR, XNOR and half-adder arcs of the SS version (28
warnings STA-1111). These cells were not checked at FF. The TT corner was not loaded.
