# Floorplan and scan check
source flow/common.tcl

# Each level's targets are in a file of their own
set targets scripts/check_floorplan_$level.tcl
if {![file exists $targets]} { error "check_floorplan: no targets for $level" }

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

# Bounding box of a port's first pin, and the die edge it lies on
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

source $targets

# Check layers: no signal shape above the level's top layer, no supply shape
# above its supply layer
set signal_top [layer_index $tech_top_layer($level)]
set supply_top [layer_index $tech_supply_layer($level)]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[lindex [box_levels $box] 1] > $supply_top} { lappend high "[$net getName] level [lindex [box_levels $box] 1]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} { lappend high "[$net getName] [$layer getName]" }
        }
    }
}
verdict layers [expr {![llength $high]}] \
    "signals to $tech_top_layer($level), supply to $tech_supply_layer($level), [llength $high] above [lrange [lsort -unique $high] 0 4]"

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

# Check chains once stitched: SI from the QN before, or from scan_in. Each
# chain keeps to one clock.
source flow/clock_port.tcl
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
    # At the top, the chains come out of the last copy into the top's own flops
    set last_copy ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cr_slice"} continue
        if {$last_copy eq "" || [$inst getName] > $last_copy} { set last_copy [$inst getName] }
    }
    set chained 0
    set broken {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set at [list port [$bterm getName]]
        if {$last_copy ne "" && [[$block findInst $last_copy] findITerm "scan_out\[$chain\]"] ne "NULL"} {
            set at [list pin "$last_copy/scan_out\[$chain\]"]
        }
        set length 0
        set clocks {}
        while {[dict exists $after $at]} {
            set next [dict get $after $at]
            if {[llength $next] > 1} { lappend broken "chain $chain forks after $at"; break }
            incr length
            dict set clocks [clock_port [[$block findInst [lindex $next 0]] findITerm CLK]] 1
            set at [list pin [lindex $next 0]/QN]
        }
        if {[dict size $clocks] > 1} { lappend broken "chain $chain mixes clocks [dict keys $clocks]" }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [source_of [$out getNet]] ne $at} { lappend broken "chain $chain does not end at scan_out\[$chain\]" }
        incr chained $length
    }
    if {$chained + $own != [llength $flops] || $own} { lappend broken "[expr {[llength $flops] - $chained}] flops in no chain" }
    verdict scan_chains [expr {![llength $broken]}] \
        "$chained flops in chains [lrange $broken 0 4]"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
