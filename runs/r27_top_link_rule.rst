r27: a non-default rule of wider spacing on the top's links
===========================================================

r26 showed the top's M6 links split into a lone group and a packed group of extracted
capacitance (``runs/r26_top_correlation_diagnosis.rst``). This run gave every signal net of
the top whose pins lie more than 20 um apart a non-default rule of five times the default
spacing on M6 and M7, two free tracks either side, so that a link between two others would
carry 0.109 fF/um and a lone one 0.095 by the kit's extraction rules. It was stopped in
detailed routing.

The run
-------

The top from synthesis in the build folder of this session, on the copy of r26, with the
rule created and assigned in ``flow/route_global.tcl`` before global routing, and a first
try at the placement RC (18.6 ohm/um from r25's resistance ratio of 1.74, and 0.125 fF/um).
Placement and the tree ran on 5 threads.

Global routing with the rule stopped at once::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (637, 114) usage=65439 limit=3300

A usage of 65,439 is a negative count read as unsigned. Trials on the same tree checkpoint
in a scratch folder (``global_route`` with 1 and 50 congestion iterations):

.. list-table::
   :header-rows: 1

   * - rule on the links over 20 um (2,062 nets)
     - result
   * - none
     - 209 overflowing edges after one iteration, none after 50 (M2 demand 91,478)
   * - 3 times the spacing on M6 and M7
     - M2 demand 141,192, edges of capacity 3 at a usage of 202; after 50 iterations the
       router disabled the rule on 7 nets (GRT-0273) and began again
   * - the same with widths, with every layer named, or in um
     - the same figures to the edge
   * - 5 times the spacing on M6 and M7, or on M2 to M7
     - GRT-0228
   * - 5 times the spacing on the 1,229 nets over 100 um
     - GRT-0228 at the same edge

So this global router counts a rule on M6 and M7 against other layers as well. Given after
global routing instead, before the detailed router, the rule left global routing as it was
(no overflow, 2,177 nets given the rule), and an incremental global route after moving 40
drivers of such nets, as the ECO does, ran without error. The detailed router then took 13
minutes for the first tenth of its first pass on 5 threads, where r26 took 1 minute 40 s
on 10 threads, and used 14 GB. At about four times the processor time of r26's 40 minutes
the run could not finish in the time it had, and it was stopped.

OpenROAD's ``estimate_parasitics`` was tried on the copy's global-route checkpoint with two
rules on ten long nets: five times the spacing left the estimate of each net unchanged, and
twice the width halved its resistance. The estimate therefore reads a rule's width but not
its spacing.

What followed
-------------

Wider spacing is given to every M6 wire instead, by laying M6's tracks at twice the pitch
(r28). Trials of blockages on every other M6 track over the copies were given up, because
the global router counted each blockage against its neighbouring tracks too: it left M6
with 39% of its capacity whether one track in two or one in three was blocked, and moved
the links to M3 and M4, whose demand doubled.
