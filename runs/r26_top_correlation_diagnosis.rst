r26: why the top's wire estimate misses, read from its own nets
===============================================================

The top's wire delay estimate after global route was within 10% of extraction on 17.4% of
its compared nets in release 1.0 (r25), against 56.7% on the copy, and its only treatment
had been a refit of the per-layer factors. This run rebuilds the top of release 1.0
unchanged and reads the correlation tables net by net to find the cause.

The run
-------

A fresh clone of commit 9febf36, whose flow and sources are those of 94724b5, with the
copy built from synthesis in this session (its correlation figures are r15's, 56.7% of 587
nets and a capacitance ratio of 0.994), and ``make final LEVEL=cr_top`` with the thread
counts of ``flow/route.mk``. The correlation script of this session, which adds the per-net
tables below, read the global-route checkpoint against the flow's own extraction of the
routed top before its ECO (``5_2_route.spef``), with the routed checkpoint in place of
the final one.

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (final)
     - r26 (before the ECO)
   * - compared nets
     - 1,736
     - 1,753
   * - timer's wire delay within 10%
     - 17.4%
     - 17.9%
   * - capacitance ratio
     - 1.006
     - 0.972
   * - placement estimate, delay within 10%
     - not read
     - 9.6%, median +71.6%, resistance ratio 1.733

What the tables show
--------------------

Length and layer are not the cause. The global route's length is within 5% of the routed
length on 1,724 of the 1,753 nets, and its middle 80% lies between 1.000 and 1.014 of the
routed length. The middle half of the per-net resistance ratio (estimate over extraction)
is 1.028 to 1.052. 1,581 of the nets have one load: they are the links and the repeater
hops over the copies.

Capacitance is the cause. The middle half of the per-net capacitance ratio is 0.795 to
1.258, where the copy's is 0.917 to 1.049. The nets that run over 80% of their length on one
layer, with their extracted capacitance per um of routed length::

    layer  rule          nets  set-up c   c 10%   c 25%   c 50%   c 75%   c 90%  err 25%  err 75%  within
    M2     -               87    0.1642  0.1055  0.1359  0.1674  0.1920  0.2169   -40.0%    -4.8%      13
    M3     -               13    0.1309  0.0823  0.0873  0.1256  0.1459  0.1809   -34.3%   +39.9%       3
    M4     -               72    0.1553  0.1549  0.1688  0.1847  0.2135  0.2257   -46.5%   -27.0%       3
    M6     -              974    0.1268  0.1012  0.1031  0.1103  0.1745  0.1849   -39.6%   +23.5%     177
    M7     -                2    0.2573  0.1267  0.1303  0.1365  0.1426  0.1463   +83.5%   +99.6%       0

The 974 links on M6 fall into two groups, a lone link at 0.10 to 0.11 fF/um and a link with
a neighbour at the default pitch on both sides at 0.17 to 0.19, against 0.127 in the
estimate for all of them. ``est_fsum[18]`` (106.7 um) carries 28.1 fF extracted, against
13.6 fF estimated, and reads 71.5% fast. The kit's extraction rules give an M6 wire between
two neighbours at the default pitch 0.267 fF/um, of which 0.245 is coupling, and a lone one
0.095. One figure for the layer cannot hold both groups within 10%.

87 compared nets run over 80% of their length on M2, among them ``net7926`` (135 um, 85%
slow in the estimate). They are repeater hops along the north and south strips, which the
global router puts on the lowest horizontal layer with room. The two nets mostly on M7 read
0.13 to 0.14 fF/um extracted against 0.257 in the set-up, whose M7 factor of 1.75 was a
least-squares result on a layer with next to no wire.

The placement estimate, the platform's average of 32.3 ohm/um, read the compared nets with
1.73 times their resistance and 71.6% slow in median, because the links run on M6 at
12 ohm/um. The top's placement stage was therefore judged on wires that it does not use.
Fitted on this run, the placement figures are 18.4 ohm/um and 0.155 fF/um.

The ECO
-------

After routing the ECO found setup at SS 92.7 ps, hold at FF 9.9 ps and 27 slew violations.
It inserted 40 slew buffers and 56 hold buffers, which left setup at 65.0 ps, so the
routed slack that the stages predict moved by 28 ps in the ECO. Its route did not
converge: a corner-spacing marker on M3 between ``_0234_`` and ``east_s2_x[35]`` at
(496.64, 85.15) was found again in every check from the third attempt to the eighth, and
the run was stopped in its ninth attempt, so this run has no final checkpoint. r25 cleared
its last marker in the seventh.

The marker's cause was read from the ECO's checkpoint before routing
(``5_3_eco_repair.odb``). The ECO placed its hold buffer ``hold11535``, which takes
``_0234_``, in the row above the flip-flop ``u_ring_node.address[1]`` that drives it, with
its west edge on the flip-flop's east edge (x = 496.638 um). ``_0234_`` climbs between the
two on M3 on the track at x = 496.629 um. On the next track, at x = 496.665 um, the held
net ``east_s2_x[35]`` has a short M3 jog from y = 85.155 to 85.269 um between two M4 runs.
The corner of ``_0234_``'s M3 stub at (496.638, 85.147) then lies 0.018 um across and
0.008 um below the corner of that jog, inside M3's corner spacing. Every check from the third
attempt found the pair at the same coordinates, also after the ECO's rule for a pair found
twice had both nets routed again. The geometry therefore appears to follow from where the
two cells' pins lie, and not from the routing order; this was read from the databases, not
tried. Moving the ECO's buffer by a site or two would change it, and the flow does not do
that yet.

What followed
-------------

Run r27 gave the long links a non-default rule of wider spacing, and r28 lays M6 at twice
its pitch instead (``runs/r28_top_link_pitch.rst``).
