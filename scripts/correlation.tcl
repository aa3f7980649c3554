# Wire estimate against extraction
foreach {name value} [list LEVEL_DIR build/$::env(LEVEL) TECH_DIR build/tech] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/common.tcl
set_thread_count 2

set out_dir build/correlation/$level
if {[info exists ::env(CORRELATION_DIR)]} { set out_dir $::env(CORRELATION_DIR) }
set rc_file $::env(TECH_DIR)/rc_$level.tcl
if {[info exists ::env(RC_FILE)]} { set rc_file $::env(RC_FILE) }
set extracted $level_dir/6_final.spef
if {[info exists ::env(EXTRACTED_SPEF)]} { set extracted $::env(EXTRACTED_SPEF) }

# Check the inputs
foreach path [list $level_dir/5_1_grt.odb $level_dir/6_final.odb $extracted $rc_file] {
    if {![file exists $path]} { error "correlation: missing $path" }
}
# The two checkpoints and the extraction must be one build, read from the
# contents that make recorded: a stage run again with a byte-equal result
# leaves later stages older than it (scripts/same_run.py)
if {[catch {exec python3 scripts/same_run.py $level_dir $level_dir/5_1_grt.odb \
        $level_dir/6_final.odb=$extracted} result]} {
    error "correlation: the checkpoints are not one build: $result"
}
puts $result
file mkdir $out_dir

# Open the global-route checkpoint with the pre-route RC
read_db $level_dir/5_1_grt.odb
read_libs
source $rc_file
set block [ord::get_db_block]

# Write both estimates
estimate_parasitics -placement -spef_file $out_dir/placement.spef
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
puts "correlation: wrote $out_dir/placement.spef and global_route.spef from $rc_file"

# Measure the estimate's length on each layer. With one unit-RC layer and
# every other layer and cut at zero, a net's estimated capacitance in fF
# is its estimated length on that layer in um.
set top_number [string range $tech_top_layer($level) 1 end]
set probe_layers {}
for {set number 1} {$number <= $top_number} {incr number} { lappend probe_layers M$number }
if {![info exists ::env(CORRELATION_PROBES)] || $::env(CORRELATION_PROBES)} {
    foreach layer $probe_layers {
        foreach other $probe_layers { set_layer_rc -layer $other -resistance 0 -capacitance 0 }
        for {set number 1} {$number < $top_number} {incr number} { set_layer_rc -via V$number -resistance 0 }
        set_layer_rc -layer $layer -resistance 1 -capacitance 1
        estimate_parasitics -global_routing -spef_file $out_dir/length_$layer.spef
        puts "correlation: wrote $out_dir/length_$layer.spef"
    }
    source $rc_file
}

# List the nets by type and the load pins with their Liberty capacitance
set pin_cap [dict create]
set handle [open $out_dir/nets.tsv w]
puts $handle "net\ttype\trule"
set loads [open $out_dir/loads.tsv w]
puts $loads "net\tpin\tcap_ff"
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    puts $handle "[$net getName]\t[$net getSigType]\t[expr {$rule eq "NULL" ? "" : [$rule getName]}]"
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set key [[$inst getMaster] getName]/$pin
        if {![dict exists $pin_cap $key]} {
            set lib_pins [get_lib_pins -quiet */$key]
            if {![llength $lib_pins]} { error "correlation: no Liberty pin $key" }
            dict set pin_cap $key [get_property [lindex $lib_pins 0] capacitance]
        }
        puts $loads "[$net getName]\t[$inst getName]:$pin\t[dict get $pin_cap $key]"
    }
}
close $handle
close $loads
puts "correlation: wrote $out_dir/nets.tsv and loads.tsv"

# List the pins of every net at both checkpoints, so that the comparison
# can tell the nets that the ECO changed
proc write_pins {block path} {
    set handle [open $path w]
    puts $handle "net\tpins"
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] : [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        puts $handle "[$net getName]\t[lsort $pins]"
    }
    close $handle
}
write_pins $block $out_dir/pins_grt.tsv

# Measure the routed length on each layer and the cuts of every net
set final [odb::dbDatabase_create]
odb::read_db $final $level_dir/6_final.odb
write_pins [[$final getChip] getBlock] $out_dir/pins_final.tsv
puts "correlation: wrote $out_dir/pins_grt.tsv and pins_final.tsv"
set handle [open $out_dir/routed.tsv w]
puts $handle "net\tlayer\tlength_um"
set decoder [odb::dbWireDecoder]
set unit [expr {double([[$final getTech] getDbUnitsPerMicron])}]
foreach net [[[$final getChip] getBlock] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set lengths [dict create]
    set layer ""
    set last ""
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $code \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    lassign $point x y
                    lassign $last last_x last_y
                    dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_VIA {
                dict incr lengths [[[$decoder getVia] getBottomLayer] getName]:cut
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                dict incr lengths [[[$decoder getTechVia] getBottomLayer] getName]:cut
                set layer [[$decoder getLayer] getName]
            }
    }
    dict for {key value} $lengths {
        if {[string match *:cut $key]} {
            puts $handle "[$net getName]\t$key\t$value"
        } else {
            puts $handle "[$net getName]\t$key\t[format %.4f [expr {$value / $unit}]]"
        }
    }
}
close $handle
puts "correlation: wrote $out_dir/routed.tsv"

# Time both parasitic sets with the timer's own delay calculation: the wire
# delay of each load is its arrival less the driver's, on the rising edge.
# Only nets whose pins span more than 20 um are written, since the shorter
# ones cannot route over 40 um in practice.
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
set timed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set driver ""
    set net_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver $iterm } elseif {[$iterm isInputSignal]} { lappend net_loads $iterm }
    }
    if {[llength $driver] != 1 || ![llength $net_loads]} { continue }
    set box [$net getTermBBox]
    if {[um [expr {[$box dx] + [$box dy]}]] <= 20.0} { continue }
    lappend timed [list [$net getName] [sta::find_pin [$driver getName]] \
        [lmap iterm $net_loads { sta::find_pin [$iterm getName] }]]
}
proc wire_delays {timed} {
    set delays [dict create]
    foreach item $timed {
        lassign $item name driver net_loads
        set start [get_property $driver arrival_max_rise]
        if {![string is double -strict $start] || abs($start) > 1e6} { continue }
        set worst ""
        foreach load $net_loads {
            set arrival [get_property $load arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
            if {$worst eq "" || $arrival - $start > $worst} { set worst [expr {$arrival - $start}] }
        }
        if {$worst ne ""} { dict set delays $name $worst }
    }
    return $delays
}
source $rc_file
estimate_parasitics -global_routing
set estimated_delays [wire_delays $timed]
read_spef $extracted
set extracted_delays [wire_delays $timed]
set handle [open $out_dir/timer.tsv w]
puts $handle "net\testimate_ps\textracted_ps"
dict for {name value} $estimated_delays {
    if {![dict exists $extracted_delays $name]} { continue }
    puts $handle "$name\t[format %.3f $value]\t[format %.3f [dict get $extracted_delays $name]]"
}
close $handle
puts "correlation: wrote $out_dir/timer.tsv, [dict size $estimated_delays] timed nets"

# Compare, and pass the comparison's failure on as the exit status
if {[catch {exec python3 scripts/correlation.py --level $level --data $out_dir --extracted $extracted \
        --rc $rc_file >@ stdout 2>@ stderr}]} {
    puts "correlation: $level failed"
    exit 1
}
