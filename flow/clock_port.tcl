# Clock source of a pin

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
