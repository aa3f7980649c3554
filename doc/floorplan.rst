Floorplan, clocking and power
=============================

The block is built bottom-up. ``cr_slice`` is hardened once, and ``cr_top`` places eight
copies of its abstract in one row with its own logic in a central column. This page gives the
sizes and the reasons behind them. Figures marked as estimates come before the layout run
that will measure them.

Partition outline
-----------------

The copy is a rectangle at 52% utilization in the routed layout. Its core area is derived
from the first synthesis as

.. math::

   A_{core} = \frac{(A_{synth} + A_{scan}) \times 1.05 + A_{SRAM} + A_{tap}}{0.52}

where A_synth is the synthesized cell area, A_scan the growth from swapping every flip-flop
for its scan twin, 1.05 the growth from the scan netlist to routing (clock tree, repair
buffers, hold buffers) measured on the first routed copy (run r05), A_SRAM the two SRAMs
with their halos and A_tap the tap cells. The first outline used 1.24, the growth seen on
this kit elsewhere, and routed at 44.5%. With 1.05 the core is 100.0 x 135.5 um, and the
copy of run r07 routed at 53.3%, because the higher hold margin of that run doubled the hold
buffers (a growth of 1.084). The width is held at about 100 um so that the row, the neighbor links and the pin
pitch of the north and south edges stay as planned, and the height follows. The derivation
is printed by ``flow/cr_slice/floorplan.tcl`` on every run, so a change of the RTL that moves
the area shows up at once.

Inside the copy the data flows from north to south. The lane front ends sit in the north
part under the input pins, the block phase estimator in the middle, and the block
derotators in the south part above the output pins. SRAM A (lanes 0 to 3) is flush with the
west edge in the upper half, mirrored (MY) so that its pins face east into the core. SRAM B
(lanes 4 to 7) is flush with the east edge in the lower half, in R0 so that its pins face
west, and clear of the keep-out. The SRAMs of neighboring copies therefore never face each
other across a channel, and both have free rows beside their pin edges for the hold buffers
that their 50 ps hold time needs.

A 10 x 10 um keep-out at the southeast corner blocks cells and M1 to M5, supply wires
included, for the thermal sensor that is placed in every copy. No pin lies on it.

.. list-table:: Pin edges of ``cr_slice``
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``in_data`` in lane order west to east, ``in_valid`` and ``clk`` in the middle
   * - south
     - ``out_data`` in lane order west to east
   * - west
     - ``west_*``, ``est_*``, ``cor_*``, ``rst_n``, ``scan_en``, ``scan_in``
   * - east
     - ``east_*``, ``scan_out``

The copy routes M1 to M5. Its grid has rails on M1 and M2 and straps on M5, which cross the
SRAMs' M4 supply pins, and its supply pins are the M5 straps.

Top level
---------

``cr_top`` places the eight copies in one row, west to east in lane order, all in R0,
because a mirrored copy would reverse its lane order. Channels between copies are 10 um. A
central column of 70 um between copies 3 and 4 holds the frequency estimator, the NCO, the
unwrap and the ring node, so no copy is more than about 450 um from it. Strips of 6 um along
the north and south edges hold the port buffers and the clock trunk, and a west margin of
20 um holds the buffers and retiming registers of the ring, export, reset and scan ports.
An east strip of one channel width gives the router a way into copy 7's east pins. On the
placement grid the die is 19.872 + 8 x 104.328 + 6 x 10.152 + 70.2 + 10.152 = 995.76 um wide
and 152.82 um high, two 6.48 um strips taller than a copy.

Each of the north and south edges carries 1,026 pins in about 1,000 um, a pitch of about
0.97 um. The pins of copy p's lanes lie above and below copy p, so every data wire crosses
only the 6 um strip. The top routes M1 to M7 in the channels and strips and M6 and M7 over the
copies, and places repeaters only in the channels, strips and margin.

Clocking
--------

``clk`` enters at the middle of the north edge into one root buffer. The copies' clock pins
are taken off the stock tree, which clocks only the top's own registers, and get a trunk of
their own along the north strip: a binary tree of buffers that splits the row into halves,
quarters and single copies, with a repeater every 120 um or less, so that every copy pin
sees the same wire and buffers (``flow/clock_trunk.tcl``). The register tree is then
evened out at its leaves, because the stock tree left the top's registers, which spread
over 500 um, 180 ps apart. Last, the two branches are balanced so that the top's registers
meet the copies' registers, which sit one insertion delay (taken from the copies' timing
view) behind the copy pins, and the copies' clock is shifted by the setup slack of their
port paths. Flat timing across both levels judges the skew between
copies and the central column, because every ``est_`` and ``cor_`` link starts in one and ends
in the other.

Inside a copy, the SRAM clock pins are cut from the tree while it is built and joined to the
register tree afterwards, so that they are not balanced on a separate macro tree that would
clock them far from their flip-flops. The tree uses the M5 wire figure for its estimates.

``ring_clk`` enters on the west edge and clocks only the ring node and its side of the
crossings in the west margin and central column.

Link budgets
------------

A 450 um link on M6 with repeaters in the channels takes about 250 ps at the slow corner, so
every ``est_`` and ``cor_`` link is one cycle, registered at both ends, and the wrap link from
copy 7 to copy 0 is split by its register in the central column into two links of about
450 um. Neighbor links cross one 10 um channel.

Power
-----

The block draws about 0.35 to 0.45 W at 1.0 GHz, with 5 mW for each SRAM, on about
0.12 mm2, which is 3 to 4 W/mm2. The static drop of 3% per rail is shared out as 0.8% inside a
copy and 2.2% in the top's grid, because the drops of the two levels add.

The top's supply mesh is on M8 and M9, with M6 and M7 straps down to the copies' M5 pins. It
is fed from a bump array with each rail's bumps on a 40 um grid, the two rails offset by half
a pitch, and a bump column over every channel. Sign-off is given these bumps as the supply
sources, and the integration notes state the array.

The mesh is sized as follows (estimate, before the first drop run). At 0.45 W and 0.7 V the
block draws 0.64 A on 0.116 mm2, 5.5 uA per um2, so each bump feeds a 40 x 40 um cell with
about 8.8 mA. For a uniformly loaded mesh fed at points on a square grid of pitch a, the
largest drop is about I R (ln(a / r) + 0.6) / 2π, with I the current of one bump, R the
effective sheet resistance of the mesh and r the radius of the feed (8 um for a 16 um pad),
which gives 0.35 I R here. M8 and M9 have about 0.4 ohm a square. With straps of 1.6 um and
each rail every 8 um on both layers, each layer gives 2 ohm a square and the pair about
1 ohm, so the mesh drops about 3 mV (0.44% of 0.7 V). The M7 and M6 straps, 0.544 um wide
and each rail every 8 um over the copies (every 4 um at first, which took 28% of M6, the
only horizontal layer over a copy), and the via stacks down to M5 are allowed as much
again, which leaves about half of the 2.2% share in hand.

The kit's own figure gives a second, coarser estimate: 1.3% in a top's grid at 1.6 W/mm2 with
each rail's bumps 50 um apart scales with the power density and the square of the bump pitch
to 1.3% x 3.4 x 0.64 = 2.9% at this density on a 40 um grid, if the straps were the same. That
is over the share, so the plan does not rely on the kit's strap density, and the first drop
run at the top decides between the two estimates.

Inside a copy the M5 straps are fed from the top's M6 straps that cross them every few um, so
the current flows a short way down to the M1 and M2 rails. A row segment of 2.2 um between
straps of one rail carries about 3 uA through about 60 ohm of parallel M1 and M2 rail, a drop
of tens of microvolts, so the copy's drop is set by the vias and stays well within 0.8%.
