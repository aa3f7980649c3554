# Global routing
source flow/corners.tcl
open_corners 4_cts 1

# Route signals on M2 to M5 and the tree on M4 and M5. M1 holds only the
# cells' pins and rails. With the placer's flat 0.25, the router put nine
# tenths of the demand on M2 and M3 and left M4 and M5 at 4% and 3%.
# M2 also carries every cell's pin access, so M2 and M3 keep more room for
# detailed routing and the wiring is pushed up to M4 and M5.
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Route with congestion allowed, so that an overflow still leaves its
# picture and report, and fail at the end. A level may add options of its
# own (grt_options in its settings). The router writes the report
# only where it overflowed.
set congestion $reports/5_1_grt_congestion.rpt
file delete $congestion
if {![info exists grt_options]} { set grt_options {} }
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose \
    {*}$grt_options
estimate_parasitics -global_routing
set setup [corner_slack SS max]
set hold [expr {min([corner_slack SS min], [corner_slack FF min])}]
puts "grt: routed, [slack_summary]"

# Repair what the routed parasitics show, if anything falls inside the
# global-route margins, and route the changed nets again
if {$setup < $tech_setup_target(grt) || $hold < $tech_hold_margin(grt)} {
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $tech_setup_target(grt)
    repair_timing -hold -hold_margin $tech_hold_margin(grt)
    global_route -start_incremental
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    puts "grt: repaired, [slack_summary]"
}
check_placement

# Report timing with the routed parasitics
report_corners 5_1_grt

# Draw the block first, because the router's heat map is filled only when
# the layout is drawn, then dump the map and paint it
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $level_dir/5_1_grt.png
gui::dump_heatmap Routing $reports/5_1_grt_congestion.csv
exec python3 flow/heatmap_png.py $reports/5_1_grt_congestion.csv $level_dir/5_1_grt_congestion.png >@ stdout

save_stage 5_1_grt
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "grt: overflow left, see $congestion and the GRT-0096 table"
}
puts "grt: no overflow"
