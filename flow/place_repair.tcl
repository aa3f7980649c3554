# Electrical repair after global placement
source flow/common.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -verbose
estimate_parasitics -placement

# Repair setup where the level asks for it, down to the margin kept for the
# tree. A level that sets nothing passes on its placement as before.
if {[info exists place_repair_setup] && $place_repair_setup} {
    repair_timing -setup -setup_margin $tech_setup_margin(place) -verbose
    estimate_parasitics -placement
}
global_connect

record_metrics 3_3_repair
save_stage 3_3_repair
