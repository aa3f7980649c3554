r02: cr_slice placed at PHASE_W 8
=================================

Commit b441a80, ``make place LEVEL=cr_slice`` with eight threads. The floorplan script
derived the outline from the synthesized netlist::

    ((5831.5 + 263.4) x 1.24 + 561.8 + 85.4) / 0.52 = 15,777 um2  ->  100.0 x 158.2 um, 586 rows

Every one of the 3,613 flip-flops was swapped for its scan twin before global placement.
Placed, the copy meets setup at SS with the flow's margins in::

    cells 47538   cell_area 6129.9   utilization 0.4270
    wns_ps 13.2   tns_ps 0.0000   failing_endpoints 0   endpoints_under_margin 156

The worst paths are still the lane CORDIC's (decision3 to the stage-3 x, y and decision4
registers, 13 to 40 ps of slack) and the first block CORDIC stage. 156 endpoints lie within
the 60 ps placement margin, so the tree and routing may take some of them negative.

Global placement did not reach its routability target (GPL-0089, RC metric 1.047) with
routing limited to M2 to M5, so global routing must be watched. The layout picture is
``cr_slice_place.png``. Placed utilization of 42.7% projects to 53% after the growth to
routing that the outline assumes.

Not run: clock tree, routing, hold, extraction, and sign-off beyond ``--early``, which
passes (lock, placement taps, sdc, constrained, exceptions).
