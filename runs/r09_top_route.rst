r09: cr_top clock tree and routing
==================================

The top was taken from its floorplan to detailed routing on the routed copy of r07, in
four tries that each failed at or before global route, and a fifth that routed. The tries
ran the stage scripts by hand in make's order (this session's copy of the flow had changed
the shared tree and global-route scripts, with options that only the top sets, while the
copy's sign-off run used its build). The first three are summed up here with the lines that
decided the next change.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - placement WNS
     - after the tree's repair
     - global route, repaired
     - what stopped it
   * - a (r08 in the table)
     - stock tree to the copies' pins and the registers, density 0.40, M6 straps 8 um apart
     - -37.3 ps
     - setup -43.4, hold FF -56.8 ps
     - setup -102.3, hold FF -92.0 ps
     - ``u_slice7/in_valid`` -102 ps: the ``eq_valid`` repeaters ran in the north strip on M2
       and M4, about 95 ps a 115 um stage; hold repair stopped (RSZ-0064)
   * - b
     - resistance-aware global routing on the critical nets, skew shift of the copies by
       their port paths' slack
     - -201.9 ps
     - setup -154.9 ps
     - not routed
     - the loop's adder tree spread along the south strip with a repeater between its
       stages (``u_freq_loop.measured`` -164 ps)
   * - c
     - leaf balance of the register tree
     - -201.9 ps
     - setup -163.7 ps
     - not run
     - same placement; the top's registers now 543 to 608 ps apart of 443 to 623
   * - d
     - estimate registers fixed in the central column
     - -24.9 ps
     - setup -39.2 ps
     - setup -98.6, hold FF -6.5 ps
     - ``scan_out[4]`` -99 ps: the export registers, which end the scan chains, drifted up
       to 434 um from the west pins
   * - e (r12)
     - reset synchronizers and export registers fixed beside their west pins
     - +65.2 ps
     - setup +31.1, hold FF -15.5 ps
     - setup +27.4, hold SS +13.2, hold FF +15.5 ps, no overflow
     - routed

In try a the copies' clock pins hung on the stock tree, which put them on a macro tree and
the top's registers 115 ps after the copies' registers (its insertion-delay balance). From
try b on, the copies get a trunk of their own (``flow/clock_trunk.tcl``): a binary tree of
BUFx12f along the north strip with repeaters at most 120 um apart, which brought all eight
pins to 292 to 294 ps. The register tree of the stock builder left the top's own
registers 180 ps apart (488 to 668 ps) while they were spread over 500 um; with the
estimate and port registers fixed, the same builder gave 409 to 465 ps, and one leaf pass
evened that to 417 to 465 ps.

::

    cts: trunk to 8 block pins, arrivals 292 to 294 ps
    cts: leaf pass 1, registers from 409 to 465 ps, 90th percentile 433 ps, 15 leaves delayed
    cts: block balance pass 3, registers' median 504 ps, blocks' registers 502 ps (pins 285 + insertion 217)
    cts: skew pass 2, worst setup from the input ports 21.0 ps, to the output ports 186.2 ps
    grt: routed, setup SS 26.7 ps, hold SS -20.5 ps, hold FF 1.5 ps
    grt: repaired, setup SS 27.4 ps, hold SS 13.2 ps, hold FF 15.5 ps

The overflow of the first global routes (1,502 gcells on M6, 2,122 in all, at density 0.60)
lay over the bottom 35 um of copies 2 and 3, where the links of the west copies converged
on the column's logic. M6 is the only horizontal layer over a copy. The M6 and M7 straps
moved from 4 to 8 um apart (they took 28% of M6) and the density fell to 0.40, after which
two congestion iterations left 138 overflowed gcells and the full route none.
