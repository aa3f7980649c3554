# cr_top power grid
source flow/common.tcl
read_db $level_dir/2_1_floorplan.odb

# Connect every cell's and copy's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw straps of both rails on a layer, each rail once a pitch and the two
# half a pitch apart
proc add_straps {layer width pitch args} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset [expr {$pitch / 4}] {*}$args
}

# Draw rails on M1 and M2, straps on M5 over the top's own rows, straps on
# M6 and M7 over everything, and the mesh on M8 and M9, which holds the pins
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Stop the row straps at the core's edge. Run out to the die's edge, they
# sat between the lane pins on M5 and held up detailed routing.
add_straps $row_strap_layer $row_strap_width $row_strap_pitch
foreach layer $copy_strap_layers {
    add_straps $layer $copy_strap_width $copy_strap_pitch($layer) -extend_to_boundary
}
foreach layer $mesh_layers {
    add_straps $layer $mesh_width($layer) $mesh_pitch($layer) -extend_to_boundary
}

# Add the rail that the M6 pitch leaves out of each strip. The strips' row
# straps stop at the copies' halo, so an M6 strap over a copy's edge does not
# reach them, and the strip's rails would be fed along M1 and M2 from the
# channels instead.
set core [[ord::get_db_block] getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set copy_strap_layer [lindex $copy_strap_layers 0]
foreach {net y} [list VDD [expr {$core_y0 + $strip_strap_offset}] VSS [expr {$core_y1 - $strip_strap_offset}]] {
    add_pdn_stripe -grid core -layer $copy_strap_layer -nets $net -width $strip_strap_width \
        -pitch [expr {$core_y1 - $core_y0}] -offset [expr {$y - $core_y0}] \
        -number_of_straps 1 -extend_to_boundary
}

# Connect each layer to the next one up
set stack [concat M1 M2 $row_strap_layer $copy_strap_layers $mesh_layers]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set pitch_args {}
    if {[info exists via_cut_pitch($lower)]} { set pitch_args [list -cut_pitch $via_cut_pitch($lower)] }
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$pitch_args
}

# Join the copies' M5 supply pins to the M6 straps that cross them
define_pdn_grid -name copies -voltage_domains CORE -macro -cells $copy_master \
    -halo [list $copy_halo $copy_grid_halo $copy_halo $copy_grid_halo]
add_pdn_connect -grid copies -layers [list $row_strap_layer [lindex $copy_strap_layers 0]]

# Keep the row straps clear of the port pins on their layer while the grid
# is drawn. A strap that ended beside a pin at the die's edge left no room
# for the pin's wire, and 434 spacing and short markers between ports and
# straps stayed in detailed routing (r16).
set block [ord::get_db_block]
set die [$block getDieArea]
set keepouts {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $row_strap_layer} continue
            if {[$box yMin] <= [$die yMin]} {
                set y1 [$die yMin]
                set y2 [expr {[$die yMin] + [dbu $pin_strap_reach]}]
            } elseif {[$box yMax] >= [$die yMax]} {
                set y1 [expr {[$die yMax] - [dbu $pin_strap_reach]}]
                set y2 [$die yMax]
            } else {
                continue
            }
            lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] \
                [expr {[$box xMin] - [dbu $pin_strap_clearance]}] $y1 \
                [expr {[$box xMax] + [dbu $pin_strap_clearance]}] $y2]
        }
    }
}
puts "pdn: [llength $keepouts] port pins kept clear of the row straps"

pdngen

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# Stop on a grid island or a copy off the grid. Cells are judged once legal.
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage 2_floorplan
