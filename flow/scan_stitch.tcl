# Scan stitching
source flow/common.tcl
read_db $level_dir/3_1_gplace.odb
set block [ord::get_db_block]

source flow/clock_port.tcl

# Collect the scan flops with their centres, by the clock port that clocks
# them. A chain keeps to one clock.
set by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend by_clock [clock_port [$inst findITerm CLK]] [list $inst \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr flop_count
}
set chains [llength [lsearch -all -regexp [lmap port [$block getBTerms] {$port getName}] {^scan_in\[\d+\]$}]]

# At the top, the chains that come out of the last copy carry clk, and the
# top's own clk flops follow each from east to west, so that they end beside
# the west scan_out pins. A chain that no copy feeds takes another clock's
# flops, from scan_in to scan_out.
set last_copy ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cr_slice"} continue
    if {$last_copy eq "" || [$inst getName] > [$last_copy getName]} { set last_copy $inst }
}
set chain_clock [dict create]
set other_clocks [lsort [lsearch -all -inline -not -exact [dict keys $by_clock] clk]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$last_copy ne "" && [$last_copy findITerm "scan_out\[$chain\]"] eq "NULL"} {
        if {![llength $other_clocks]} { error "scan stitch: chain $chain has no copy and no clock left" }
        set other_clocks [lassign $other_clocks clock]
    } else {
        set clock clk
    }
    dict lappend chain_clock $clock $chain
}
foreach clock [dict keys $by_clock] {
    if {![dict exists $chain_clock $clock]} {
        error "scan stitch: [llength [dict get $by_clock $clock]] flops on '$clock' and no chain for them"
    }
}
if {!$chains || !$flop_count} { error "scan stitch: $flop_count scan flops, $chains scan_in ports" }
set core_left [um [[$block getCoreArea] xMin]]

# Cut each clock's flops into one horizontal band a chain, of equal counts.
# The ports are numbered from the top, so a clock's first chain takes its
# top band.
dict for {clock members} $chain_clock {
    set flops [lsort -real -decreasing -index 2 [dict get $by_clock $clock]]
    set base [expr {[llength $flops] / [llength $members]}]
    set extra [expr {[llength $flops] % [llength $members]}]
    set first 0
    set index 0
    foreach chain $members {
        set count [expr {$base + ($index < $extra)}]
        set band($chain) [lrange $flops $first [expr {$first + $count - 1}]]
        set clock_of($chain) $clock
        incr first $count
        incr index
    }
    puts "scan stitch: [llength $flops] flops on $clock in chains $members"
}

# Order each band west to east in narrow columns, up one column and down
# the next, so that each link spans about a column's width
set column_width 3.0
proc column_order {members column_width core_left} {
    set columns [dict create]
    foreach member $members {
        set column [expr {int(([lindex $member 1] - $core_left) / $column_width)}]
        dict lappend columns $column $member
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# Find the cell pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Distance between two pins in um
proc pin_distance {from to} {
    lassign [$from getAvgXY] found from_x from_y
    lassign [$to getAvgXY] found to_x to_y
    um [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# At the top, end each chain of clk on the flop nearest its scan_out pin,
# taken from whichever band holds it. scan_out is timed in func mode too,
# and the west end of a band can lie hundreds of um from the west pins.
array set tail {}
if {$last_copy ne "" && [dict exists $chain_clock clk]} {
    foreach chain [dict get $chain_clock clk] {
        set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best ""
        foreach other [dict get $chain_clock clk] {
            set index 0
            foreach member $band($other) {
                lassign $member inst x y
                set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                if {![regexp {first_stage|sync} [$inst getName]] && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $other $index]
                }
                incr index
            }
        }
        lassign $best distance other index
        set tail($chain) [lindex $band($other) $index]
        set band($other) [lreplace $band($other) $index $index]
        puts [format "scan stitch: chain %d ends on %s, %.0f um from scan_out" $chain [[lindex $tail($chain) 0] getName] $distance]
    }
}

# Stitch each chain: scan_in drives the first SI, each QN the next SI, and
# the last QN the scan_out port buffer in place of its tie cell. A chain
# must not end on a synchronizer's first stage, whose output would then
# leave the block.
set lengths {}
set wire_total 0.0
array set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order($chain) [column_order $band($chain) $column_width $core_left]
    if {$last_copy eq "" || $clock_of($chain) ne "clk"} {
        set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set order($chain) [lreverse $order($chain)]
        set feed [[$last_copy findITerm "scan_out\[$chain\]"] getNet]
    }
    if {[info exists tail($chain)]} { lappend order($chain) $tail($chain) }

    # Move synchronizer stages off the end of the chain
    set moved 0
    while {[regexp {first_stage|sync} [[lindex $order($chain) end 0] getName]] && $moved < [llength $order($chain)]} {
        set order($chain) [linsert [lrange $order($chain) 0 end-1] 0 [lindex $order($chain) end]]
        incr moved
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL" || $feed eq "NULL" || [$out_port getNet] eq "NULL"} {
        error "scan stitch: chain $chain has no scan input or scan_out net"
    }
    set previous ""
    set wire 0.0
    foreach member $order($chain) {
        set inst [lindex $member 0]
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $feed
        if {$previous ne ""} { set wire [expr {$wire + [pin_distance $previous $scan_pin]}] }
        set previous [$inst findITerm QN]
        set feed [$previous getNet]
    }
    set last [lindex $order($chain) end 0]
    if {[regexp {first_stage|sync} [$last getName]]} {
        error "scan stitch: chain $chain ends on [$last getName], a synchronizer stage"
    }

    # Feed the port buffer from the last QN and remove the tie
    set buffer [net_driver [$out_port getNet]]
    if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [[$buffer getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    set tie [net_driver $tie_net]
    $buffer_input disconnect
    $buffer_input connect $feed
    set wire [expr {$wire + [pin_distance $previous $buffer_input]}]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }

    lappend lengths [llength $order($chain)]
    set wire_total [expr {$wire_total + $wire}]
    puts [format "scan stitch: chain %d on %s, %d flops, %.0f um from first to last flop" \
        $chain $clock_of($chain) [llength $order($chain)] $wire]
}

# Write the chain order. SDFH has only QN, so each link inverts: the flop at
# position p holds the scan_in bit inverted p times, and scan_out shows it
# inverted once per flop in the chain.
set handle [open $reports/scan_chains.rpt w]
puts $handle "# Every link runs from a flop's QN to the next SI, so the chain inverts at every flop."
puts $handle "# polarity: the bit held at a position, or driven on scan_out, against the bit shifted in on scan_in."
puts $handle "# polarity is of the cell's own state, and a flop's QN shows its complement."
puts $handle "scan_flops $flop_count"
puts $handle "chains $chains"
puts $handle "lengths $lengths"
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [llength $order($chain)]
    puts $handle "chain $chain clock $clock_of($chain) scan_in\[$chain\] scan_out\[$chain\] length $length\
        scan_out_polarity [expr {$length % 2 ? "inverted" : "true"}]"
}
puts $handle "# chain position polarity instance x_um y_um"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach member $order($chain) {
        lassign $member inst x y
        puts $handle [format "%d %d %s %s %.3f %.3f" $chain $position \
            [expr {$position % 2 ? "inverted" : "true"}] [$inst getName] $x $y]
        incr position
    }
}
close $handle
puts [format "scan stitch: %d flops in %d chains of %s, %.0f um of links" \
    $flop_count $chains [join [lsort -unique $lengths] " and "] $wire_total]

save_stage 3_2_stitch
