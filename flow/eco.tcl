# Timing ECO on the routed level
source flow/corners.tcl

# Slack at both corners and the electrical misses, for the log
proc eco_figures {} {
    format "setup SS %.1f ps, setup FF %.1f ps, hold SS %.1f ps, hold FF %.1f ps, %d slew and %d capacitance violations" \
        [corner_slack SS max] [corner_slack FF max] [corner_slack SS min] [corner_slack FF min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Sorted pins of a net, to find the nets that the repair reconnected
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

# Master, origin and orientation of a cell
proc cell_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

# Shapes of a routed net, each as its kind, its via or layer, the via's
# point, its box and its lowest layer
proc wire_shapes {net} {
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes {}
    odb::dbWirePathItr_begin $path_iterator [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
                [odb::dbShape_yMax $shape]]
            if {[odb::dbShape_isVia $shape]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
                lappend shapes [list via $via [$point getX] [$point getY] {*}$box [[$via getBottomLayer] getName]]
            } else {
                set layer [odb::dbShape_getTechLayer $shape]
                lappend shapes [list segment $layer 0 0 {*}$box [$layer getName]]
            }
        }
    }
    odb::delete_dbWirePathItr $path_iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

# Minimum-area patches of a routed net, each as its layer and box. The path
# iterator leaves them out, so their offsets are read from the wire's own
# codes (a rectangle code and three operands), and their layer and anchor
# point from the decoder, in the same order.
proc wire_patches {net} {
    set wire [$net getWire]
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        lappend offsets [lmap next {0 1 2 3} { $wire getData [expr {$index + $next}] }]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patches {}
    set point {}
    while {[set code [$decoder next]] != 12} {
        if {$code == 4} {
            set point [$decoder getPoint]
        } elseif {$code == 5} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$code == 8} {
            if {![llength $point] || [llength $patches] >= [llength $offsets]} {
                error "eco: patch of [$net getName] without its point or offsets"
            }
            lassign $point x y
            lassign [lindex $offsets [llength $patches]] x1 y1 x2 y2
            lappend patches [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                [expr {$y + $y2}]]
        }
    }
    if {[llength $patches] != [llength $offsets]} {
        error "eco: [llength $offsets] patch codes but [llength $patches] patches on [$net getName]"
    }
    return $patches
}

# Bounding box of a routed net's shapes
proc wire_box {net} {
    set xs {}
    set ys {}
    foreach shape [wire_shapes $net] {
        lassign $shape kind object x y x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]
}

# Merge boxes that overlap until none do
proc merge_boxes {boxes} {
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set hit -1
            for {set index 0} {$index < [llength $result]} {incr index} {
                lassign [lindex $result $index] left bottom right top
                if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
                    set hit $index
                    break
                }
            }
            if {$hit < 0} {
                lappend result $box
                continue
            }
            lset result $hit [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] \
                [expr {max($top, $y2)}]]
            set merged 1
        }
        set boxes $result
    }
    return $boxes
}

# Whether a box overlaps an edited cell
proc crosses_edited {x1 y1 x2 y2} {
    global edited_tiles tile
    for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
        for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
            if {![dict exists $edited_tiles $x,$y]} continue
            foreach box [dict get $edited_tiles $x,$y] {
                lassign $box left bottom right top
                if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} { return 1 }
            }
        }
    }
    return 0
}

# Whether a box overlaps a hardened block
proc crosses_block {x1 y1 x2 y2} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} { return 1 }
    }
    return 0
}

# Put a buffer halfway along a slow clock hop on its row, where that point
# lies off the copies, as in a strip. The new net keeps the hop's rule.
proc split_clock_hop {net load driver_x load_x row_y} {
    global clock_splits
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set x [expr {($driver_x + $load_x) / 2}]
    set half_width [expr {[$master getWidth] / 2}]
    if {[crosses_block [expr {$x - $half_width}] [expr {$row_y - [$master getHeight]}] \
        [expr {$x + $half_width}] [expr {$row_y + [$master getHeight]}]]} {
        return 0
    }
    set name eco_clock_[incr clock_splits]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$load getName]] -buffer_name $name \
        -net_name ${name}_net -location [list [um $x] [um $row_y]]
    set new_net [$load getNet]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set name [[$iterm getInst] getName] }
    }
    puts [format "eco: %s halfway along %s at (%.2f, %.2f) um" $name [$net getName] [um $x] [um $row_y]]
    return 1
}
set clock_splits 0

# Hand the router every unchanged net as special wiring, so that it keeps
# those wires and routes only the changed nets. A plain detailed_route on
# the routed top starts over on every net. The held nets' own wires are
# detached meanwhile, since the router deletes them, and their guides too,
# since it rejects a special net's guides. A held net with a non-default
# rule is held widened on each side by what its rule's spacing adds to the
# layer's, since the router keeps only the layer's spacing to a special
# net: in r30 two ECO nets ran 0.024 um beside clock_wide nets on M4, whose
# rule asks 0.048 um. A held net also carries the corner keep-outs that the
# check gave it (corner_keepouts).
proc hold_wires {nets} {
    global held_guides held_wire held_keepouts
    foreach net $nets {
        set swire [odb::dbSWire_create $net ROUTED]
        set rule [$net getNonDefaultRule]
        foreach shape [wire_shapes $net] {
            lassign $shape kind object x y x1 y1 x2 y2
            if {$kind eq "via"} {
                odb::dbSBox_create $swire $object $x $y NONE
                continue
            }
            set grow 0
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $object]
                if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$object getSpacing]} {
                    set grow [expr {[$layer_rule getSpacing] - [$object getSpacing]}]
                }
            }
            odb::dbSBox_create $swire $object [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
                [expr {$y2 + $grow}] NONE
        }
        foreach patch [wire_patches $net] {
            odb::dbSBox_create $swire {*}$patch NONE
        }
        if {[info exists held_keepouts([$net getName])]} {
            foreach keepout $held_keepouts([$net getName]) {
                lassign $keepout layer_name x1 y1 x2 y2
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        set held_guides([$net getName]) $guides
        set held_wire([$net getName]) [$net getWire]
        odb::dbWire_detach [$net getWire]
        $net setSpecial
    }
}

# Give held nets back their own wiring and guides
proc release_wires {nets} {
    global held_guides held_wire
    foreach net $nets {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        odb::dbWire_attach $held_wire([$net getName]) $net
        foreach guide $held_guides([$net getName]) {
            lassign $guide layer via_layer x1 y1 x2 y2 congested term jumper
            set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $new setIsConnectedToTerm $term
            $new setIsJumper $jumper
        }
        unset held_guides([$net getName]) held_wire([$net getName])
    }
}

# Read the corner keep-outs that the checks so far found, as boxes in
# database units on each held net. The router keeps a new wire only to the
# plain spacing of a held one, so a corner-spacing marker (0.020 um on M2
# and M3, against 0.018 um of spacing) comes back wherever an ECO net ends
# diagonally beside a held net's end. The marker's box, grown by the
# difference, is held as part of the held net, and the plain spacing to it
# then keeps the corners apart. In r30's second round one ECO net after
# another met a new held neighbour at such a corner (seven attempts).
proc corner_keepouts {file} {
    global held_keepouts
    array unset held_keepouts
    if {![file exists $file]} return
    set grow [dbu 0.002]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line name layer x1 y1 x2 y2
        lappend held_keepouts($name) [list $layer [expr {[dbu $x1] - $grow}] [expr {[dbu $y1] - $grow}] \
            [expr {[dbu $x2] + $grow}] [expr {[dbu $y2] + $grow}]]
    }
    close $handle
}

# The ECO takes four kinds of session: extraction of the routed wires, then
# repair, legalization and pin access, then the route of the changed nets and
# a check of them, which alternate until the check is clean. The
# extraction rewrites every wire in path order and drops the router's
# minimum-area patches, so its session saves nothing.
#
# The ECO runs in rounds (flow/route.mk). The first starts from the detailed
# route; each later one repairs the checkpoint that the round before left, on
# that round's own extraction, and routes what it changed. In r29 the one
# round left two load pins over the 320 ps slew limit at SS (wire6117/A at
# 438 ps, place5006/A at 327 ps): their nets were new or changed in the
# repair, timed without wires, and routed longer than their pins' distance.
set step $::env(ECO_STEP)
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_3_eco"}]
if {$step eq "extract"} {
    open_corners ${eco_from}
    extract_stage ${eco_from}
} elseif {$step eq "repair"} {
    open_corners ${eco_from}
    set block [ord::get_db_block]

    # Time the routed wires as extracted. Nothing is estimated first, because
    # the incremental global route refuses a mix of estimated and extracted
    # parasitics.
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    foreach corner {SS FF} { read_spef -corner $corner $level_dir/${eco_from}.spef }
    read_sdc constraints/${level}_flow.sdc
    set before [dict create setup_ss [corner_slack SS max] hold_ff [corner_slack FF min]]
    puts "eco: before, [eco_figures]"

    # Note every cell's place and every net's pins
    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [cell_place $inst] }
    set pins [dict create]
    foreach net [$block getNets] { dict set pins [$net getName] [net_pins $net] }

    # Repair slew and capacitance, then setup at SS and hold at both corners.
    # repair_timing must run inside the incremental global route: on a routed
    # database without it, setup repair crashes (signal 11) in
    # grt::GlobalRouter::getPinGridPositions, called from the resizer's
    # buffering. The new nets are timed without wires until they are routed.
    set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10

    if {$eco_setup_repair} {
        repair_timing -setup -setup_margin $eco_setup_margin -verbose
    } else {
        puts "eco: setup repair left out"
    }
    # Keep the setup margin through hold repair. In r20 a hold buffer for
    # margin at the eq_valid port, on the branch shared with the link across
    # the row, took that link from 36 to 5 ps.
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose

    # Buffer each load pin within 40 ps of the 320 ps slew limit halfway
    # from its driver. In r18 place8076/A stayed at 363 ps at SS, at the end
    # of a 165 um strip net: repair_design finds no parasitics of its own
    # here (EST-0027) and passed it.
    set_max_transition 280 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    read_sdc constraints/${level}_flow.sdc
    set slew_buffers 0
    foreach line [split $slew_report \n] {
        set pin [lindex $line 0]
        if {![string match */* $pin] || [set iterm [$block findITerm $pin]] eq "NULL"} continue

        # Skip a driver's own pin, whose loads are listed too. Buffering it as
        # a load tied the new buffer's input to nothing and its output to the
        # driver's (r33: eco_slew_8 and eco_slew_26 on _8002_/Y and _5321_/Y).
        if {[$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found load_x load_y
        set name eco_slew_[incr slew_buffers]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name $name \
            -net_name ${name}_net -location [list [um [expr {($driver_x + $load_x) / 2}]] \
            [um [expr {($driver_y + $load_y) / 2}]]]
        puts "eco: $name halfway from [[$driver getInst] getName] to $pin"
    }

    # Move both buffers of a clock hop onto the row of its routed crossing
    # where the load's slew at SS on the extracted wires is within 5 ps of
    # the SDC's 60 ps clock-path limit. A hop over a copy crosses on the
    # layers above the copy's obstructions, between buffers that the tree's
    # slew pass put in the channels on either side at the row that it
    # planned. In r21 the crossing of clkbuf_slew_158_net over u_slice1 found
    # no free track at that row and took one 25 um north, with 52 um of M7 up
    # and back: 160 um of wire for a 108 um hop, and 60.2 ps at
    # clkbuf_slew_159/A, where the other hops over a copy read 31 to 39 ps.
    # With both buffers on the crossing's row, the hop's own track, freed by
    # the reroute, takes it straight. The clock nets are not repaired above,
    # so their slews here are still those of the extraction.
    set clock_slew_target 55.0
    set clock_moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] != 1} continue
        set load [lindex $loads 0]
        set slew [get_property [sta::find_pin [$load getName]] slew_max]
        if {$slew <= $clock_slew_target} continue
        set hop "[$net getName] ([format %.1f $slew] ps at [$load getName])"
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]
            || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            puts "eco: $hop left as it is: not a hop between two buffers"
            continue
        }
        set longest 0
        foreach shape [wire_shapes $net] {
            lassign $shape kind object x y x1 y1 x2 y2
            if {$kind ne "segment" || [$object getDirection] ne "HORIZONTAL" || $x2 - $x1 <= $longest} continue
            set longest [expr {$x2 - $x1}]
            set row_y [expr {($y1 + $y2) / 2}]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        if {!$longest || max(abs($row_y - $driver_y), abs($row_y - $load_y)) < [dbu 2.0]} {
            if {![split_clock_hop $net $load $driver_x $load_x $driver_y]} {
                puts "eco: $hop left as it is: its crossing runs on its buffers' row"
            }
            continue
        }
        set moves {}
        foreach iterm [list $driver $load] {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [$inst getLocation] x y
            set y [expr {$y + $row_y - $pin_y}]
            set height [[$inst getMaster] getHeight]
            set width [[$inst getMaster] getWidth]
            if {[crosses_block $x $y [expr {$x + $width}] [expr {$y + $height}]]} break
            lappend moves $inst $x $y
        }
        if {[llength $moves] != 6} {
            puts "eco: $hop left as it is: the crossing's row lies on a copy at one end"
            continue
        }
        foreach {inst x y} $moves {
            $inst setLocation $x $y
            lappend clock_moves [$inst getName]
        }
        puts [format "eco: %s, its buffers moved from %.2f and %.2f um to the crossing's row at %.2f um" $hop \
            [um $driver_y] [um $load_y] [um $row_y]]
        split_clock_hop $net $load $driver_x $load_x $row_y
    }
    puts "eco: repaired, [eco_figures]"

    # Legalize only the new, resized and moved cells: every other placed cell
    # is locked in place meanwhile
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]
            || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]
            || $name in $clock_moves} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Count the edits and collect the nets to route again: those of new, resized
    # or moved cells, and those whose pins changed
    set added 0
    set resized 0
    set moved 0
    set changed [dict create]
    set tile [dbu 1.0]
    set site_width [dbu $tech_site_width]
    set edited_tiles [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [cell_place $inst]
        if {![dict exists $places $name]} {
            incr added
        } elseif {[lindex [dict get $places $name] 0] ne [lindex $place 0]} {
            incr resized
        } elseif {[dict get $places $name] ne $place} {
            incr moved
        } else {
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $site_width}]
        set y1 [$box yMin]
        set x2 [expr {[$box xMax] + $site_width}]
        set y2 [$box yMax]
        for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
            for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
                dict lappend edited_tiles $x,$y [list $x1 $y1 $x2 $y2]
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    set removed 0
    dict for {name place} $places {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set changed $name $net }
    }

    # Route again the unchanged nets whose M1 or M2 crosses an edited cell too:
    # held in place, such a wire would short the cell's pins or block their
    # access.
    set crossing 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes $net] {
            lassign $shape kind object x y x1 y1 x2 y2 layer
            if {$layer in {M1 M2} && [crosses_edited $x1 $y1 $x2 $y2]} {
                dict set changed [$net getName] $net
                incr crossing
                break
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $added added, $resized resized, $removed removed and $moved moved cells"
    puts "eco: [dict size $changed] nets to route, $crossing of them unchanged but crossing an edited cell"
    global_route -end_incremental

    # Find pin access while every net is still regular, new cells included. The
    # routing session then leaves it as it is: with the held nets special, the
    # router's own pin access crashes (signal 11) while writing their access
    # points. In the same session, the router would route from the design that
    # pin_access read, which has every net regular.
    pin_access
    save_stage ${eco_name}_repair
    record_metrics ${eco_name}_repair [dict create \
        setup_ss_ps [format %.1f [dict get $before setup_ss]] hold_ff_ps [format %.1f [dict get $before hold_ff]] \
        added $added resized $resized removed $removed moved $moved nets_to_route [dict size $changed] \
        crossing_nets $crossing slew_buffers $slew_buffers clock_buffers_moved [llength $clock_moves]]
} elseif {$step eq "route"} {
    # Each attempt at the route is a session of its own (flow/eco_route.sh),
    # since the router stops with DRT-0053 when it runs a second time in a
    # session on nets that the first run held
    set attempt $::env(ECO_ATTEMPT)
    set attempts $::env(ECO_ATTEMPTS)
    open_corners [expr {$attempt == 1 ? "${eco_name}_repair" : "${eco_name}_retry"}]
    set block [ord::get_db_block]
    set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)

    # Hold every routed net, and route those without wires
    corner_keepouts $reports/${eco_name}_keepouts.txt
    set held {}
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            lappend held $net
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set changed [$net getName] $net
        }
    }
    set violations 0
    set route_seconds 0
    if {[dict size $changed]} {
        hold_wires $held
        puts "eco: attempt $attempt, routing [dict size $changed] nets, holding [llength $held]"
        set drc_report $reports/${eco_name}_drc.rpt
        set route_log $reports/${eco_name}_route_$attempt.log
        file delete -force $drc_report
        set start [clock seconds]
        # Stop after eight passes and route what is left in a new session. In
        # r19's first attempt the violations stood at 5 to 7 from the fifth
        # pass to the 64th, which took 12 of its 15 minutes.
        set command [list detailed_route -no_pin_access -droute_end_iter 8 -output_drc $drc_report -verbose 1]
        set failed [catch {tee -file $route_log $command} message]
        set route_seconds [expr {[clock seconds] - $start}]
        set handle [open $reports/${eco_name}_route_seconds.txt a]
        puts $handle $route_seconds
        close $handle
        release_wires $held
        if {$failed && ![string match *DRT-1231* $message]} { error "eco: detailed_route failed with $message" }
        if {!$failed} { set violations [drt::detailed_route_num_drvs] }

        # Find the nets in the way: after DRT-1231, the held nets on a cell
        # with a pin that the router could not reach, and after a route with
        # violations left, every net that they name. In r17's test a held
        # input of an XOR2 and the new hold net on its other input shorted,
        # and the router cannot move a held wire.
        set blocked [dict create]
        if {$failed} {
            set handle [open $route_log]
            foreach line [split [read $handle] \n] {
                if {![string match *DRT-1231* $line]} continue
                foreach word [regexp -all -inline {\S+/\S+} $line] {
                    set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
                    if {$inst eq "NULL"} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [lsearch -exact $held $net] >= 0} { dict set blocked [$net getName] $net }
                    }
                }
            }
            close $handle
            set reason DRT-1231
        } elseif {$violations} {
            set handle [open $drc_report]
            foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set blocked $name $net }
            }
            close $handle
            set reason "$violations violations"
        }

        # Unwire them and route them in a new session, four at most
        if {[dict size $blocked] && $attempt < $attempts} {
            dict for {name net} $blocked {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            set handle [open $reports/${eco_name}_nets.rpt [expr {$attempt == 1 ? "w" : "a"}]]
            foreach name [lsort [dict keys $changed]] { puts $handle $name }
            close $handle
            save_stage ${eco_name}_retry
            puts "eco: $reason, [dict size $blocked] nets to route again in attempt [expr {$attempt + 1}]"
            exit
        }
        if {$failed} { error "eco: detailed_route failed with $message" }
    }

    # List the routed nets and hand the route to the check
    set handle [open $reports/${eco_name}_nets.rpt [expr {$attempt == 1 ? "w" : "a"}]]
    foreach name [lsort [dict keys $changed]] { puts $handle $name }
    close $handle
    save_stage ${eco_name}_routed
} elseif {$step eq "check"} {
    # Check the ECO's nets against their neighbours in a new session. The
    # router holds a new wire to the corner-spacing rule only against the
    # wires that it routes, not against held ones: r19 was signed off with 14
    # corner-spacing markers, each between an ECO net and a held net, where
    # the router reported none.
    set attempt $::env(ECO_ATTEMPT)
    set attempts $::env(ECO_ATTEMPTS)
    open_corners ${eco_name}_routed
    set block [ord::get_db_block]
    set eco_nets [dict create]
    set handle [open $reports/${eco_name}_nets.rpt]
    foreach name [split [string trim [read $handle]] \n] { dict set eco_nets $name 1 }
    close $handle

    # Check a box around each ECO net, with overlapping boxes merged
    set margin [dbu 1.0]
    set boxes {}
    dict for {name flag} $eco_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        lassign [wire_box $net] x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
            [expr {$y2 + $margin}]]
    }
    set boxes [merge_boxes $boxes]
    set markers {}
    set index 0
    foreach box $boxes {
        set check_report $reports/${eco_name}_check_[incr index].rpt
        drt::check_drc -box $box -output_file $check_report -marker_name eco_check_$index
        set handle [open $check_report]
        set text [read $handle]
        close $handle
        foreach {match type sources where} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
            # Keep the names escaped as the database and the ECO's net list
            # write them. Unescaped, a bus bit such as cor_block_phase[25]
            # matched no ECO net, and r28's five markers between its link nets
            # and held nets were dropped.
            set nets [lsort -unique [lmap word [regexp -all -inline {net:\S+} $sources] {
                string range $word 4 end }]]
            if {[llength $nets] < 2} continue
            if {![llength [lmap name $nets { if {[dict exists $eco_nets $name]} { set name } else continue }]]} continue
            lappend markers [list $type $nets $where]
        }
    }
    puts "eco: check of [llength $boxes] areas around [dict size $eco_nets] ECO nets, [llength $markers] markers"

    # Route again the nets of every marker found so far: the ECO nets, and the
    # others where they are short and have no non-default rule, so that the
    # router sees both sides. A pair found twice has all its nets routed
    # again. In the test on r19's route, a repeater net came back four times
    # to the same corner of a held trunk net, where its pin leaves it no
    # other way, and an ECO net rerouted alone met a new held neighbour in
    # each attempt. A first try of r30 rerouted instead both nets of each
    # marker of the last check only, long and ruled ones too. Its first round
    # had not cleared after nine attempts (28, 7, 4, 7, 4, 2, 1, 1 and 1
    # markers) against r29's four (29, 14, 1, 0): its rerouted long nets met
    # new neighbours along their length, and net6083 went back and forth
    # between a corner with _0003_ and one with net8839, two held nets that
    # this rule reroutes together once both pairs are found.
    set seen_file $reports/${eco_name}_marker_pairs.txt
    set seen {}
    if {[file exists $seen_file]} {
        set handle [open $seen_file]
        set seen [split [string trim [read $handle]] \n]
        close $handle
    }
    set handle [open $seen_file a]
    set keepout_file $reports/${eco_name}_keepouts.txt
    set keepout_handle [open $keepout_file a]
    foreach marker $markers {
        lassign $marker type nets where
        set again [expr {[lsearch -exact $seen $nets] >= 0}]
        puts "eco: $type between [join $nets { and }] at $where[expr {$again ? ", found before" : ""}]"
        puts $handle $nets
        lappend seen $nets

        # Give the held net of a corner-spacing pair a keep-out there, the
        # first time the pair is found, and route only the ECO net again
        set held_names [lmap name $nets { if {[dict exists $eco_nets $name]} continue; set name }]
        if {$type ne "Corner Spacing" || $again || [llength $nets] != 2 || [llength $held_names] != 1} continue
        if {![regexp {^\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $where -> \
            x1 y1 x2 y2 layer]} {
            error "eco: cannot read the marker's box '$where'"
        }
        puts $keepout_handle [list [lindex $held_names 0] $layer $x1 $y1 $x2 $y2]
    }
    close $keepout_handle
    close $handle
    set handle [open $keepout_file]
    set keepouts [split [string trim [read $handle]] \n]
    close $handle
    set kept [dict create]
    foreach keepout $keepouts { dict set kept [lindex $keepout 0] 1 }
    set reroute [dict create]
    if {[llength $markers]} {
        foreach nets [lsort -unique $seen] {
            set again [expr {[llength [lsearch -all -exact $seen $nets]] > 1}]
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                if {![dict exists $eco_nets $name] && !$again} {
                    if {[dict exists $kept $name]} continue
                    if {[$net getNonDefaultRule] ne "NULL"} continue
                    lassign [wire_box $net] x1 y1 x2 y2
                    if {$x2 - $x1 > [dbu 50.0] || $y2 - $y1 > [dbu 50.0]} continue
                }
                dict set reroute $name $net
            }
        }
    }
    if {[dict size $reroute] && $attempt < $attempts} {
        dict for {name net} $reroute { odb::dbWire_destroy [$net getWire] }

        # Drop the keep-outs of a held net that is routed again
        set handle [open $keepout_file w]
        foreach keepout $keepouts {
            if {![dict exists $reroute [lindex $keepout 0]]} { puts $handle $keepout }
        }
        close $handle
        save_stage ${eco_name}_retry
        puts "eco: [llength $markers] markers, [dict size $reroute] nets to route again in attempt [expr {$attempt + 1}]"
        exit
    }
    # Stop with the markers left, since sign-off's routing check finds them
    # too. The checkpoint is kept under its own name to read them from.
    if {[llength $markers]} {
        save_stage ${eco_name}_markers
        error "eco: [llength $markers] markers left after the last attempt"
    }

    # Count the open nets and the antenna rule breaks
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr open_nets }
    }
    set antenna_nets [check_antennas -report_file $reports/${eco_name}_antennas.rpt]
    set route_seconds 0
    if {[file exists $reports/${eco_name}_route_seconds.txt]} {
        set handle [open $reports/${eco_name}_route_seconds.txt]
        set route_seconds [tcl::mathop::+ {*}[read $handle]]
        close $handle
    }
    puts [format "eco: %d check markers, %d antenna nets, %d open nets, %d s of routing on %d threads" \
        [llength $markers] $antenna_nets $open_nets $route_seconds [ord::thread_count]]
    save_stage ${eco_name}

    # Extract the routed wires again and report on those
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    extract_stage ${eco_name}
    puts "eco: after, [eco_figures]"
    record_metrics ${eco_name} [dict create \
        setup_ss_ps [format %.1f [corner_slack SS max]] \
        hold_ss_ps [format %.1f [corner_slack SS min]] \
        hold_ff_ps [format %.1f [corner_slack FF min]] \
        slew_violations [sta::max_slew_violation_count] \
        rerouted_nets [dict size $eco_nets] check_markers [llength $markers] antenna_nets $antenna_nets \
        open_nets $open_nets route_seconds $route_seconds threads [ord::thread_count] attempts $attempt]
    if {$open_nets} { error "eco: $open_nets open nets left" }
} else {
    error "eco: no step $step"
}
