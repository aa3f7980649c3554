# Floorplan and scan check
source flow/common.tcl
if {$level ne "cr_slice"} { error "check_floorplan: only cr_slice has these targets" }

# Read the placed block, or the DEF named by CHECK_DEF
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_views
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    set source $level_dir/3_place.odb
    read_db $source
}
puts "check_floorplan: $source"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    puts "check_floorplan: [expr {$ok ? "PASS" : "FAIL"}] $name $detail"
    if {$ok} { incr passed } else { incr failed }
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc layer_index {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }

# Routing levels that a special wire's box spans, lowest and highest
proc box_levels {box} {
    if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        return [list $level $level]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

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
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return "" }
    return [$bpin getBBox]
}
proc side_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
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

# Check layers: no signal or supply shape above the level's top layer
set top [layer_index $tech_top_layer($level)]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[lindex [box_levels $box] 1] > $top} { lappend high "[$net getName] level [lindex [box_levels $box] 1]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { lappend high "[$net getName] [$layer getName]" }
        }
    }
}
verdict layers [expr {![llength $high]}] "top $tech_top_layer($level), [llength $high] above [lrange [lsort -unique $high] 0 4]"

# Check scan: every flop swapped, its enable from scan_en
proc source_of {net} {
    # Trace a net back through buffers to a cell pin or a port
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne "" && [$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} { return [list pin [$inst getName]/[[$driver getMTerm] getName]] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend flops $inst }
    if {[regexp {^(DFFHQN|DFFHQx)} $master]} { lappend plain [$inst getName] }
}
set loose {}
foreach inst $flops {
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} { lappend loose [$inst getName] }
}
verdict scan_swap [expr {[llength $flops] && ![llength $plain] && ![llength $loose]}] \
    "[llength $flops] scan flops, [llength $plain] unswapped, [llength $loose] with SE not from scan_en"

# Check chains once stitched: SI from the QN before, or from scan_in
set own 0
set after {}
foreach inst $flops {
    set origin [source_of [[$inst findITerm SI] getNet]]
    if {$origin eq [list pin [$inst getName]/QN]} {
        incr own
    } else {
        dict lappend after $origin [$inst getName]
    }
}
if {$own == [llength $flops]} {
    verdict scan_chains 1 "not stitched yet, every flop shifts from its own QN"
} else {
    set chained 0
    set broken {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set at [list port [$bterm getName]]
        set length 0
        while {[dict exists $after $at]} {
            set next [dict get $after $at]
            if {[llength $next] > 1} { lappend broken "chain $chain forks after $at"; break }
            incr length
            set at [list pin [lindex $next 0]/QN]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [source_of [$out getNet]] ne $at} { lappend broken "chain $chain does not end at scan_out\[$chain\]" }
        incr chained $length
    }
    if {$chained + $own != [llength $flops] || $own} { lappend broken "[expr {[llength $flops] - $chained}] flops in no chain" }
    verdict scan_chains [expr {![llength $broken]}] "$chained flops in chains [lrange $broken 0 4]"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
