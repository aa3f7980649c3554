# Clock tree
source flow/corners.tcl

# Build the tree at SS alone. With the fast Liberty loaded too, the builder
# picks its dummy loads from that corner and finds no master (CTS-0118).
open_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro tree of their own, which clocks them well ahead of the
# registers, so they are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech_macros} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins off the tree"

# Take the hardened blocks' clock pins off too. They get a trunk of their own
# after the register tree is built (flow/clock_trunk.tcl).
set block_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $tech_macros} continue
    set iterm [$inst findITerm clk]
    lappend block_clock_pins $iterm
    $iterm disconnect
}

# Take the registers far from the clock port off the tree as well. The top's
# export registers and reset synchronizer sit beside their pins on the west
# edge, 490 um from the port, and the tree builder stretched every branch to
# their length: the column's registers came 650 ps behind the port.
set far_clock_pins {}
if {[info exists cts_far_distance]} {
    set clock_port_net [[$block findBTerm clk] getNet]
    set port_box [[$block findBTerm clk] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    foreach iterm [$clock_port_net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $port_x) <= [dbu $cts_far_distance]} continue
        lappend far_clock_pins $iterm
        $iterm disconnect
    }
    puts "cts: [llength $far_clock_pins] registers over $cts_far_distance um from the clock port off the tree"
}

# Build the tree in LVT, the flops' own flavour, with the clock wires on M4
# and M5 at M5's resistance (rc.tcl)
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A level may add options of its own (cts_options in its settings)
if {![info exists cts_options]} { set cts_options {} }
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
    -repair_clock_nets {*}$cts_options
set_propagated_clock [all_clocks]

# Hang the far registers on a buffer of their own beside the clock port. The
# slew pass below groups them and drives the groups through repeaters, and
# the balance passes of the trunk bring them to the other registers.
if {[llength $far_clock_pins]} {
    set far_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_far_root]
    set far_net [odb::dbNet_create $block clkbuf_far_root_net]
    $far_net setSigType CLOCK
    [$far_buffer findITerm A] connect $clock_port_net
    [$far_buffer findITerm Y] connect $far_net
    foreach iterm $far_clock_pins { $iterm connect $far_net }
    $far_buffer setLocation $port_x [expr {[$port_box yMin] - [dbu 2.0]}]
    $far_buffer setPlacementStatus PLACED
}

# Give a clock port whose first load the tree builder left far from its pin
# a root buffer beside the pin. In r29 the builder's wire repair put
# ring_clk's first buffer (wire6500) 130 um from its pin on the west edge,
# and the SDC's driving cell gave that buffer's input 91.5 ps of slew at SS
# and 69.1 ps at TT on the extracted wire, against the 60 ps clock-path
# limit. clk gets its root from the trunk (flow/clock_trunk.tcl). Only a
# level with hardened blocks does this; the copy keeps the tree of its
# signed-off run.
if {[llength $block_lefs]} {
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getName] eq "clk" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set box [$port getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads [$net getITerms]
        set farthest 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $port_x) + abs($y - $port_y))}]
        }
        if {$farthest <= [dbu 20.0]} continue
        set core [$block getCoreArea]
        set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [dbu 2.0])}]
        set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [dbu 2.0])}]
        set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_port_root_[$port getName]]
        set root_net [odb::dbNet_create $block clkbuf_port_root_[$port getName]_net]
        $root_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $root_net
        }
        [$root findITerm A] connect $net
        [$root findITerm Y] connect $root_net
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        puts [format "cts: root buffer beside the %s pin, whose farthest load was %.1f um away" \
            [$port getName] [um $farthest]]
    }
}

# Split the leaf nets that miss the clock slew limit
source flow/clock_slew.tcl

# Follow a clock pin up through the tree's buffers to its source: the clock
# gate that drives it, "port" for the free-running tree, or "" otherwise
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}
proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Delay the early gated groups. The builder balances the branches behind
# the 68 clock gates only coarsely, and a group well ahead of the registers'
# median costs setup into it and hold out of it. Each pass puts one more
# buffer ahead of the gate of every group that is still early.
set balance_window 15.0
set balance_buffer [$db findMaster BUFx4_ASAP7_75t_L]
source flow/clock_port.tcl
set register_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "name==CLK"] {
    if {[clock_port [sta::sta_to_db_pin $pin]] eq "clk"} { lappend register_clocks $pin }
}
set balanced 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set all {}
    set groups [dict create]
    foreach pin $register_clocks {
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        set gate [clock_source [sta::sta_to_db_pin $pin]]
        if {$gate ni {port ""}} { dict lappend groups $gate $arrival }
    }
    set register_median [median $all]
    set early 0
    dict for {gate arrivals} $groups {
        if {[median $arrivals] > $register_median - $balance_window} continue
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set name clkbuf_balance_[incr balanced]
        set buffer [odb::dbInst_create $block $balance_buffer $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr early
    }
    puts [format "cts: balance pass %d, registers' median %.0f ps, %d gated groups delayed" $pass $register_median $early]
    if {!$early} break
}

# Hang each SRAM on the free-running tree, never behind a clock gate, with
# a buffer of its own beside each clock pin. The feeding tree net is chosen
# to bring the pin a little ahead of the registers' median, which shortens
# the SRAM read paths and saves hold buffers on its inputs (50 ps of hold).

# Measure the registers' median arrival at SS
estimate_parasitics -placement
set register_arrival [median [lmap pin $register_clocks { get_property $pin arrival_max_rise }]]

# Aim 30 ps ahead of it, and charge each candidate net 0.5 ps a um of
# distance. The new buffer takes about 50 ps at SS, because an SRAM clock
# pin is 25 fF. The pins land near the median, since the new wire slows the
# feeding net. A trunk net is no better, because its extra wire delays
# every register below it and costs hold at the ports.
set sram_lead 30.0
set sram_buffer_delay 50.0
set target [expr {$register_arrival - $sram_lead - $sram_buffer_delay}]
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Choose the feeding net among the free-running tree buffers' inputs
    set best ""
    set best_cost 1e18
    foreach input [get_pins -of_objects [get_cells clkbuf*] -filter "direction==input"] {
        set input_iterm [sta::sta_to_db_pin $input]
        if {[clock_source $input_iterm] ne "port"} continue
        set inst [$input_iterm getInst]
        lassign [$inst getLocation] x y
        set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set arrival [get_property $input arrival_max_rise]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no free-running tree net for [$iterm getName]" }
    set parent [[$best findITerm A] getNet]

    # Place the buffer just outside the pin edge, in the hold-room strip
    set box [$sram getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - [dbu 2.0]}]
    } else {
        set x [expr {[$box xMax] + [dbu 1.0]}]
    }
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} "[$sram getName] [[$iterm getMTerm] getName]" _]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s (%.0f ps, %.1f um away), registers' median %.0f ps" \
        [$iterm getName] $name [$parent getName] $best_arrival $best_distance $register_arrival]
}

# Clock the hardened blocks from a trunk of their own
if {[llength $block_clock_pins]} { source flow/clock_trunk.tcl }

# Legalize the tree and join it to the supply
detailed_placement
global_connect
check_placement -verbose

# Report the tree at SS, with the port budgets counted from it
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    puts [format "cts: %s arrives at %.0f ps" [$iterm getName] $arrival]
}
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
estimate_parasitics -placement
report_cts
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
record_metrics 4_1_cts [dict create hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
save_stage 4_1_cts
