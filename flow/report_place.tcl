# Placed timing at SS and the layout picture
source flow/common.tcl
open_stage 3_place
estimate_parasitics -placement

# Summary, worst path in full, endpoints
set timing $reports/3_place_timing.rpt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# List the worst paths by start and end register
set handle [open $reports/3_place_paths.tsv w]
puts $handle "slack_ps\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%.1f\t%s\t%s" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $handle

# Sum the rows, which leave out macros' halos and hardened blocks, and the
# share of them that cells and taps take
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set figures [area_figures]
set row_utilization [expr {([dict get $figures cell_area] + [dict get $figures tap_area]) / $row_area}]

# Count failing endpoints, and those inside the margin kept for the tree
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set short [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $tech_setup_target(place)]]
record_metrics 3_place [dict create failing_endpoints $failing endpoints_under_margin $short \
    margin_ps $tech_setup_target(place) row_area_um2 [format %.1f $row_area] row_utilization $row_utilization]

# Draw the placed block, about 800 pixels along its longer side
set die [[ord::get_db_block] getDieArea]
set pixels [expr {round(800.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -width $pixels -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $level_dir/3_place.png
puts "report: $timing, $reports/3_place_paths.tsv, $level_dir/3_place.png"
