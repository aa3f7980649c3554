# Pin placement helpers

# Expand port names to bits, each bus from bit 0 up
proc bus_bits {args} {
    set block [ord::get_db_block]
    set bits {}
    foreach name $args {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend bits $name
            continue
        }
        set found {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
                lappend found [list $index [$bterm getName]]
            }
        }
        if {![llength $found]} { error "pins: no port $name" }
        foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
    }
    return $bits
}

# Spread pins evenly from one end of a span to the other, on the layer's
# tracks. North and south pins go on a vertical layer, west and east pins on
# a horizontal one, and edge is the die coordinate of the side.
proc spread_pins {side layer names from to edge} {
    set tech [[ord::get_db] getTech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {$side in {north south}} {
        set origin [um [lindex [$grid getGridPatternX 0] 0]]
        set step [um [lindex [$grid getGridPatternX 0] 2]]
        set size {0.024 0.192}
    } else {
        set origin [um [lindex [$grid getGridPatternY 0] 0]]
        set step [um [lindex [$grid getGridPatternY 0] 2]]
        set size {0.192 0.024}
    }
    set count [llength $names]
    set span [expr {$to - $from}]
    if {abs($span) < $count * $step} { error "pins: $count pins do not fit between $from and $to on the $side side" }
    set last ""
    for {set at 0} {$at < $count} {incr at} {
        set along [expr {$from + $span * ($at + 0.5) / $count}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        if {$along eq $last} { error "pins: two pins on one track at $along" }
        set last $along
        if {$side in {north south}} { set location [list $along $edge] } else { set location [list $edge $along] }
        place_pin -pin_name [lindex $names $at] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# Stop if any port is left without a placed pin
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} { set placed 1 }
        }
        if {!$placed} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "pins: [llength $missing] ports without a pin: [lrange $missing 0 9]" }
}
