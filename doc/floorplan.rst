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

``clk`` enters at the middle of the north edge into one root buffer, which drives three
branches:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - built by
   * - register tree
     - the top's registers in the central column and the strips beside it
     - the stock tree builder, then ``flow/clock_slew.tcl`` and the leaf balance
   * - far branch
     - the export registers and the reset synchronizer in the west margin, about 490 um
       from the root
     - a buffer beside the root and repeaters every 60 um (``flow/cts.tcl``)
   * - trunk
     - the eight copies' clock pins
     - a binary tree along the north strip (``flow/clock_trunk.tcl``)

The far branch is taken out of the stock tree because the builder otherwise stretches every
branch to the length of the farthest sink. With the west margin's 17 registers in it, the
column's registers came 650 ps after the port (run r14), against about 210 ps without them.
The far branch's own wire brings its registers to about 500 ps, close to the mean of the
others, so it is never delayed.

The trunk splits the row into halves, quarters and single copies, with a repeater every
80 um or less, so that every copy pin sees the same wire and buffers. Every clock net whose
estimated load slew at SS is over 50 ps is split into groups of at most 20 um, each behind a
buffer, with repeaters every 60 um, so that the tree meets the 60 ps clock-pin slew limit at
SS with room for extraction. Far groups that lie within 60 um of each other share one chain
of repeaters to their joint centre, and each group's buffer hangs from its end. With a
chain for each group, the far branch's four groups arrived up to 76 ps apart at SS, and
the latest export registers came 48.2 to 50.3 ps after the mean against the 50 ps of the
port-register check (runs r22 and r23); with the shared chain they lie within 8 ps of each
other at the tree's estimate (run r24). Clock buffers that the builder put over a copy are moved to its
edge first, so a repeater hop over a copy runs 103 to 111 um, from the channel on one side to
the channel on the other, and crosses on M6 above the copy's obstructions. Where the router
finds no free M6 track at the buffers' row, the hop's route leaves the row; the ECO then
moves both buffers onto the row of the routed crossing when the extracted load slew at SS is
within 5 ps of the limit (run r22: one hop, 60.2 ps before and 42.4 ps after). The trunk, the balance chain and the repeaters are routed at twice the default
spacing on M4 to M7. At the default spacing the trunk's coupling was four times its ground
capacitance, and its extracted delay to the copies ran 20 to 48 ps past the estimate (run
r17). Twice the width as well broke the rectangle-only rule of M4 and M5 at every via.

Last, the register tree is delayed at its root, one BUFx12f a pass, until the mean clock
arrival at the top's registers meets the copies' registers, which sit one mean register
latency behind the copy pins. That latency is measured on the copy's own extraction at each
corner and written with its timing views (``abstract/cr_slice_SS.latency``). The copy pins
are timed with the RC of the spaced clock nets (16.1 ohm/um and 0.118 fF/um, fitted on their
extraction), and the register tree with the M5 figures, because each matched its own
extraction within a few ps. Both means are also taken at least to the middle of the far
branch's spread, whose registers are the export's port registers and must lie within 50 ps
of the mean, so the trunk is delayed as well where the far branch is the latest. The port
budgets of both levels count from the same mean. Flat timing across both levels judges the
skew between the copies and the central column at every corner and mode, because every
``est_`` and ``cor_`` link starts in one and ends in the other.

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

Routing of the links
--------------------

The top routes its links over the copies on M6, the only horizontal layer there, and up
and down on M7. M6 is laid at twice its pitch, 0.128 um, by the top's global-route stage
(``link_track_layer`` and ``link_track_spread`` in ``flow/cr_top/settings.tcl``), so no two
wires on M6 lie on neighbouring tracks. At the default pitch a link's capacitance depended
on whether the detailed router happened to put it beside others. On the routed top of r26,
974 nets ran over 80% of their length on M6, and their extracted capacitance fell into two
groups, a lone link at 0.10 to 0.11 fF/um and a link between two neighbours at 0.17 to
0.19 fF/um. The kit's extraction rules give an M6 wire 0.095 fF/um alone, 0.111 with a
neighbour on one side and 0.127 with neighbours on both sides at twice the pitch, against
0.267 fF/um between two neighbours at the default pitch. One capacitance for the layer
then serves every link within about 14%.

The wider pitch costs half of M6's tracks. M6 carried 16% of its routing capacity at
global route in r26, so the halved layer carries about a third, and the global router is
given the halved capacity by a layer adjustment of 0.5, since it counts capacity from the
layer's own pitch. On the routed top of r28 the links on M6 formed one group, 0.101 to
0.120 fF/um, no two M6 wires ran side by side closer than one free track
(``scripts/track_spacing.py``), and the detailed router took 50 minutes with no
violation left, against 40 minutes in r26. The copies' straps on M6 take their place as before. A non-default rule
of wider spacing on the links was tried first (run r27). The global router counted a rule
on M6 and M7 against M2 as well, so that M2's demand rose by half and single gcell edges
of capacity 3 read a usage of 202, and at five times the spacing it stopped with
GRT-0228. With the rule given after global routing, the detailed router took 13 minutes
on 5 threads for the first tenth of its first pass, where r26 took under 2 minutes on 10
threads, about four times the processor time, and the run was stopped there. OpenROAD's
``estimate_parasitics`` reads a rule's width but not its spacing, so either way the layer's
capacitance has to come from the routed links.

The strips are kept free of long runs on M2. Repeater hops along the strips ran 80 to
160 um on M2 in r26, at about twice the resistance of M4, because the global router puts a
segment on the lowest layer with room and offers no lowest layer for a single signal net.
The global-route stage therefore takes all of M2's capacity away in both strips
(``strip_layer_adjustment``), between the core's edges and the copies, so the hops run on
M4 and M6. Cells in a strip still reach their pins on M1 and M2. In r28 the long nets with
more than half their route on M2 fell from 166 to 45, and their M4 route rose from 32 to
76 mm. On M4, at its own pitch, the hops lie side by side, and their capacitance falls
into two groups as the M6 links did, which the next rebuild must answer in the strips.

Power
-----

The block draws about 0.35 to 0.45 W at 1.0 GHz, with 5 mW for each SRAM, on about
0.12 mm2, which is 3 to 4 W/mm2. The static drop of 3% per rail is shared out as 0.8% inside a
copy and 2.2% in the top's grid, because the drops of the two levels add.

The top's supply mesh is on M8 and M9, with M6 and M7 straps down to the copies' M5 pins. It
is fed from a bump array with each rail's bumps on a 40 um grid, the two rails offset by half
a pitch, and a bump column over every channel. Sign-off is given these bumps as the supply
sources, and the integration notes state the array.

.. list-table:: Straps of ``cr_top``
   :header-rows: 1

   * - layer
     - width, um
     - pitch of a rail, um
     - covers
   * - M5
     - 0.12
     - 2.16
     - the top's rows, up to the copies' halo
   * - M6
     - 0.544
     - 8
     - everything, VSS at 2.27 um and VDD at 6.27 um plus multiples of 8
   * - M6 strip straps
     - 0.288
     - one a strip
     - VDD at 4.27 um over the south strip, VSS at 148.55 um over the north strip
   * - M7
     - 0.544
     - 4
     - everything
   * - M8
     - 1.8
     - 6
     - everything
   * - M9
     - 2.0
     - 8
     - everything, on the bumps' columns

The top's own cells are fed through their rows' M5 straps, which must meet an M6 strap of each
rail. In the channels, the column and the west margin the M5 straps run the full height and
cross both rails every 4 um. In a strip they run only from the core's edge to the copies'
halo, about 4.9 um, so the M6 pitch alone gives the south strip VSS (2.27 um) but no VDD, whose
strap at 6.27 um lies over the copies' edge, and the north strip VDD but no VSS. Each strip
therefore gets one narrow M6 strap of the missing rail, 4.0 um in from the core's edge
(``strip_strap_offset``). Without it the strip's rails are fed along M1 and M2 from the
channels, about 100 um away. The two strip straps take about 6 of the 101 M6 tracks of a
strip, and nothing is added over the copies, whose M6 tracks carry the links to the column.

The drop is set by the mesh. A copy draws 48.8 mW (its own sign-off run r08), 70 mA at
0.7 V, and the top's own cells about 9 mW. A bump of each rail then feeds about 5.7 mA. M6 to
M9 in parallel act as a sheet of about 1 ohm per square, so the drop from a bump to the far
corner of its 40 um cell is a few mV, and the vias and the copies' M5 pins add the rest.

.. list-table:: Static drop at TT, 0.7 V, scratch estimate on the placed r14 netlist
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - grid of r09: M7 to M9 at a pitch of 8 um, M8 and M9 1.6 um wide, no strip straps
     - 2.58% (18.1 mV) in the south strip under copy 3
     - 2.27% (15.9 mV) at ``u_slice7``
   * - this grid
     - 1.85% (13.0 mV) at ``u_slice6``
     - 1.06% (7.5 mV) at ``u_slice7``

Both rows are estimates from OpenROAD's ``analyze_power_grid`` with the bumps as sources,
the layer and via resistances of the top's pre-route RC (M8 and M9 from the OpenRCX rules),
each copy drawing its r08 power at its supply pins and the top's cells at an activity that
gives 8.9 mW. The placement was not repaired or routed, and the copies' inside is not
included. With this grid the strips' worst drop falls from 18.1 to 2.7 mV on VDD and from
13.3 to 5.4 mV on VSS, so the worst point is a copy's pins, with 0.35% left under the top's
2.2%. On the r14 database after the clock tree, with this grid drawn in place of its own and
the top's cells at 16 mW, the same estimate gives VDD 1.86% (13.0 mV at ``u_slice2``) and
VSS 1.07% (7.5 mV at ``u_slice7``). The drop map is drawn by ``scripts/drop_map.py`` from
the tool's voltage files. Sign-off's own drop on the routed top replaces these figures: on
runs r22 and r24 its IR group gives VDD 1.88% (13.2 mV at ``u_slice6``'s supply pins) and VSS 1.08%
(7.5 mV at ``u_slice7``'s) against the top's 2.2%, drawn for r24 in ``runs/cr_top_drop.png``
(``klayout -b -r scripts/drop_map.py -rd ir=build/signoff/cr_top/ir -rd
png=runs/cr_top_drop.png -rd title="cr_top r24"``), where the worst point of each rail is
ringed. The copies enter that run as their abstracts, each drawing its own run's 48.8 mW
at TT at its supply pins, so these figures are estimates.

Inside a copy the M5 straps are fed from the top's M6 straps that cross them every few um, so
the current flows a short way down to the M1 and M2 rails. A row segment of 2.2 um between
straps of one rail carries about 3 uA through about 60 ohm of parallel M1 and M2 rail, a drop
of tens of microvolts, so the copy's drop is set by the vias and stays well within 0.8%.
