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

# Lay the tracks of the level's link layer at a wider pitch, where its
# settings ask for it, so that no two wires there run on neighbouring
# tracks. The router counts capacity from the layer's own pitch, so the
# layer's adjustment gives it the share that is left.
if {[info exists link_track_layer]} {
    set layer [[ord::get_db_tech] findLayer $link_track_layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    odb::dbTrackGrid_destroy $grid
    make_tracks $link_track_layer -x_offset [um $x_origin] -x_pitch [um $x_step] \
        -y_offset [um $y_origin] -y_pitch [um [expr {$y_step * $link_track_spread}]]
    set_global_routing_layer_adjustment $link_track_layer [expr {1.0 - 1.0 / $link_track_spread}]
    puts "grt: $link_track_layer tracks every [um [expr {$y_step * $link_track_spread}]] um"
}

# Keep the level's long nets off the lowest layers in its strips, where its
# settings name such layers. The strips lie between the core's edges and
# the copies.
if {[info exists strip_layer_adjustment]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set copy_boxes [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $copy_master} { continue }
        $inst getBBox
    }]
    set copies_bottom [tcl::mathfunc::min {*}[lmap box $copy_boxes { $box yMin }]]
    set copies_top [tcl::mathfunc::max {*}[lmap box $copy_boxes { $box yMax }]]
    foreach {y0 y1} [list [$core yMin] $copies_bottom $copies_top [$core yMax]] {
        set strip [list [um [$core xMin]] [um $y0] [um [$core xMax]] [um $y1]]
        dict for {layer adjustment} $strip_layer_adjustment {
            set_global_routing_region_adjustment $strip -layer $layer -adjustment $adjustment
        }
        puts "grt: strip $strip at $strip_layer_adjustment"
    }
}

# Route and return the overflow of the router's final congestion table,
# which it prints only when verbose. The congestion report file is no test
# of it, because the router writes it from its two-dimensional stage, before
# layer assignment clears that overflow: r29's top had 1,312 lines in it
# and none left in the table.
proc route_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set overflow {}
    foreach line [split $text \n] {
        regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
    }
    if {$overflow eq ""} { error "grt: no final congestion table in the router's output" }
    return $overflow
}

# Route with congestion allowed, so that an overflow still leaves its
# picture and report, and fail at the end. A level may add options of its
# own (grt_options in its settings).
set congestion $reports/5_1_grt_congestion.rpt
if {![info exists grt_options]} { set grt_options {} }
set overflow [route_overflow -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion \
    -verbose {*}$grt_options]
estimate_parasitics -global_routing
set setup [corner_slack SS max]
set hold [expr {min([corner_slack SS min], [corner_slack FF min])}]
puts "grt: routed, [slack_summary]"

# Repair what the routed parasitics show, if anything falls inside the
# global-route margins, and route the changed nets again. The incremental
# route does not iterate on congestion, so where it leaves overflow every
# net is routed again, and the new routes get one more round of repair.
# A level with hardened blocks repairs inside the incremental route, so
# that each net it changes is timed on that net's new route: repaired ahead
# of it, r29's top read +22.9 ps on estimated new nets and -93.9 ps once
# the incremental route had laid them (the wrap link into u_slice0). The
# copy repairs ahead of it, as in its signed-off run r15, because its
# repaired nets are short and its global-route margin holds. On the top with M6 at
# twice its pitch (r28) the incremental route left three column edges over
# by one, and in r29 the full route that followed cost 49 ps of setup on
# the eq_valid link that the repair had just met.
set repair_in_route [expr {[llength $block_lefs] > 0}]
set rounds 0
while {($setup < $tech_setup_target(grt) || $hold < $tech_hold_margin(grt)) && $rounds < 2} {
    incr rounds
    if {$repair_in_route} { global_route -start_incremental }
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $tech_setup_target(grt)
    repair_timing -hold -hold_margin $tech_hold_margin(grt)
    if {!$repair_in_route} { global_route -start_incremental }
    detailed_placement
    global_connect
    set overflow [route_overflow -end_incremental -verbose -congestion_report_file $congestion]
    estimate_parasitics -global_routing
    puts "grt: repaired in round $rounds, overflow $overflow, [slack_summary]"

    # Repair once more where the incremental route's end lost the target. In
    # r32 the top's repair reached +24.5 ps inside the incremental route, and
    # the nets that its end laid again read -19.7 ps on the eq_valid link.
    if {$overflow == 0} {
        set setup [corner_slack SS max]
        set hold [expr {min([corner_slack SS min], [corner_slack FF min])}]
        continue
    }

    set overflow [route_overflow -congestion_iterations 50 -congestion_report_file $congestion \
        -allow_congestion -verbose {*}$grt_options]
    estimate_parasitics -global_routing
    set setup [corner_slack SS max]
    set hold [expr {min([corner_slack SS min], [corner_slack FF min])}]
    puts "grt: incremental route left overflow, routed every net again, overflow $overflow, [slack_summary]"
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
if {$overflow > 0} {
    error "grt: overflow of $overflow left, see $congestion and the GRT-0096 table"
}
puts "grt: no overflow"
