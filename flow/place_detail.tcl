# Detailed placement
source flow/common.tcl
open_stage 3_3_repair

# Legalize, then flip cells to shorten wires
detailed_placement
optimize_mirroring
check_placement -verbose

# Join new cells to the supply and check the grid with every cell legal
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

estimate_parasitics -placement
record_metrics 3_place
save_stage 3_place
