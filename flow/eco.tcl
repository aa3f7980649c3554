# Timing ECO on the routed level
source flow/corners.tcl
open_corners 6_final
set block [ord::get_db_block]

# Time the routed wires as extracted, and read the constraints again so
# that the port budgets count from the extracted tree. Nothing is estimated
# first, because the incremental global route refuses a mix of estimated
# and extracted parasitics.
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $level_dir/6_final.spef }
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
puts "eco: before, [slack_summary]"

# Take out the fill, and keep every placed cell where it is while the new
# buffers are legalized around them
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair hold on the extracted wires at both corners, with the level's ECO
# margin. Setup repair is left out: it crashed here (signal 11) on the clock
# gate's enable check, with and without buffering.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Take the wires off every net of a new or resized cell, so that the router
# connects its pins afresh
set changed 0
set unwired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: $changed new or resized cells, $unwired nets to route again"

# Route the changed nets again: the router keeps the wires of every other net
global_route -end_incremental
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 6}]
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Fill again, and extract as the final stage does
fill_rows
save_stage 6_eco
write_def $level_dir/6_eco.def
extract_stage 6_eco
puts "eco: after, $violations router violations, [slack_summary]"
report_corners 6_eco
if {$violations} { error "eco: $violations router violations left" }
