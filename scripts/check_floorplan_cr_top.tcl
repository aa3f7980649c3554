# cr_top floorplan targets

source flow/pins.tcl

# Sizes that the plan gives as rounded figures may be off by this share
set about 0.1

# Check copies: by master, numbered from 0, in one row in lane order, all R0,
# on the site and row grid
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} continue
    if {![regexp {(\d+)$} [$inst getName] -> lane]} { set lane -1 }
    lappend found [list $lane $inst]
}
set found [lsort -integer -index 0 $found]
set copies [lmap entry $found { lindex $entry 1 }]
set wrong {}
if {[llength $copies] != $copy_count} { lappend wrong "[llength $copies] copies, wants $copy_count" }
set lane 0
set previous ""
foreach entry $found {
    lassign $entry number copy
    set name [$copy getName]
    set box [$copy getBBox]
    if {$number != $lane} { lappend wrong "$name where copy $lane belongs" }
    if {[$copy getOrient] ne "R0"} { lappend wrong "$name in [$copy getOrient], wants R0" }
    if {[$copy getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend wrong "$name unplaced" }
    if {([$box xMin] - [$core xMin]) % [dbu $tech_site_width] || ([$box yMin] - [$core yMin]) % [dbu $tech_row_height]} {
        lappend wrong "$name off the site grid"
    }
    if {$previous ne ""} {
        set before [$previous getBBox]
        if {[$box yMin] != [$before yMin]} { lappend wrong "$name off the row of [$previous getName]" }
        if {[$box xMin] < [$before xMax]} { lappend wrong "$name not east of [$previous getName]" }
    }
    set previous $copy
    incr lane
}
verdict copies [expr {![llength $wrong]}] "[llength $copies] copies [lrange $wrong 0 4]"

# Check spacing: west margin, channels, the central column after copy 3,
# the east strip, and a strip of the planned height on the north and south
set wrong {}
set figures {}
if {[llength $copies] == $copy_count} {
    set first [[lindex $copies 0] getBBox]
    set last [[lindex $copies end] getBBox]
    set margin [um [expr {[$first xMin] - [$die xMin]}]]
    if {abs($margin - $west_margin) > $about * $west_margin} { lappend wrong "west margin $margin um" }
    for {set lane 0} {$lane < $copy_count - 1} {incr lane} {
        set gap [um [expr {[[[lindex $copies [expr {$lane + 1}]] getBBox] xMin] - [[[lindex $copies $lane] getBBox] xMax]}]]
        lappend figures $gap
        if {$lane == $column_after} {
            if {abs($gap - $column_width) > $about * $column_width} { lappend wrong "column of $gap um after copy $lane" }
        } elseif {$gap < $channel_width || $gap > $channel_limit} {
            lappend wrong "channel of $gap um after copy $lane"
        }
    }
    set east [um [expr {[$die xMax] - [$last xMax]}]]
    if {$east < $east_strip_width || $east > $channel_limit} { lappend wrong "east strip $east um" }
    foreach side {south north} strip [list [expr {[$first yMin] - [$die yMin]}] [expr {[$die yMax] - [$first yMax]}]] {
        if {abs([um $strip] - $strip_height) > $about * $strip_height} { lappend wrong "$side strip [um $strip] um" }
    }
} else {
    lappend wrong "no row of $copy_count copies"
}
verdict spacing [expr {![llength $wrong]}] "gaps [join $figures {, }] um [lrange $wrong 0 4]"

# Check that the top's own cells stay off the copies
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach copy $copies {
        if {[overlaps [$inst getBBox] [$copy getBBox]]} { lappend intruders "[$inst getName] on [$copy getName]" }
    }
}
verdict cells_clear [expr {![llength $intruders]}] "[llength $intruders] cells on copies [lrange $intruders 0 4]"

# Check pins: edge and layer of each port, every lane above or below its
# copy and the lanes in order, and the single-bit ports at the middle
set sides {eq_data north eq_valid north clk north dm_data south dm_valid south dm_slip south}
set wrong {}
set seen 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    set wanted [expr {[dict exists $sides $base] ? [dict get $sides $base] : "west"}]
    set box [pin_box $name]
    if {$box eq ""} { lappend wrong "$name unplaced"; continue }
    incr seen
    set side [side_of $box]
    if {$side ne $wanted} { lappend wrong "$name on $side, wants $wanted" }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [layer_index $tech_top_layer($level)]} { lappend wrong "$name on [$layer getName]" }
}
verdict pin_sides [expr {$seen && ![llength $wrong]}] "$seen pins, [llength $wrong] wrong [lrange $wrong 0 4]"

set lane_bits 16
set wrong {}
foreach bus {eq_data dm_data} {
    set bits [bus_bits $bus]
    set copy_bits [expr {[llength $bits] / max(1, [llength $copies])}]
    set spans {}
    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
        set box [pin_box "$bus\[$bit\]"]
        if {$box eq ""} { lappend wrong "$bus\[$bit\] missing"; continue }
        set copy [lindex $copies [expr {$bit / $copy_bits}]]
        if {$copy ne "" && ([$box xMin] < [[$copy getBBox] xMin] || [$box xMax] > [[$copy getBBox] xMax])} {
            lappend wrong "$bus\[$bit\] not over [$copy getName]"
        }
        set lane [expr {$bit / $lane_bits}]
        if {![dict exists $spans $lane]} { dict set spans $lane [list [$box xMin] [$box xMax]] }
        lassign [dict get $spans $lane] west east
        dict set spans $lane [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
    }
    dict for {lane span} $spans {
        if {[dict exists $spans [expr {$lane + 1}]] && [lindex [dict get $spans [expr {$lane + 1}]] 0] <= [lindex $span 1]} {
            lappend wrong "$bus lane [expr {$lane + 1}] not east of lane $lane"
        }
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk eq_valid dm_valid dm_slip} {
    set box [pin_box $name]
    if {$box eq "" || abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [dbu 2.0]} { lappend wrong "$name not in the middle" }
}
verdict pin_order [expr {![llength $wrong]}] [lrange $wrong 0 4]

# Check the grid: supply shapes on every planned layer, and each copy joined
# from M5 to the straps above on both rails
set planned [concat M1 M2 $row_strap_layer $copy_strap_layers $mesh_layers]
set wrong {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { lappend wrong "no $net_name"; continue }
    set layers {}
    set joins [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [box_levels $box] bottom top
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            } elseif {$bottom == [layer_index $row_strap_layer]} {
                foreach copy $copies {
                    if {[overlaps $box [$copy getBBox]]} { dict incr joins [$copy getName] }
                }
            }
        }
    }
    foreach layer $planned {
        if {![dict exists $layers $layer]} { lappend wrong "$net_name has no $layer straps" }
    }
    foreach copy $copies {
        if {![dict exists $joins [$copy getName]]} { lappend wrong "[$copy getName] not joined to $net_name" }
    }
}
verdict grid [expr {![llength $wrong]}] "[llength $wrong] faults [lrange $wrong 0 4]"

# Check that each scan chain runs through the copies in lane order: every
# copy's scan_in comes from the scan_out of the copy before it, through
# buffers only, and the last copy's scan_out reaches a load past them
proc driver_through_buffers {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne "" && [$port getIoType] eq "INPUT"} { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} { return [$inst getName]/[[$driver getMTerm] getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    for {set hops 0} {[llength $nets] && $hops < 64} {incr hops} {
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] { lappend loads [$port getName] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                } else {
                    lappend loads [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        set nets $next
    }
    return $loads
}
set wrong {}
set links 0
if {[llength $copies]} {
    set chain_pins [lsearch -all -inline -regexp [lmap mterm [[[lindex $copies 0] getMaster] getMTerms] { $mterm getName }] {^scan_in\[\d+\]$}]
    foreach pin $chain_pins {
        regexp {\[(\d+)\]} $pin -> chain
        set before ""
        foreach copy $copies {
            set net [[$copy findITerm $pin] getNet]
            set source [expr {$net eq "NULL" ? "" : [driver_through_buffers $net]}]
            if {$before ne "" && $source ne "[$before getName]/scan_out\[$chain\]"} {
                lappend wrong "[$copy getName]/$pin from [expr {$source eq "" ? "nothing" : $source}]"
            } elseif {$before eq "" && $source eq ""} {
                lappend wrong "[$copy getName]/$pin undriven"
            } else {
                incr links
            }
            set before $copy
        }
        set net [[[lindex $copies end] findITerm "scan_out\[$chain\]"] getNet]
        if {$net eq "NULL" || ![llength [loads_through_buffers $net]]} {
            lappend wrong "[[lindex $copies end] getName]/scan_out\[$chain\] without a load"
        }
    }
}
verdict copy_chains [expr {$links && ![llength $wrong]}] "$links copy scan inputs linked [lrange $wrong 0 4]"

# Report the top's own utilization: cells and taps over the rows left to them
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set figures [area_figures]
set own [expr {$row_area > 0 ? ([dict get $figures cell_area] + [dict get $figures tap_area]) / $row_area : 1.0}]
verdict utilization [expr {$own <= $place_density}] \
    "[format %.3f $own] of [format %.1f $row_area] um2 of rows, at most $place_density"
