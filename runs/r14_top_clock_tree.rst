r14: the top on the rebuilt copy, and its register tree
=======================================================

The top was rebuilt on the copy of r13 with the RTL that takes ``est_valid`` from the copy
beside the column, the clock nets kept out of placement repair, the trunk balanced on the
copy's mean register latency (250.4 ps at SS, from its own extraction), and the clock nets
split to the slew limit. The run went through global route and was stopped in detailed
routing, because its tree was replaced before the route ended (below) and the copy was
about to change under it (r15).

::

    make build/cr_top/5_2_route.odb LEVEL=cr_top STAGE_CPUS=0-7 STAGE_THREADS=8

    place_repair: 10 clock nets kept out of the repair
    metric 3_3_repair wns_ps 61.9
    cts: leaf pass 1, registers from 414 to 780 ps, 90th percentile 662 ps, 49 leaves delayed
    cts: block balance pass 9, registers' mean 652 ps, blocks' registers 650 ps (pins 400 + latency 250)
    repair: before, setup SS -60.5 ps, hold SS -192.2 ps, hold FF -121.4 ps
    repair: after, setup SS -13.7 ps, hold SS 21.2 ps, hold FF 17.8 ps
    grt: repaired, setup SS 35.5 ps, hold SS 10.1 ps, hold FF 13.2 ps
    grt: no overflow

Cause
-----

The top's own registers came out of the stock tree builder 414 to 780 ps after the clock
port, with most of the central column near 650 ps, although the column stands beside the
port. The builder balances every sink against the farthest one. The export registers and
the reset synchronizer, 17 flip-flops fixed beside their pins on the west edge, lie 490 um
from the port, and every branch was stretched to their length. The trunk to the copies was
then delayed by 135 ps to meet the column. That insertion is not common to a copy and the
column, so the 5% derates charge it to every link between them in both directions.

Fix
---

Registers more than 100 um from the port in x are taken off the net before the tree is built
and hung on a buffer of their own beside the port. The slew pass then groups them and
drives them through repeaters every 60 um, and the register-tree balance leaves that
branch alone, because its wire brings it near the others' mean. The same placement of r14,
clocked again with the change and repaired (a scratch run of ``flow/cts.tcl`` and
``flow/cts_repair.tcl`` on ``3_place.odb``, two threads):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - r14
     - with the far branch
   * - top registers before balancing
     - 414 to 780 ps
     - 206 to 498 ps (90th percentile 220 ps)
   * - copy pins from the trunk
     - 264 to 266 ps, delayed to 400 ps
     - 272 to 273 ps, delayed to 265 ps
   * - registers' mean after balancing
     - 652 ps
     - 514 ps
   * - setup before and after the tree's repair
     - -60.5, -13.7 ps
     - -32.5, +11.7 ps
   * - hold at SS and FF before repair
     - -192.2, -121.4 ps
     - -192.0, -121.4 ps

A first try hung the branch on the port's net itself. The slew pass does not split a port's
net, so the 17 registers were driven over 490 um of bare wire and, delayed with the register
tree, came 1,086 ps after the port (-150 ps at ``scan_out``, -308 ps of hold at
``fexp_freq``). The buffer of their own and the exclusion from the balance followed.

The worst hold before repair is unchanged, because it lies on the scan paths of the ring
node (``ring_slip_threshold[9]/SI`` on ``ring_clk``), which the tree of ``clk`` does not
drive.

Not reached
-----------

Detailed routing, extraction and sign-off. The ECO and the grid of the top were worked on
in scratch copies meanwhile, and the next top run carries them.
