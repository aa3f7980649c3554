# Block abstract
source flow/common.tcl
set corner $::env(CORNER)
set out $level_dir/abstract
file mkdir $out

# Open the routed block at one corner with its extracted wires
read_db $level_dir/6_final.odb
read_libs $corner
set_dont_use $tech_dont_use
read_spef $level_dir/6_final.spef

# Time the built tree, and read the constraints again so that the port
# budgets count from the registers' mean clock arrival
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]

# Write the registers' mean clock arrival from the clock pin at this corner.
# The top balances its trunk on it, because the view's insertion delays give
# only the earliest and latest register.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} { error "abstract: no register clock pins" }
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $out/${level}_$corner.latency w]
puts $handle [format "%.2f" $latency]
close $handle
puts [format "abstract: %d register clock pins, mean arrival %.1f ps at %s" [llength $arrivals] $latency $corner]

# Write this corner's timing view. Each corner has a session of its own,
# because with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "SS"} {
    # Block every layer the block uses, so the top routes over it only above
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "abstract: wrote $out/${level}_$corner.lib"
