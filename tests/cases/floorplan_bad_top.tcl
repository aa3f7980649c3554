# Bad floorplan for check_floorplan at cr_top
source flow/common.tcl

# Load a copy of the placed top, which is written back as DEF only
read_db $level_dir/3_place.odb
set block [ord::get_db_block]

# Find the copies by master
set copies [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $copy_master} { dict set copies [$inst getName] $inst }
}

# Swap copies 2 and 3, so that the row leaves lane order
set second [dict get $copies u_slice2]
set third [dict get $copies u_slice3]
lassign [$second getLocation] second_x second_y
lassign [$third getLocation] third_x third_y
foreach inst [list $second $third] { $inst setPlacementStatus PLACED }
$second setLocation $third_x $third_y
$third setLocation $second_x $second_y

# Mirror copy 5 where it stands
set fifth [dict get $copies u_slice5]
set box [$fifth getBBox]
set x [$box xMin]
set y [$box yMin]
$fifth setPlacementStatus PLACED
$fifth setOrient MY
$fifth setLocation $x $y
$fifth setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]

# Move a north pin to the west edge
set die [$block getDieArea]
place_pin -pin_name {eq_data[0]} -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
    -location [list 0 [expr {[um [$die yMax]] * 0.5}]]

# Write the copy that check_floorplan must reject
file mkdir $level_dir/tests
write_def $level_dir/tests/bad_floorplan.def
puts "floorplan_bad: wrote $level_dir/tests/bad_floorplan.def"
