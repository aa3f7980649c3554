Phase width from the first synthesis
====================================

The copy was synthesized at three values of ``PHASE_W`` with the project's flow
(``make synth LEVEL=cr_slice``, LVT first, SS Liberty, abc for delay at 1000 ps), on the RTL of
commit 3f4801e. Only ``rtl/cr_pkg.sv`` and the generated ``rtl/cr_tables_pkg.sv`` differed.

.. list-table::
   :header-rows: 1

   * - PHASE_W
     - cells
     - cell area (um2)
   * - 8
     - 47,219
     - 5,828
   * - 10
     - 52,917
     - 6,423
   * - 12
     - 58,140
     - 7,003

The plan estimates 28,000 cells for a copy. ``PHASE_W`` = 8 comes nearest and was chosen.
The copy is still 1.7 times the estimate at that value. Most of the area is in the 64
multipliers of the two derotations (four 8 x 10 and four 9 x 10 products a lane), whose width
is set by the 8-bit symbols and the 10-bit rotation table, not by ``PHASE_W``. Function was
neither padded nor cut to move the count. The copy stays inside the sign-off size limit of
56,000 cells.

The top level maps to 5,493 cells of its own at ``PHASE_W`` = 10 against an estimate of
16,000. Its logic (loop filter, NCO, unwrap, ring node and crossings) is small, and the port
buffers and repeaters that the plan counted there come only with placement.

At ``PHASE_W`` = 8 the lane CORDIC has nine decision steps in place of eleven, which also
shortens the stage that limited the first placement at ``PHASE_W`` = 10 (worst slack -50 ps,
from a stage-4 CORDIC register to the θq register).

The same bench passes at ``PHASE_W`` = 8 on the RTL with the cases generated at that width
(``signoff run signoff/cr_top.toml --only design,bench``: 15 of 15 bench items, loop delay
13 cycles, 64 symbols per cycle).
