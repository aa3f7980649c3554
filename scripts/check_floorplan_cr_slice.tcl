# cr_slice floorplan targets

# Check core width, and utilization against the routed target
set figures [area_figures]
set width [um [$core dx]]
verdict core_width [expr {abs($width - $core_width) <= 0.02 * $core_width}] \
    "[format %.2f $width] um, target $core_width"
set placed [dict get $figures utilization]
set projected [expr {([dict get $figures cell_area] * $routing_growth + [dict get $figures macro_area] \
    + [dict get $figures tap_area]) / [dict get $figures core_area]}]
verdict utilization [expr {$placed <= $target_utilization && abs($projected - $target_utilization) <= 0.03}] \
    "placed [format %.3f $placed], projected to routing [format %.3f $projected], target $target_utilization"

# Check the keep-out: no cell, pin or M1 to M5 shape, blocked for cells and routing
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - [dbu $keepout_size]}] [$die yMin] [$die xMax] [expr {[$die yMin] + [dbu $keepout_size]}]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $keepout]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[lindex [box_levels $box] 0] <= [layer_index M5] && [overlaps $box $keepout]} {
                lappend intruders "[$net getName] level [lindex [box_levels $box] 0]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {$bbox ne "" && [overlaps $bbox $keepout]} { lappend intruders "wire [$net getName]" }
    }
}
verdict keepout_clear [expr {![llength $intruders]}] "[llength $intruders] intruders [lrange [lsort -unique $intruders] 0 4]"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlaps [$blockage getBBox] $keepout]} { set placement_blocked 1 }
}
verdict keepout_blocked [expr {$placement_blocked && [llength [lsort -unique $blocked]] == 5}] \
    "placement [expr {$placement_blocked ? "blocked" : "open"}], routing blocked on [lsort -unique $blocked]"

# Check pins: side of each port, lane order, clk and in_valid in the middle
set sides {
    clk north in_data north in_valid north out_data south rst_n west
    west_theta west west_s1_x west west_s1_y west west_s2_x west west_s2_y west west_valid west
    east_theta east east_s1_x east east_s1_y east east_s2_x east east_s2_y east east_valid east
    est_fsum west est_phase west est_valid west cor_nco_phase west cor_nco_freq west cor_block_phase west
    scan_en west scan_in west scan_out east
}
set wrong {}
set seen 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    if {![dict exists $sides $base]} { lappend wrong "$name has no side"; continue }
    set box [pin_box $name]
    if {$box eq ""} { lappend wrong "$name unplaced"; continue }
    incr seen
    set side [side_of $box]
    if {$side ne [dict get $sides $base]} { lappend wrong "$name on $side, wants [dict get $sides $base]" }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [layer_index $tech_top_layer($level)]} { lappend wrong "$name on [$layer getName]" }
}
verdict pin_sides [expr {$seen && ![llength $wrong]}] "$seen pins, [llength $wrong] wrong [lrange $wrong 0 4]"

set wrong {}
foreach bus {in_data out_data} {
    for {set lane 0} {$lane < 7} {incr lane} {
        set east_edge -1e9
        set west_edge 1e9
        for {set bit 0} {$bit < 16} {incr bit} {
            set here [pin_box "$bus\[[expr {16 * $lane + $bit}]\]"]
            set next [pin_box "$bus\[[expr {16 * ($lane + 1) + $bit}]\]"]
            if {$here eq "" || $next eq ""} { lappend wrong "$bus lane $lane missing"; break }
            set east_edge [expr {max($east_edge, [$here xMax])}]
            set west_edge [expr {min($west_edge, [$next xMin])}]
        }
        if {$east_edge >= $west_edge} { lappend wrong "$bus lane $lane not west of lane [expr {$lane + 1}]" }
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk in_valid} {
    set box [pin_box $name]
    if {$box eq "" || abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [dbu 2.0]} { lappend wrong "$name not in the middle" }
}
verdict pin_order [expr {![llength $wrong]}] [lrange $wrong 0 4]

# Check SRAMs by master. The first by name (lanes 0 to 3) is flush west in the
# upper half in MY, the second flush east in the lower half in R0.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech_macros} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams]
set wrong {}
if {[llength $srams] != 2} { lappend wrong "[llength $srams] SRAMs" }
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $srams rule {west_upper_MY east_lower_R0} {
    if {$inst eq ""} break
    lassign [split $rule _] edge half orient
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} { lappend wrong "$name in [$inst getOrient], wants $orient" }
    if {$edge eq "west" && [$box xMin] != [$core xMin]} { lappend wrong "$name off the west core edge" }
    if {$edge eq "east" && [$box xMax] != [$core xMax]} { lappend wrong "$name off the east core edge" }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($half eq "upper") != ($centre > $core_middle)} { lappend wrong "$name not in the $half half" }
    if {[overlaps $box $keepout]} { lappend wrong "$name on the keep-out" }
}
verdict macros [expr {![llength $wrong]}] "[llength $srams] SRAMs [lrange $wrong 0 4]"
