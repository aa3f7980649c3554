# Bad floorplan for check_floorplan
source flow/common.tcl

# Load a copy of the placed block, which is written back as DEF only
read_db $level_dir/3_place.odb
set block [ord::get_db_block]

# Move a north pin to the east edge
set die [$block getDieArea]
place_pin -pin_name {in_data[0]} -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
    -location [list [um [$die xMax]] [expr {[um [$die yMax]] * 0.8}]]

# Turn SRAM A, the first by name, from MY to R0 where it stands
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech_macros} { lappend srams [list [$inst getName] $inst] }
}
set sram_a [lindex [lsort -index 0 $srams] 0 1]
set box [$sram_a getBBox]
set x [$box xMin]
set y [$box yMin]
$sram_a setPlacementStatus PLACED
$sram_a setOrient R0
$sram_a setLocation $x $y
$sram_a setPlacementStatus FIRM

# Write the copy that check_floorplan must reject
file mkdir $level_dir/tests
write_def $level_dir/tests/bad_floorplan.def
puts "floorplan_bad: wrote $level_dir/tests/bad_floorplan.def"
