# Clock-tree slew at one corner and mode

# Take the level, corner and inputs
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set level [setting SLEW_LEVEL cr_slice]
set corner [setting SLEW_CORNER SS]
set mode [setting SLEW_MODE func]
set top_dir [file normalize [setting CR_TOP_DIR $root/build/cr_top]]
set slice_dir [file normalize [setting CR_SLICE_DIR $root/build/cr_slice]]
set tech_dir [file normalize [setting TECH_DIR $root/build/tech]]
set out [file normalize [setting SLEW_OUT $root/build/clock_slew]]
set tag ${level}_${corner}_$mode
set report $out/$tag.rpt
set started [clock seconds]

proc progress {text} { puts "clock_slew: $::tag [expr {[clock seconds] - $::started}] s: $text"; flush stdout }
proc note {args} {
    set handle [open $::report a]
    puts $handle [join $args]
    close $handle
}

if {[catch {

# Check the inputs
if {$level ni {cr_slice cr_top}} { error "unknown level '$level' (cr_slice or cr_top)" }
if {$corner ni {SS TT FF}} { error "unknown corner '$corner' (SS, TT or FF)" }
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }
set level_dir [expr {$level eq "cr_top" ? $top_dir : $slice_dir}]
set files [dict create database $level_dir/6_final.odb spef $level_dir/6_final.spef \
    tech $tech_dir/asap7.tcl]
if {$level eq "cr_top"} { dict set files copy_liberty $slice_dir/abstract/cr_slice_$corner.lib }
dict set files sdc $root/constraints/${level}_$mode.sdc
dict for {name path} $files {
    if {![file readable $path]} { error "missing $name: $path" }
}
file mkdir $out/liberty
set handle [open $report w]
puts $handle "Clock-tree slew of $level at $corner in $mode mode\n"
dict for {name path} $files { puts $handle [format "%-14s %s" $name $path] }
close $handle
source [dict get $files tech]

# Patch the clock gates' Liberty, as flat timing does
source $root/scripts/clock_gate_liberty.tcl
set liberty {}
foreach vt $tech_repair_vts {
    foreach file $tech_libs($corner,$vt) {
        if {[string match asap7sc7p5t_SEQ_* [file tail $file]]} {
            lappend liberty [clock_gate_liberty $file $out/liberty]
        } else {
            lappend liberty $file
        }
    }
}
lappend liberty {*}$tech_macro_libs
if {$level eq "cr_top"} { lappend liberty [dict get $files copy_liberty] }

# Read Liberty, the layout and its parasitics
progress "reading Liberty at $corner"
suppress_message STA 1212
foreach file $liberty {
    if {![file readable $file]} { error "missing Liberty: $file" }
    read_liberty $file
}
progress "reading [dict get $files database]"
read_db [dict get $files database]
if {[ord::get_db_block] eq "NULL"} { error "no block in [dict get $files database]" }
progress "reading [dict get $files spef]"
read_spef [dict get $files spef]

# Record the clock-path slew limits as the SDC sets them
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    sdc_set_max_transition {*}$args
    if {"-clock_path" ni $args} return
    set words [lsearch -all -inline -not -glob $args -*]
    set value [lindex $words 0]
    foreach clock [lindex $words 1] { dict set ::limits [get_name $clock] $value }
}

# Classify a pin of the clock network
proc kind {pin} {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$master eq "cr_slice"} { return copy }
    if {$master in $::tech_macros} { return SRAM }
    if {[string match ICG* $master]} { return "clock gate" }
    if {![llength $cell]} { return other }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
    if {[get_property $pin is_register_clock]} { return register }
    if {[string match MUX* $master]} { return mux }
    return logic
}

# Read the mode's constraints on the built tree
progress "reading constraints/${level}_$mode.sdc"
set ::limits {}
set ::clock_tree_built 1
cd $root
source [dict get $files sdc]
set_propagated_clock [all_clocks]
if {![dict size $::limits]} { error "constraints/${level}_$mode.sdc sets no clock-path slew limit" }
foreach clock [get_clocks *] {
    if {![dict exists $::limits [get_name $clock]]} { error "no clock-path slew limit on clock [get_name $clock]" }
}

# Hold every pin to the tightest limit, since the pins are not sorted by
# clock and both SDCs give every clock the same one
set limit [tcl::mathfunc::min {*}[dict values $::limits]]

# Check the clock nets' parasitics
# A dummy load's output drives no wire and has none, which is harmless.
# Any other clock driver without parasitics fails the run, because its
# slew would be that of a bare pin.
progress "checking the clock nets' parasitics"
set annotation $out/$tag.annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text]} {
    error "cannot read report_parasitic_annotation in $annotation"
}
set bare {}
foreach line [split $text \n] {
    if {[string match "Found*" $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "annotation report names an unknown pin $name" }
    if {![sta::is_clock $pin] || ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} continue
    lappend bare $name
}
if {[llength $bare]} { error "[llength $bare] clock drivers without parasitics ([lrange $bare 0 4])" }

# Read the slew at every pin of the clock network
progress "reading the slew at the clock pins"
set count [dict create]
set worst [dict create]
set over {}
set missing {}
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set group [kind $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew figure at [get_full_name $pin]: '$slew'" }
    if {$slew <= 0 && [get_property $pin direction] eq "input"} { lappend missing [get_full_name $pin] }
    dict incr count $group
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
    }
    lappend slews [list $slew [get_full_name $pin] $group]
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin] $group] }
}
if {![dict exists $count register]} { error "no register clock pin found in the clock network" }
if {[llength $missing]} {
    error "[llength $missing] clock input pins have no slew ([lrange $missing 0 4])"
}

# Report the figures by kind and the worst pins
# The SRAM's load is taken from its typical view at every corner, so its
# clock pin slew at SS and FF is an estimate.
set estimate [expr {$corner eq "TT" ? "" : " (estimate)"}]
set total [llength $slews]
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] top_slew top_pin top_group
note "\n$mode mode: [dict size $::limits] clocks, clock-path slew limit [format %g $limit] ps," \
    "late slew, the larger of rise and fall"
note [format "%-12s %7s %9s  %s" kind pins "worst ps" "worst pin"]
foreach group {buffer "clock gate" mux logic register SRAM copy other} {
    if {![dict exists $count $group]} continue
    lassign [dict get $worst $group] slew pin
    note [format "%-12s %7d %9.1f  %s%s" $group [dict get $count $group] $slew $pin \
        [expr {$group eq "SRAM" ? $estimate : ""}]]
}
note "\n20 worst pins"
foreach entry [lrange $slews 0 19] {
    lassign $entry slew pin group
    note [format "%9.1f  %-12s %s" $slew $group $pin]
}
if {[llength $over]} {
    note "\n[llength $over] pins over [format %g $limit] ps"
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry slew pin group
        note [format "%9.1f  %-12s %s" $slew $group $pin]
    }
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
set summary [format "clock_slew: %s %s %s %d clock pins, worst %.1f ps at %s (%s%s) against %g ps, %d over: %s" \
    $level $corner $mode $total $top_slew $top_pin $top_group [expr {$top_group eq "SRAM" ? ", estimate" : ""}] \
    $limit [llength $over] $verdict]
note "\n[string range $summary 12 end]"
progress "report in $report"
puts $summary
if {$verdict ne "PASS"} { exit 1 }

} message]} {
    puts "clock_slew: $level $corner $mode ERROR: $message"
    exit 1
}
exit 0
