# Electrical repair after global placement
source flow/common.tcl
source flow/clock_port.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# Keep the clock nets out of the repair, so that the tree builder gets them
# whole. A repair buffer on ring_clk stayed a leaf of its tree and broke the
# clock-path slew limit.
set clock_nets {}
foreach port {clk ring_clk} { lappend clock_nets {*}[clock_nets $port] }
if {![llength $clock_nets]} { error "place_repair: no clock nets found" }
foreach net $clock_nets { $net setDoNotTouch 1 }
puts "place_repair: [llength $clock_nets] clock nets kept out of the repair"

# Repair slew, capacitance and fanout, with 20% of the slew limit kept back.
# Extraction of the top's long strip nets read up to 40% more slew than the
# estimate in r10, and the repair after global route closes the rest.
repair_design -slew_margin 20 -verbose
estimate_parasitics -placement

# Repair setup where the level asks for it, down to the margin kept for the
# tree. A level that sets nothing passes on its placement as before.
if {[info exists place_repair_setup] && $place_repair_setup} {
    repair_timing -setup -setup_margin $tech_setup_target(place) -verbose
    estimate_parasitics -placement
}
foreach net $clock_nets { $net setDoNotTouch 0 }
global_connect

record_metrics 3_3_repair
save_stage 3_3_repair
