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

# Find every net of a clock from its port down to the sinks, through
# buffers, inverters and clock gates
proc clock_nets {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} { return {} }
    set found {}
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} continue
        lappend found $net
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {![string match {BUF*} $master] && ![string match {INV*} $master] && ![string match {ICG*} $master]} continue
            if {[string match {ICG*} $master] && [[$load getMTerm] getName] ne "CLK"} continue
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}
