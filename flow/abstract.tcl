# Block abstract
source flow/common.tcl
set corner $::env(CORNER)
set out $level_dir/abstract
file mkdir $out

read_db $level_dir/3_place.odb
read_libs $corner
set_dont_use $tech_dont_use
read_sdc constraints/${level}_views.sdc
source $::env(TECH_DIR)/rc.tcl
estimate_parasitics -placement

# Write this corner's timing view. Each corner has a session of its own,
# because with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "SS"} {
    # Block every layer the block uses, so the top routes over it only above
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "abstract: wrote $out/${level}_$corner.lib"
