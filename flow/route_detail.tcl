# Detailed routing
source flow/corners.tcl
open_corners 5_1_grt 1
set block [ord::get_db_block]

# Route only a global route that is clean and close to timing. Another
# detailed route is cheaper than repair on a routed block.
estimate_parasitics -global_routing
puts "drt: global route, [slack_summary]"
set route_slack_floor -10.0
if {[corner_slack SS max] < $route_slack_floor || [corner_slack SS min] < $route_slack_floor
    || [corner_slack FF min] < $route_slack_floor} {
    error "drt: global route misses timing by more than [expr {-$route_slack_floor}] ps"
}

# Route on the global route's layers. M1 holds only the cells' pins and
# rails, and nothing goes above the level's top layer.
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set drc_report $reports/5_2_route_drc.rpt
file delete {*}[glob -nocomplain $drc_report*]
set start [clock seconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set runtime [expr {[clock seconds] - $start}]

# Count the violations left, the antenna rule breaks and the open nets
set violations [drt::detailed_route_num_drvs]
set antenna_report $reports/5_2_route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}

puts [format "drt: %d violations, %d antenna nets, %d open nets, %d s on %d threads" \
    $violations $antenna_nets $open_nets $runtime [ord::thread_count]]
record_metrics 5_2_route [dict create drc_violations $violations antenna_nets $antenna_nets \
    open_nets $open_nets route_seconds $runtime threads [ord::thread_count]]
save_stage 5_2_route
if {$open_nets} { error "drt: $open_nets nets without wires" }
