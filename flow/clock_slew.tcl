# Clock-net slew repair

# Runs inside flow/cts.tcl right after the tree is built, before any
# balancing. The tree builder leaves long leaf nets where a clock's sinks are
# spread thin (the ring_clk registers run from the west margin to the
# column), and its own wire repair puts one buffer in the middle of such a
# net. Each net whose worst load slew at SS is over the target gets its loads
# split into small groups, each behind a buffer at the group's centre, and a
# chain of repeaters where a group lies far from the driver. The target
# leaves room for the extracted wires, which are slower than the estimate.
set slew_target 50.0
set group_diameter [dbu 20.0]
set repeater_spacing [dbu 60.0]
set group_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set repeater_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

# Worst slew in ps at the loads of a net, estimated at SS
proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Move a point that falls on a hardened block, or in its halo, to the
# nearest side of it, so that legalization does not carry the buffer off
proc off_blocks {x y} {
    set margin [dbu 1.5]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $margin}]
        set x_high [expr {[$box xMax] + $margin}]
        set y_low [expr {[$box yMin] - $margin}]
        set y_high [expr {[$box yMax] + $margin}]
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
        set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
            [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# Put a new buffer between a net and some of its loads
proc split_loads {master name feed loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    $buffer setLocation {*}[off_blocks $x $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Move the tree's buffers off the hardened blocks first. The tree builder
# and its wire repair place some over a copy, and legalization would carry
# them 30 um or more after their slew was judged.
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    set spot [off_blocks $x $y]
    if {$spot ne [list $x $y]} {
        $inst setLocation {*}$spot
        incr moved
    }
}
puts "cts: $moved clock buffers moved off the hardened blocks"

set split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        if {[net_load_slew $net] > $slew_target} { lappend slow_nets $net }
    }
    puts [format "cts: slew pass %d, %d clock nets over %.0f ps at SS" $pass [llength $slow_nets] $slew_target]
    if {![llength $slow_nets]} break

    foreach net $slow_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y

        # Group the loads west to east, each group within the diameter
        set placed {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend placed [list $load $x $y]
        }
        set groups {}
        set group {}
        foreach item [lsort -integer -index 1 $placed] {
            if {[llength $group]} {
                set ys [lmap member [concat $group [list $item]] { lindex $member 2 }]
                set wide [expr {[lindex $item 1] - [lindex $group 0 1] > $group_diameter}]
                set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $group_diameter}]
                if {$wide || $tall || [llength $group] >= 12} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $item
        }
        lappend groups $group

        # Find each group's centre and how many repeater hops it lies from
        # the driver
        set near {}
        set far {}
        foreach group $groups {
            set xs [lmap member $group { lindex $member 1 }]
            set ys [lmap member $group { lindex $member 2 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set hops [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($repeater_spacing)))}]
            set loads [lmap member $group { lindex $member 0 }]
            if {$hops > 1} { lappend far [list $x $y $loads] } else { lappend near [list $x $y $loads] }
        }

        # Gather far groups that lie within one spacing of each other, so
        # that they share one chain of repeaters. With a chain a group, the
        # export's port registers in the west margin came out of four chains
        # of 15 to 19 repeaters, 76 ps apart at SS, and a clean rebuild put
        # four of them 50.3 ps after the mean against sign-off's 50 ps.
        set clusters {}
        foreach item [lsort -real -index 0 $far] {
            if {[llength $clusters]} {
                lassign [lindex $clusters end 0] first_x first_y
                if {abs([lindex $item 0] - $first_x) + abs([lindex $item 1] - $first_y) <= $repeater_spacing} {
                    lset clusters end [concat [lindex $clusters end] [list $item]]
                    continue
                }
            }
            lappend clusters [list $item]
        }

        # Reach each cluster's centre through repeaters no more than the
        # spacing apart, then drive each group from a buffer at its centre
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
            set hops [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($repeater_spacing)))}]
            set feed $net
            for {set hop 1} {$hop < $hops} {incr hop} {
                set step_x [expr {$driver_x + ($x - $driver_x) * $hop / $hops}]
                set step_y [expr {$driver_y + ($y - $driver_y) * $hop / $hops}]
                set repeater [split_loads $repeater_buffer clkbuf_slew_[incr split_count] $feed {} $step_x $step_y]
                set feed [[$repeater findITerm Y] getNet]
            }
            foreach item $cluster {
                lassign $item group_x group_y loads
                split_loads $group_buffer clkbuf_slew_[incr split_count] $feed $loads $group_x $group_y
            }
        }
        foreach item $near {
            lassign $item group_x group_y loads
            split_loads $group_buffer clkbuf_slew_[incr split_count] $net $loads $group_x $group_y
        }
    }
}
puts "cts: $split_count buffers added for clock-net slew"
