Integration notes
=================

These notes are for the chip team that places two ``cr_top`` blocks in the DSP, one for each
polarization. The ports and registers are described in the interface description and the
sizes in the floorplan description.

Placement and supply
--------------------

``cr_top`` is a rectangle of 995.76 by 152.82 um. Its input pins
are on the north edge in lane order from west to east, its output pins on the south edge in
the same order, and the ring, frequency-export, reset and scan pins on the west edge. Place
the equalizer north of the block and the demapper south of it, so that the 2,048 data wires
run straight.

The block routes signals on M1 to M7. M8 and M9 carry its supply mesh, so the chip's bumps
land on it directly: each rail's bumps on a 40 um grid, the two rails offset by half a pitch,
with a bump column over every channel between copies. The block's share of the 3% static
drop is 2.2% in the top's grid and 0.8% inside each copy; the chip's own grid above the bumps
is not part of that budget.

Clocks and resets
-----------------

Connect ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) from independent sources; the block
treats them as asynchronous. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with the clocks running. At power-up,
keep ``rst_n`` low until ``ring_rst_n`` has been low for its 4 cycles, so that the clk side
never loads the configuration registers before their first reset. After that, either reset
may be applied alone; the
interface description gives what each one clears. Keep ``ring_clk`` running while ``rst_n``
is applied, because the configuration is reloaded into the clk domain over the ring clock
within the 256 cycles for which the loop is held after the reset.

Register ring
-------------

Both blocks of a DSP are the same netlist and sit in the byte-wide ring on ``ring_clk``. The
hop count of a frame selects the node, counted from the ring master, so the two blocks are
told apart by their position in the ring, not by an address.

Frequency export
----------------

``fexp_freq`` and ``fexp_valid`` leave from a register in the west margin with 550 ps of the
cycle left outside the block. They are meant for the other polarization's block or for a
combiner of the two estimates, and are not used inside the block.

Scan
----

In scan shift (``scan_en`` high) both clocks run at 10 ns. The nine chains enter on
``scan_in`` and leave on ``scan_out`` at the west edge. Chains 0 to 7 run through the eight
copies from west to east and end in the top's own flip-flops of ``clk``. Chain 8 holds the
ring node's flip-flops and is clocked by ``ring_clk``, so drive both clocks in shift.
Every link runs from a flip-flop's inverting output, so
a chain inverts at every flip-flop; the chain order and polarity are written to
``build/LEVEL/reports/scan_chains.rpt``.

Views
-----

``make abstract LEVEL=cr_slice`` writes the copy's LEF and Liberty at SS, TT and FF. The
top-level views (LEF, Liberty, netlist, SPEF, SDC and GDS) come from the routed top, which is
not built yet.
