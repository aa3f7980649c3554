# Electrical repair after global placement
source flow/common.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with 20% of the slew limit kept back.
# Extraction of the top's long strip nets read up to 40% more slew than the
# estimate in r10, and the repair after global route closes the rest.
repair_design -slew_margin 20 -verbose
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
