r16: the top with its far clock branch and strip straps, stopped in routing
=========================================================================

The top was built on the copy of r15 with the far clock branch (r14's record), the margin
and target split, the strip straps of the new grid and the ECO stage in the chain::

    taskset -c 0-7 make cts gds LEVEL=cr_top STAGE_CPUS=0-7 STAGE_THREADS=8

    place_repair: 10 clock nets kept out of the repair
    metric 3_3_repair wns_ps 63.3
    cts: 17 registers over 100.0 um from the clock port off the tree
    cts: trunk to 8 block pins, arrivals 272 to 273 ps
    cts: block balance pass 12, registers' mean 513 ps, blocks' registers 515 ps (pins 265 + latency 250)
    repair: before, setup SS -31.6 ps, hold SS -122.4 ps, hold FF -81.9 ps
    repair: after, setup SS 33.7 ps, hold SS 45.1 ps, hold FF 18.8 ps
    grt: routed, setup SS -8.8 ps, hold SS 26.8 ps, hold FF 5.8 ps
    grt: repaired, setup SS 8.6 ps, hold SS 21.2 ps, hold FF -0.4 ps
    grt: no overflow

Detailed routing fell from 3,078 markers after its first pass to 434 after its eighth, and
then stayed there::

    [INFO DRT-0199]   Number of violations = 434.
    Viol/Layer          M5
    EOL                 71
    Metal Spacing      203
    Short               67
    eolKeepOut          93

Every marker of the router's report after its fifth pass lies between a port net (``eq_``
on the north edge, ``dm_`` on the south) and VDD or VSS on M5, within 0.3 um of the die's
edge, for example::

    violation type: Metal Spacing
        srcs: net:VSS net:dm_data[3]
        bbox = (24.5040, 0.2480) - (24.5100, 0.2990) on Layer M5

Cause
-----

The port pins are 24 nm wide M5 shapes at a pitch of about 0.97 um, from the die's edge to
0.19 um in. The strips' M5 row straps stand every 1.08 um and, since this grid, start at the
core's edge, 0.27 um in. Where a strap falls beside a pin, a wire from the pin has no room
to leave it on M5 and no room for a via's enclosure, and neither shape can move, so the
router cannot clear the marker. On the grid of r16, 634 port pins had a strap within
0.1 um in x and 0.6 um of the edge.

Fix
---

``flow/cr_top/pdn.tcl`` puts an M5 obstruction over each port pin, 0.2 um to either side and
0.7 um deep, while the grid is drawn, and removes it afterwards. pdngen cuts the straps
there, so they start past the strip's first rail where a pin is near and keep their full
length elsewhere. On a scratch copy of the floorplan no port pin has a strap within 0.1 um
(the closest is 0.28 um away in x), and both rails stay connected::

    pdn: 2052 port pins kept clear of the row straps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The run was stopped at its eleventh routing pass, since the markers could not clear, and the
top was started again from its floorplan (r17) with the fix and 14 threads.
