# Clock trunk to the hardened blocks

# Runs inside flow/cts.tcl once the register tree is built, with the blocks'
# clock pins in block_clock_pins. The blocks stand in one row with their
# clock pins on their north edges, so the trunk is a binary tree along the
# north strip: each level splits its pins into a west and an east half and
# puts a buffer at the centre of each half. Every pin then sees the same
# wire lengths and buffers, which keeps the blocks balanced whatever the
# wire RC turns out to be after routing.
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
# The balance chain's last buffer drives the register tree's root across
# the column. As a BUFx4 it gave that pin 78 ps of slew at SS in r17.
set delay_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_box [$clock_port getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set strip_gap [dbu 1.0]
# Segments of 80 um keep the trunk's slew under the clock limit at SS with
# room for extraction. At 120 um the estimate read 67 ps.
set max_segment [dbu 80.0]

# Add a buffer between a net and the pins it should drive
proc insert_clock_buffer {master name feed loads x y} {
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
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Drive a buffer at x from a net that starts at from_x, with repeaters where
# the run is longer than a segment, and return the buffer's output net
proc trunk_segment {name feed from_x x y} {
    global trunk_buffer max_segment
    set hops [expr {int(ceil(abs($x - $from_x) / double($max_segment)))}]
    for {set hop 1} {$hop < $hops} {incr hop} {
        set step_x [expr {$from_x + ($x - $from_x) * $hop / $hops}]
        set feed [insert_clock_buffer $trunk_buffer ${name}_repeater$hop $feed {} $step_x $y]
    }
    insert_clock_buffer $trunk_buffer $name $feed {} $x $y
}

# Split pins, sorted west to east, into halves down to single pins. Each
# half's buffer sits midway between its outer pins.
proc trunk_level {name feed from_x pins y} {
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] iterm x
        set net [trunk_segment $name $feed $from_x $x $y]
        $iterm disconnect
        $iterm connect $net
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {w e} {
        set centre [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
        if {[llength $part] == 1} {
            trunk_level $name$side $feed $from_x $part $y
        } else {
            set net [trunk_segment $name$side $feed $from_x $centre $y]
            trunk_level $name$side $net $centre $part $y
        }
    }
}

# Drive the register tree and the trunk from one root buffer at the clock
# pin, so that the port sees a single light load
set root_y [expr {[$root_box yMin] - $strip_gap}]
set port_loads [$clock_net getITerms]
set clock_net [insert_clock_buffer [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_trunk_root \
    $clock_net $port_loads $root_x $root_y]

# Build the tree from the root, in the strip just above the block pins
set pins {}
foreach iterm $block_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
}
set pins [lsort -integer -index 1 $pins]
set trunk_y [expr {[lindex $pins 0 2] + $strip_gap}]
trunk_level clkbuf_trunk_ $clock_net $root_x $pins $trunk_y

# Arrival at a pin at SS, rising edge
proc pin_arrival {iterm} {
    get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}
estimate_parasitics -placement
set arrivals [lmap iterm $block_clock_pins { pin_arrival $iterm }]
set block_pins [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: trunk to %d block pins, arrivals %.0f to %.0f ps" [llength $block_clock_pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Balance the leaves of the register tree. The tree builder left the top's
# own registers, which spread over 500 um of the die, 180 ps apart. Each
# pass moves the registers of every leaf net whose median is early against
# the 90th percentile of all registers, as it was before the first pass,
# behind one more buffer. Clock gates
# on the same net stay where they are.
proc leaf_groups {pins} {
    set groups [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [$iterm getNet] [list $iterm [get_property $pin arrival_max_rise]]
    }
    return $groups
}
set leaf_window 15.0
for {set pass 1} {$pass <= 12} {incr pass} {
    estimate_parasitics -placement
    set all [lsort -real [lmap pin $register_clocks { get_property $pin arrival_max_rise }]]
    if {$pass == 1} { set target [lindex $all [expr {int(0.9 * [llength $all])}]] }
    set early 0
    dict for {net members} [leaf_groups $register_clocks] {
        if {[median [lmap member $members { lindex $member 1 }]] > $target - $leaf_window} continue
        set loads [lmap member $members { lindex $member 0 }]
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        insert_clock_buffer $leaf_buffer "clkbuf_leaf_delay_${pass}_[incr early]" $net $loads $x $y
    }
    puts [format "cts: leaf pass %d, registers from %.0f to %.0f ps, 90th percentile %.0f ps, %d leaves delayed" \
        $pass [lindex $all 0] [lindex $all end] $target $early]
    if {!$early} break
}

# Read a block's mean register latency at SS, measured on its own extracted
# wires when its views were written
proc block_latency {file} {
    set value [string trim [read [set handle [open $file]]][close $handle]]
    if {![string is double -strict $value]} { error "cts: no latency in $file" }
    return $value
}
set insertion [block_latency [dict get $block_latency_files SS]]

# Balance the register tree against the blocks' registers, which sit one
# latency behind the block pins: delay whichever side is early, one buffer a
# pass, at the root of its own branch. Both hang from the root net. Both
# sides are compared by their mean, from which the port budgets count.
set register_roots {}
set trunk_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue

    # Leave the far registers' branch undelayed: its wire alone brings them
    # near the others' mean, and it sets the earliest that mean can be
    if {[[$iterm getInst] getName] eq "clkbuf_far_root"} continue
    if {[string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
        lappend trunk_roots $iterm
    } else {
        lappend register_roots $iterm
    }
}
if {![llength $register_roots]} { error "cts: no register tree on [$clock_net getName]" }
#
# The block pins are timed with the RC of the clock nets at double spacing,
# since every net from the root to them is one. On the plain clock figures
# r19's estimate put them at 289 ps, and its extraction at 251 to 261 ps,
# which left the copies' registers 33 ps ahead of the top's in flat timing.
# The register tree keeps the plain figures, which its extraction matched
# within 2 ps. A window of 10 ps holds the mean within half a buffer of 16 to
# 17 ps.
#
# Both means are also brought to the middle of the far registers' spread,
# which are the export's port registers in the west margin and are timed on
# the same spaced figures. In r20 the means met at 505 ps, and the far branch
# reached its registers at 505 to 571 ps, 66 ps past the mean at SS against
# the 50 ps of sign-off's port-register check.
set register_window 10.0
set far_clocks [lmap pin $register_clocks {
    if {[lsearch -exact $far_clock_pins [sta::sta_to_db_pin $pin]] < 0} continue
    set pin
}]
puts "cts: [llength $far_clocks] far registers in the balance"
set register_feed $clock_net
set trunk_feed $clock_net
lassign $::tech_spaced_clock_rc spaced_resistance spaced_capacitance
for {set pass 1} {$pass <= 40} {incr pass} {
    set_wire_rc -clock -resistance $spaced_resistance -capacitance $spaced_capacitance
    estimate_parasitics -placement
    set block_pins [expr {[tcl::mathop::+ {*}[lmap iterm $block_clock_pins { pin_arrival $iterm }]] / [llength $block_clock_pins]}]
    set far_middle 0.0
    if {[llength $far_clocks]} {
        set far_arrivals [lmap pin $far_clocks { get_property $pin arrival_max_rise }]
        set far_middle [expr {([tcl::mathfunc::min {*}$far_arrivals] + [tcl::mathfunc::max {*}$far_arrivals]) / 2}]
    }
    source $::env(TECH_DIR)/rc_$level.tcl
    estimate_parasitics -placement
    set register_arrivals [lmap pin $register_clocks { get_property $pin arrival_max_rise }]
    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set block_registers [expr {$block_pins + $insertion}]
    set goal [expr {max($block_registers, $far_middle)}]
    puts [format "cts: block balance pass %d, registers' mean %.0f ps, blocks' registers %.0f ps (pins %.0f + latency %.0f), far registers' middle %.0f ps" \
        $pass $register_mean $block_registers $block_pins $insertion $far_middle]
    if {$register_mean < $goal - $register_window} {
        set register_feed [insert_clock_buffer $delay_buffer "clkbuf_register_delay_$pass" \
            $register_feed $register_roots $root_x $root_y]
    } elseif {$block_registers < $goal - $register_window || $register_mean > $block_registers + $register_window} {
        set trunk_feed [insert_clock_buffer $trunk_buffer "clkbuf_trunk_delay_$pass" \
            $trunk_feed $trunk_roots $root_x $root_y]
    } else {
        break
    }
}

# Route the long clock nets of this level at double spacing on M4 to M7:
# the trunk, the balance chain and the repeater chains of the slew pass. At
# the default spacing the trunk's coupling in the north strip was four times
# its ground capacitance in r17, and set the west copies' clock 48 ps and the
# east ones 20 ps later on extraction than on the estimate that balanced
# them. The width stays: double-width wires on M4 and M5 broke the layers'
# rectangle-only rule at every via, and the router did not converge.
create_ndr -name clock_wide -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set wide_nets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^clkbuf_(trunk_|register_delay_|far_root$)} $name]
        && !([string match clkbuf_slew_* $name] && [string match BUFx12f* $master])} continue
    assign_ndr -ndr clock_wide -net [[[$inst findITerm Y] getNet] getName]
    incr wide_nets
}
puts "cts: $wide_nets clock nets at double spacing"
