Integration notes
=================

``cr_top`` is the carrier-recovery block of one polarization, and you place two of them in
the DSP. It is a hardened block of 995.76 by 152.82 um that holds eight copies of the
partition ``cr_slice`` in one row, with the frequency loop, the NCO, the unwrap and the ring
node in a central column. These notes give what you need to place it, clock it, supply it and
read its views. The ports and registers are described in the interface description, the
sizes and the power plan in the floorplan description.

The figures below were read from the views of the routed top of run r17 and the routed copy
of run r15, unless another run is named. The clock arrivals and the port slack come from the
views of the top of run r24, which ``make handoff HANDOFF_RUN=r24_top_r15_copy`` built and
``make handoff-check`` read back at SS, TT and FF with no budget missed. The release run r25
rebuilt both levels unchanged, and its views (``make handoff HANDOFF_RUN=r25_release``) give
the same port and clock-arrival tables, file for file. The floorplan, pins
and keep-outs of r24 are those of r17. Both levels pass the sign-off command on these runs
(see the status in the project's overview).

Pins and budgets
----------------

Place the equalizer north of the block and the demapper south of it, so that the 2,048 data
wires run straight. The data pins of copy p's lanes lie directly above and below copy p, in
lane order from west to east. Every other signal pin is on the west edge, and the east edge
has none.

.. list-table:: Pins of ``cr_top`` by edge (LEF view of run r17)
   :header-rows: 1

   * - edge
     - layer
     - pins, west to east or south to north
     - span (um)
   * - north
     - M5
     - ``eq_data[1023:0]``, with ``eq_valid`` and ``clk`` in the middle
     - x 22.4 to 983.1
   * - south
     - M5
     - ``dm_data[1023:0]``, with ``dm_valid`` and ``dm_slip`` in the middle
     - x 22.4 to 973.3
   * - west
     - M4
     - ``scan_out``, ``scan_in``, ``scan_en``, ``fexp_freq``, ``fexp_valid``, ``rst_n``,
       ``ring_out_data``, ``ring_out_valid``, ``ring_in_data``, ``ring_in_valid``,
       ``ring_rst_n``, ``ring_clk``
     - y 7.7 to 145.1

Each budget is the part of the cycle left to the logic outside the block. It counts from the
clock's mean arrival at the block's own registers (see Clocks), so your launching and
capturing registers are expected to be clocked at that time. The hold budget of every port is
0, which means that nothing outside may change before that clock edge. The block is timed
with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget outside the block
   * - ``eq_data``, ``eq_valid``
     - in
     - ``clk``
     - 450 ps
   * - ``dm_data``, ``dm_valid``, ``dm_slip``
     - out
     - ``clk``
     - 500 ps
   * - ``fexp_freq``, ``fexp_valid``
     - out
     - ``clk``
     - 550 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in[8]``
     - in
     - ``ring_clk``
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[8]``
     - out
     - ``ring_clk``
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - 450 ps, 500 ps
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - asynchronous (see Resets)

``scan_en`` is held at 0 in the functional mode. In the shift mode every port has 4 ns each
way.

Clocks
------

Drive ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) from independent sources. The block
treats them as asynchronous, and every crossing between them goes through its own
synchronizers. ``clk`` enters at the middle of the north edge and ``ring_clk`` at the top of
the west edge. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each clock pin.

The constraints limit the slew on every clock path to 60 ps. ``scripts/clock_slew.sh``
reads the slew at every pin of a level's clock trees (buffers, clock gates, muxes, and the
clock pins of registers, SRAMs and copies) on the extracted layout, in one session for each
corner and mode, and fails where a pin is over the limit. The slew at an SRAM clock pin at SS
and FF is an estimate, because the SRAM's model is typical only.

.. list-table:: Worst clock-path slew of ``cr_slice`` (run r13), the same in both modes
   :header-rows: 1

   * - corner
     - worst slew
     - pin
   * - SS
     - 56.5 ps
     - ``clkbuf_0_clk/A``, the root buffer
   * - TT
     - 41.5 ps
     - ``clkbuf_0_clk/A``
   * - FF
     - 39.0 ps
     - ``clkbuf_sram_u_delay_buffer_g_memory_1_u_sram_u_memory_rclk/A``

The slew is not part of the views, so the table above is still that of the slice of run r13
and gives no figure of the copy of run r15. For the same reason no figure of the top of run r17
is given here. In an earlier run, 35 ``ring_clk`` flip-flops of the top were at 102.8 ps at TT.

Balance your clock tree so that your registers next to the block are clocked at the mean
arrival below. The arrival is counted from the block's clock pin to the clock pins of the
top's own registers, midway between their early and late arrival, on the extracted wires.

.. list-table:: Clock arrival at the top's own registers, from the clock pin (views of run r24)
   :header-rows: 1

   * - clock
     - registers
     - SS mean (range)
     - TT mean (range)
     - FF mean (range)
   * - ``clk``
     - 650
     - 461.0 ps (452.8 to 472.6)
     - 346.3 ps (338.8 to 358.0)
     - 282.0 ps (274.9 to 297.1)
   * - ``ring_clk``
     - 145
     - 600.7 ps (499.1 to 636.1)
     - 461.4 ps (386.2 to 489.4)
     - 381.6 ps (321.9 to 406.8)

Note that the copies' registers, which take ``eq_data`` and drive ``dm_data``, are not
clocked exactly with the top's own. In the flat timing of run r24, the copies' means lie
-1.1 to +4.5 ps from the top's mean at SS, +2.1 to +8.3 ps at TT and +3.9 to +10.5 ps at FF,
with ``u_slice4`` the latest at SS and ``u_slice2`` at TT and FF. Flat timing bounds this difference at 30 ps. The budgets and
the timing views count from the top's own registers, as above.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are
active low and asynchronous at the pins, and each passes a two-stage synchronizer of its own
domain. The block bounds the wire from each pin to its synchronizer at 1 ns and needs no
hold time on either.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - held low for at least
     - the block accepts its first input
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - at edge r + 4, where r is the first edge that samples it high
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - after ring edge r + 2

At power-up, keep ``rst_n`` low until ``ring_rst_n`` has been low for its 4 cycles, because
until its first reset the ring domain holds random configuration that the ``clk`` side
would load. After that, either reset may be applied alone, and the interface description
gives what each one clears. Keep ``ring_clk`` running while ``rst_n`` is applied, because
the configuration is reloaded into the ``clk`` domain over the ring clock within the 256
cycles for which the loop is held after the reset.

Connecting the two blocks
-------------------------

Both blocks of a DSP are the same netlist. Give them the same ``clk`` and the same
``rst_n``, and balance the clock so that the reference registers of both blocks are clocked
together, because any skew between them comes out of the budgets.

``fexp_freq`` and ``fexp_valid`` leave from registers in the west margin and carry one
block's frequency estimate to the other polarization. ``cr_top`` has no input for the other
block's estimate, so the receiving register is yours. The path from one block's ``fexp_``
pins to that register has 550 ps, which must cover the wire, its repeaters, the register's
setup and the skew between the blocks. With the link figure of the floorplan description
(about 250 ps for 450 um of repeated M6 at SS), 40 ps of setup and 30 ps of uncertainty,
that is about 850 um of wire (estimate), so place the receiving register near the west
edges.

The two blocks also sit in the byte-wide register ring on ``ring_clk``. Connect the
``ring_out_`` ports of the node before each block to its ``ring_in_`` ports. Each side of a
ring link has 4 ns of the 10 ns cycle. The blocks are told apart by their position in the
ring, counted from the ring master, not by an address.

Scan
----

In scan shift, ``scan_en`` is high and both clocks run at 10 ns, so you must drive both. The
nine chains enter on ``scan_in`` and leave on ``scan_out`` at the west edge. Switch
``scan_en`` only while the clocks run at the shift period, and hold it low in functional
operation, because the sign-off of both modes holds it constant.

The views carry no chain order, so the chains below are from the scan shift simulation of
run r10.

.. list-table:: Scan chains (scan shift simulation of run r10)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - path
   * - 0 to 7
     - ``clk``
     - 3,698, 3,699, 3,698, 3,693, 3,699, 3,691, 3,691, 3,691
     - through the eight copies from west to east (451 or 452 flip-flops in each), then
       the top's own flip-flops
   * - 8
     - ``ring_clk``
     - 145
     - the ring node and its side of the crossings

Every link runs from a flip-flop's inverting output, so a chain inverts at every flip-flop.
The order and polarity of each chain are written to ``build/LEVEL/reports/scan_chains.rpt``
by the flow.

Supply
------

The block's supply mesh is on M8 and M9, with 1.6 um straps and each rail every 8 um on both
layers, and its supply pins are the M9 straps. M6 and M7 straps of 0.544 um, each rail every
8 um, take the supply down to the copies' M5 pins. Signals use M1 to M7 only. Route nothing
of your own over the block, because its LEF blocks every layer from M1 to M9.

Land your bumps on the M9 straps. The block was analysed with each rail's bumps on a 40 um
grid, the two rails offset by half a pitch, in rows at y = 20, 60, 100 and 140 um. The VDD
bumps stand at x = 22.27 + 40k um (25 columns) and the VSS bumps at x = 42.27 + 40k um (24
columns), each on the nearest stripe of its rail. The list of points is
``signoff/cr_top_bumps.toml``.

The static drop allowed for the block is 3% of the 0.7 V supply per rail. Of that, 0.8% is
inside each copy and 2.2% in the top's grid, from the bumps down. Your grid above the bumps
and the bumps themselves are not part of that budget. The views carry no supply analysis, so
the table gives the sign-off command's static drop of the runs behind the views. The top's
run takes the copies as their abstracts, each drawing its run's power at its supply pins, so
its figures are estimates; ``runs/cr_top_drop.png`` maps them with the worst point ringed.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``cr_slice``
     - 0.8%
     - VDD 0.24%, VSS 0.42% (2.9 mV at a clock buffer of an SRAM's write clock)
     - r15
   * - ``cr_top``
     - 2.2%
     - VDD 1.88% (13.2 mV at ``u_slice6``'s supply pins), VSS 1.08% (7.5 mV at
       ``u_slice7``'s), estimates
     - r24

Thermal-sensor keep-outs
------------------------

Each copy keeps a 10 x 10 um area at its southeast corner free of cells and of M1 to M5,
supply wires included, for a thermal sensor. No pin lies on it. The block's LEF leaves the
eight areas open on every layer up to M5 (implants, M1 to M5 and the cuts between them).
M6 to M9 stay blocked above them, and the block uses M1 to M5 all around them, so the layout
gives a sensor there no route out. How the sensor is placed and connected is still open.

.. list-table:: Keep-outs in the block's coordinates, um (views of run r17)
   :header-rows: 1

   * - copy
     - x0
     - y0
     - x1
     - y1
   * - ``u_slice0``
     - 114.200
     - 6.480
     - 124.200
     - 16.480
   * - ``u_slice1``
     - 228.680
     - 6.480
     - 238.680
     - 16.480
   * - ``u_slice2``
     - 343.160
     - 6.480
     - 353.160
     - 16.480
   * - ``u_slice3``
     - 457.640
     - 6.480
     - 467.640
     - 16.480
   * - ``u_slice4``
     - 632.168
     - 6.480
     - 642.168
     - 16.480
   * - ``u_slice5``
     - 746.648
     - 6.480
     - 756.648
     - 16.480
   * - ``u_slice6``
     - 861.128
     - 6.480
     - 871.128
     - 16.480
   * - ``u_slice7``
     - 975.608
     - 6.480
     - 985.608
     - 16.480

Views
-----

``make handoff`` writes the views of both levels from their routed databases into
``build/handoff/cr_slice`` and ``build/handoff/cr_top``. It reads the routed levels as they
stand and never starts a flow stage. ``HANDOFF_SOURCE`` names another folder that holds
``cr_slice``, ``cr_top`` and ``tech`` as ``build/`` does, and ``HANDOFF_OUT`` another output
folder. The views are built, never committed.

.. list-table:: Views of each level (LEVEL is ``cr_slice`` or ``cr_top``)
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed layout. The top's contains the copy's own layout as the cell
       ``cr_slice``, placed eight times. The SRAM cell ``fakeregfile_128x64`` is an empty
       abstract in both, because the kit has no layout for it, so merge your SRAM's GDS.
   * - ``LEVEL.lef``
     - the abstract: signal pins, the supply pins ``VDD`` and ``VSS``, and a blockage over
       the whole block on every layer it uses, with the keep-outs cut out up to M5
   * - ``LEVEL_keepouts.tsv``
     - the keep-outs, um, with their layers
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written in a session of its own from the functional constraints
       without input drivers
   * - ``LEVEL_CORNER_clocks.tsv``
     - each clock's arrival at the level's own registers, and the register nearest their mean
       with its early and late arrival, timed like the Liberty without a driver on the clock
       pin
   * - ``cr_top_CORNER_ports.tsv``
     - the worst setup and hold slack of each budgeted port group on the routed top
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - the netlist without the physical-only cells (fillers, decaps, taps) for timing and
       simulation, and with them and their supply connections for LVS
   * - ``LEVEL.spef``
     - the final extraction of the level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, evaluated on the routed netlist
   * - ``manifest.tsv``
     - every view with its size and SHA-256, the routed file it comes from with that file's
       date and SHA-256, and the commit (marked ``dirty`` when a tracked file differed from
       it), and the run, which you name with ``make handoff HANDOFF_RUN=r17``

Read the LEF after the kit's technology LEF, and one Liberty corner in each session, or one
for each scene with ``define_corners``. The manifest takes one run name for both levels, so
the copy's views of run r15 are listed under r17 with the top's. Their source dates and
SHA-256 tell the copy's routed files apart. The SRAM has a typical view only, so the timing of
any path through it at SS and FF is an estimate, which the check marks with ``~``.

The SDC files need no helper scripts. Each budget names its reference register's clock pin
with ``-reference_pin``, so read the SDC on the level's own netlist (``LEVEL.v``), with the
copy's views for the top, and take the pin names of the same run, since they change from run
to run. The SDC was read back in a fresh ``sta`` session on the netlist and extraction, and
gave the same setup and hold slack as the session that wrote it, in both modes of both levels
(runs r15 and r17).

``make handoff-check`` reads the LEF and Liberty of each level at each corner as a chip
would, in a session of its own, and places the level in a small wrapper. At the top it also
clocks the wrapper, gives its ports the budgets and times them. It fails when a view is
missing, empty or changed since the manifest, when the LEF and the Liberty disagree on the
pins, when a supply pin is missing, when a keep-out is blocked, or when the flat timing of
the same netlists (``build/flat_timing``, from ``scripts/flat_timing.sh``) is missing or of
another netlist. The views of the copy of run r15 and of the top of run r17 passed it at SS,
TT and FF, with 439 and 2,109 signal pins, ``VDD`` and ``VSS``, and every keep-out (one in
the copy, eight in the top) open on M1 to M5. The check reads the keep-outs only on the layers
of the keep-out table, so the implants over them are not checked. Its tables in
``build/handoff/check`` give three figures for each port group: from the views, from the
routed top with its copies' views, and from flat timing. The flat figure is the worst path of
the group among those that the flat report lists (the worst of the whole block and the worst
across the copies' edge), and it counts the budgets from the mean of every register, the
copies' included, so it reads lower than the others where the copies' later clock counts.

.. list-table:: Port slack at SS in ps: views, routed top, flat (run r24)
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - ``eq_``
     - 96.1, 73.7, 28.9
     - 88.7, 57.8, not listed
   * - ``dm_``
     - 228.8, 258.9, 269.7
     - 113.2, 125.7, 117.4
   * - ``fexp_``
     - 217.3, 249.3, not listed
     - 66.9, 85.7, not listed
   * - ``ring_in_``
     - 5258.5, 5195.9, 5185.3
     - 295.5, 248.5, not listed
   * - ``ring_out_``
     - 5423.5, 5445.0, not listed
     - 277.8, 285.5, not listed

Across the three corners the views read from 32.0 ps below to 62.6 ps above the routed top.
Where flat timing lists a port path, it reads 48.1 to 67.2 ps below the views for the setup of
``eq_`` and 43.8 to 73.2 ps below them for the setup of ``ring_in_``, and 30.3 to 40.9 ps above
them for the setup of ``dm_``. The views and the routed top meet every budget at every corner.
The smallest margin is the hold of ``eq_`` at FF, 23.2 ps on the routed top, 41.6 ps in the
views and 30.3 ps in flat timing. No port path of this run touches the SRAM, so none of these
figures is an estimate.

The views hold each input's setup and hold time as one figure, written by
``write_timing_model`` from the nominal delays, without the SDC's 5% derates, at a sharp input
edge. On the copy of run r29, ``in_valid`` reads -68.2 ps of setup in the SS view, which the
copy timed alone gives exactly with the derates at 1.0 and no input slew; with the derates and
the 55 ps of slew that the top drives into the pin it gives -30.4 ps. A setup figure of a view
is therefore optimistic by about a tenth of the data and clock delays inside the block behind
the pin, plus what the input's slew adds to them; a hold figure is optimistic by the derates'
share and pessimistic by the slew's. The same holds for the top's own views, and it is the
likely cause of the flat figures for ``eq_`` above reading below the views. The top's ECO
times the links into its copies with a 40 ps guard for it (``doc/design_review.rst``, D10). A
chip team that times the block by its views should keep a margin of that size on the block's
inputs and drive them with sharp edges, or time the block flat.
