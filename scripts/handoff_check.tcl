# Chip-side read-back of a level's views
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set flat $::env(HANDOFF_FLAT)
set views $handoff/$level
set out $handoff/check
file mkdir $out
set_thread_count 1
suppress_message STA 1212

proc read_table {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set row {}
        foreach name $header value [split $line \t] { dict set row $name $value }
        lappend rows $row
    }
    if {![llength $rows]} { error "$path has no rows" }
    return $rows
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

if {[catch {

# Read the LEF and Liberty as a chip would
source $::env(TECH_DIR)/asap7.tcl
read_lef $tech_lef
if {$level ni {cr_slice cr_top}} { error "unknown level '$level' (cr_slice or cr_top)" }
read_lef $views/$level.lef
read_liberty $views/${level}_$corner.lib
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$views/$level.lef has no $level" }
proc um {dbu} { ord::dbu_to_microns $dbu }
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts "handoff_check: $level $corner outline $width x $height um, class [$master getType]"
if {[$master getType] ne "BLOCK"} { error "$level is [$master getType] in the LEF, not BLOCK" }

# Check the pins against the Liberty
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![llength [$mterm getMPins]]} { error "LEF pin $name has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$mterm getSigType]
    } else {
        dict set lef_pins $name [$mterm getIoType]
    }
}
if {[lsort [dict values $supplies]] ne {GROUND POWER}} { error "LEF supply pins are [dict get $supplies]" }
set lib_pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    set name [get_name $pin]
    if {[$pin is_bus]} continue
    if {$name ni [dict keys $supplies]} { lappend lib_pins $name }
}
set missing [lmap name $lib_pins { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $lef_pins] { expr {$name in $lib_pins ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
    error "pins differ: [llength $missing] in the Liberty only ([lrange $missing 0 4]), [llength $extra] in the LEF only ([lrange $extra 0 4])"
}
puts "handoff_check: $level $corner [dict size $lef_pins] signal pins agree, supplies [dict keys $supplies]"

# Check the blockages and the keep-outs
set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set keepouts [read_table $views/${level}_keepouts.tsv]
foreach keepout $keepouts {
    set area [lmap key {x0_um y0_um x1_um y1_um} { dict get $keepout $key }]
    foreach layer [split [dict get $keepout layers] ,] {
        if {![dict exists $blocked $layer]} { error "no blockage on $layer" }
        foreach box [dict get $blocked $layer] {
            if {[overlap $box $area]} { error "keep-out $area is blocked on $layer by $box" }
        }
    }
}
puts "handoff_check: $level $corner blockages on [lsort [dict keys $blocked]], [llength $keepouts] keep-outs open"

# Write and link a wrapper that places the block
set directions {}
set bits {}
dict for {name direction} $lef_pins {
    set bit ""
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name $direction
    dict lappend bits $name {*}$bit
}
set wrapper $out/cr_chip.v
set handle [open $wrapper w]
puts $handle "module cr_chip ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[llength [dict get $bits $name]]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $handle "  [string tolower $direction] $range$name;"
}
puts $handle "  $level u_$level ([join [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design cr_chip

# Clock the block and give its ports the budgets
# The chip's registers are taken to be clocked with the block's reference
# register, so each budget is moved by that register's arrival. The clocks
# are propagated, because with ideal ones OpenSTA takes the view's clock
# tree delay off the capture edge.
set clocks {}
foreach row [read_table $views/${level}_${corner}_clocks.tsv] {
    set name [dict get $row clock]
    create_clock -name $name -period [dict get $row period_ps] [get_ports $name]
    dict set clocks $name $row
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
puts "handoff_check: $level $corner wrapper linked, clocks [dict keys $clocks] propagated"

# Time the port budgets at the top only
# The copy's ports are timed inside the top, by its flat timing and its port
# tables, so the copy's check ends here.
if {$level ne "cr_top"} {
    puts "handoff_check: $level $corner PASS, the views read back"
    exit 0
}
set groups [read_table $views/cr_top_${corner}_ports.tsv]
foreach group $groups {
    set clock [dict get $group clock]
    set early [dict get $clocks $clock reference_early_ps]
    set late [dict get $clocks $clock reference_late_ps]
    set budget [dict get $group budget_ps]
    set ports [get_ports [dict get $group ports]]
    if {[dict get $group direction] eq "in"} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
        set_input_delay -clock $clock -min $early $ports
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
        set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
}

# Read the flat timing of the same netlists
# Flat timing lists the worst path of each kind across the copies' edge,
# the ten worst, and the worst of the whole block, so a group has a flat
# figure only where one of those paths starts or ends at its ports.
set report $flat/func_$corner.rpt
set log $flat/func_$corner.log
foreach path [list $report $log $handoff/cr_top/work/cr_top_cells.tsv $handoff/cr_slice/work/cr_slice_cells.tsv] {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
}
set handle [open $log]
set text [read $handle]
close $handle
if {![regexp {linked cr_top with (\d+) copies, (\d+) cells} $text -> flat_copies flat_cells]} {
    error "no cell count in $log"
}
set counts {}
foreach name {cr_top cr_slice} {
    set handle [open $handoff/$name/work/${name}_cells.tsv]
    foreach line [split [string trim [read $handle]] \n] { dict set counts $name {*}[split $line \t] }
    close $handle
}
set cells [expr {[dict get $counts cr_top cells] + [dict get $counts cr_top copies] * [dict get $counts cr_slice cells]}]
if {$cells != $flat_cells || $flat_copies != [dict get $counts cr_top copies]} {
    error "flat timing in $flat is of another netlist: $flat_copies copies and $flat_cells cells, the views' $cells"
}
set handle [open $report]
set text [read $handle]
close $handle
set flat_slack {}
proc flat_note {side name slack estimate} {
    foreach group $::groups {
        foreach pattern [dict get $group ports] {
            if {![string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} continue
            set key [list [dict get $group group] $side]
            if {![dict exists $::flat_slack {*}$key] || $slack < [lindex [dict get $::flat_slack {*}$key] 0]} {
                dict set ::flat_slack {*}$key [list $slack $estimate]
            }
        }
    }
}
set start ""
set end ""
set side ""
set sram 0
foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)( \(input port)?} $line -> name port]} {
        set start [expr {$port ne "" ? $name : ""}]
        set end ""
        set sram 0
    } elseif {[regexp {^Endpoint: (\S+) \(output port} $line -> name]} {
        set end $name
    } elseif {[regexp {^Path Type: (max|min)} $line -> type]} {
        set side [expr {$type eq "max" ? "setup" : "hold"}]
    } elseif {[string match "*fakeregfile_128x64*" $line]} {
        set sram 1
    } elseif {[regexp {^\s*([-+0-9.]+)\s+slack \(} $line -> slack]} {
        foreach name [list $start $end] {
            if {$name ne ""} { flat_note $side $name $slack $sram }
        }
    } elseif {[regexp {^Worst (setup|hold) paths across} $line -> side]} {
        continue
    } elseif {[regexp {^\s*([-+0-9.]+)\s+(port -> \S+|\S+ -> port)\s+(\S+) -> (\S+)(.*)$} $line -> slack kind from to rest]} {
        flat_note $side [expr {[string match "port*" $kind] ? $from : $to}] $slack [string match "*SRAM estimate*" $rest]
    }
}
if {![dict size $flat_slack]} { error "no port path found in $report" }

# Time the ports and compare
# A budget is missed where the views or the routed block miss it. Flat timing
# counts its budgets from the mean of every register, the copies' included,
# so its figures are shown but not judged. A figure is an estimate where its
# path touches the SRAM, whose model is typical only.
proc figure {slack estimate} {
    if {$slack eq ""} { return "-" }
    format "%.1f%s" $slack [expr {$estimate ? "~" : ""}]
}
set handle [open $out/cr_top_$corner.tsv w]
puts $handle "group\tbudget_ps\tside\tviews_ps\tblock_ps\tflat_ps\tviews_minus_block_ps\tbudget"
set misses 0
foreach group $groups {
    set name [dict get $group group]
    set ports [get_ports [dict get $group ports]]
    set from [expr {[dict get $group direction] eq "in" ? "-from" : "-to"}]
    set block_estimate [expr {[dict get $group sram] eq "yes"}]
    foreach {side check block_key} {max setup setup_ps min hold hold_ps} {
        set ends [find_timing_paths $from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no $check path at the $name ports" }
        set views [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        set block [dict get $group $block_key]
        lassign [expr {[dict exists $flat_slack $name $check] ? [dict get $flat_slack $name $check] : {"" 0}}] \
            flat_value flat_estimate
        set verdict [expr {min($views, $block) < 0 ? "MISS" : "met"}]
        if {$verdict eq "MISS"} { incr misses }
        set row [list $name [dict get $group budget_ps] $check [figure $views $block_estimate] \
            [figure $block $block_estimate] [figure $flat_value $flat_estimate] \
            [format %+.1f [expr {$views - $block}]] $verdict]
        puts $handle [join $row \t]
        puts [format "handoff_check: %s %s %-8s %-5s views %8s  block %8s  flat %8s  (views - block %s) %s" \
            $level $corner {*}[lrange $row 0 0] $check {*}[lrange $row 3 end]]
    }
}
close $handle
puts "handoff_check: $level $corner table in $out/cr_top_$corner.tsv, $misses budgets missed"

} message]} {
    puts "handoff_check: $level $corner FAIL: $message"
    exit 1
}
puts "handoff_check: $level $corner PASS, the views read back"
exit 0
