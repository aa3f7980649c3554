# cr_slice floorplan
source flow/common.tcl

# Read the synthesized netlist
read_views
read_libs
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Sum the synthesized area and what the scan swap will add
set synth_area 0.0
set scan_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set synth_area [expr {$synth_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        incr flops
    }
}
set sram_area 0.0
foreach inst $srams { set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}] }
if {[llength $srams] != 2} { error "floorplan: expected two SRAMs, found [llength $srams]" }

# Derive the core from the routed utilization target at a fixed width. The tap
# estimate depends on the height, so it is iterated once.
set site_width $tech_site_width
set row_height $tech_row_height
set width [snap $core_width $site_width]
set tap_master [$db findMaster $tech_tap_cell]
set tap_cell_area [master_area $tap_master]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {(($synth_area + $scan_area) * $routing_growth + $sram_area + $tap_area) / $target_utilization}]
    set height [snap_up [expr {$core_area / $width}] [expr {2 * $row_height}]]
    set rows [expr {round($height / $row_height)}]
    set taps_per_row [expr {ceil($width / (2.0 * $tap_distance)) + 2}]
    set tap_area [expr {$rows * $taps_per_row * $tap_cell_area}]
}
puts "floorplan: synthesized cell area  [format %9.1f $synth_area] um2"
puts "floorplan: scan swap ($flops flops)  [format %9.1f $scan_area] um2"
puts "floorplan: growth to routing      x $routing_growth"
puts "floorplan: SRAMs                  [format %9.1f $sram_area] um2"
puts "floorplan: taps (estimate)        [format %9.1f $tap_area] um2"
puts "floorplan: core = (([format %.1f $synth_area] + [format %.1f $scan_area]) x $routing_growth + [format %.1f $sram_area] + [format %.1f $tap_area]) / $target_utilization = [format %.1f $core_area] um2"
puts "floorplan: width [format %.3f $width] um, height [format %.3f $height] um ($rows rows), core [format %.1f [expr {$width * $height}]] um2"

# Initialize die, core and rows
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $width}]
set core_y1 [expr {$core_margin + $height}]
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_make_tracks

# Block the southeast keep-out for cells and for M1 to M5
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        {*}[lmap value $keepout { dbu $value }]
}

# Shorten the rows under the keep-out, so that no tap or rail enters it
set keepout_x0 [dbu [lindex $keepout 0]]
set keepout_y1 [dbu [lindex $keepout 3]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($keepout_x0 - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# Place SRAM A (lanes 0 to 3, the first by name) flush west in the upper half
# with its pins facing east, and SRAM B flush east in the lower half above the
# keep-out. A y step of 2.16 um keeps each on the row grid and the M4 tracks.
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams]
lassign $srams sram_a sram_b
set macro_step 2.16
set sram_height [um [[$sram_a getMaster] getHeight]]
set sram_width [um [[$sram_a getMaster] getWidth]]
set a_y [snap [expr {$core_y0 + 0.75 * $height - $sram_height / 2}] $macro_step]
set b_y [snap [expr {$core_y0 + 0.25 * $height - $sram_height / 2}] $macro_step]
set b_floor [snap_up [expr {$keepout_size + 2 * $macro_halo}] $macro_step]
if {$b_y < $b_floor} { set b_y $b_floor }
foreach {inst x y orient} [list \
        $sram_a $core_x0 $a_y MY \
        $sram_b [expr {$core_x1 - $sram_width}] $b_y R0] {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "floorplan: [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) $orient"
}

# Spread each pin group evenly over its span, on the edge's layer and tracks
source flow/pins.tcl
set a_box [$sram_a getBBox]
set b_box [$sram_b getBBox]
set mid_x [expr {$die_width / 2}]

# Place the north pins in lane order, clk and in_valid in the middle
set gap 1.0
set lanes_west {}
set lanes_east {}
for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 64} { lappend lanes_west "in_data\[$bit\]" } else { lappend lanes_east "in_data\[$bit\]" }
}
spread_pins north M5 $lanes_west $core_x0 [expr {$mid_x - $gap}] $die_height
spread_pins north M5 {in_valid clk} [expr {$mid_x - $gap / 2}] [expr {$mid_x + $gap / 2}] $die_height
spread_pins north M5 $lanes_east [expr {$mid_x + $gap}] $core_x1 $die_height

# Place the south pins in lane order, clear of the keep-out
set out_bits {}
for {set bit 0} {$bit < 128} {incr bit} { lappend out_bits "out_data\[$bit\]" }
spread_pins south M5 $out_bits $core_x0 [expr {$die_width - $keepout_size - $pin_clearance}] 0

# Place the west pins below SRAM A, from north to south: control, neighbor
# link, estimates, and the corrections for the derotators in the south
set west_pins [concat rst_n scan_en [bus_bits scan_in] \
    [bus_bits west_theta west_s1_x west_s1_y west_s2_x west_s2_y] west_valid \
    [bus_bits est_fsum est_phase] est_valid \
    [bus_bits cor_nco_phase cor_nco_freq cor_block_phase]]
spread_pins west M4 $west_pins [expr {[um [$a_box yMin]] - $pin_clearance}] $core_y0 0

# Place the east pins above SRAM B: neighbor link and scan out
set east_pins [concat [bus_bits east_theta east_s1_x east_s1_y east_s2_x east_s2_y] east_valid [bus_bits scan_out]]
spread_pins east M4 $east_pins [expr {$core_y1 - 0.25 * $height}] [expr {[um [$b_box yMax]] + $pin_clearance}] $die_width
check_all_pins_placed

# Insert taps and end caps, cutting the rows around the macros
tapcell -distance $tap_distance \
    -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of a strip beside each SRAM pin edge, where hold repair will
# put about five buffers on every input. The blockages are soft: the placer
# keeps out, legalization and repair may use them.
create_blockage -soft -region [list \
    [um [$a_box xMax]] [um [$a_box yMin]] [expr {[um [$a_box xMax]] + $hold_room_width}] [um [$a_box yMax]]]
create_blockage -soft -region [list \
    [expr {[um [$b_box xMin]] - $hold_room_width}] [um [$b_box yMin]] [um [$b_box xMin]] [um [$b_box yMax]]]

# Swap flops for their scan twins before placement judges timing
source flow/scan_swap.tcl

# Spread the tie cells to their loads
repair_tie_fanout -separation 0 [lindex $tech_tie_lo 0]/[lindex $tech_tie_lo 1]
repair_tie_fanout -separation 0 [lindex $tech_tie_hi 0]/[lindex $tech_tie_hi 1]

record_metrics 2_1_floorplan [dict create core_width_um $width core_height_um $height \
    derived_core_um2 [format %.1f $core_area] synth_area_um2 [format %.1f $synth_area] \
    scan_swap_um2 [format %.1f $scan_area]]
save_stage 2_1_floorplan
