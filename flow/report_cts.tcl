# Timing after the tree at SS and FF
source flow/corners.tcl
open_corners 4_cts 1
estimate_parasitics -placement
report_corners 4_cts
