# Placement gate
source flow/common.tcl
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "check: PASS $name $detail"
        incr passed
    } else {
        puts "check: FAIL $name $detail"
        incr failed
    }
}

read_db $level_dir/3_1_gplace.odb
read_libs

# Count timer warnings and empty object lists while the SDC is read: each is
# a constraint that matches nothing
set sdc_problems {}
rename ::sta::sta_warn ::sta::plain_sta_warn
proc ::sta::sta_warn {id message} {
    lappend ::sdc_problems "STA-$id $message"
    ::sta::plain_sta_warn $id $message
}
foreach command {set_input_delay set_output_delay set_case_analysis set_load set_driving_cell
        set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path
        set_clock_groups set_disable_timing set_clock_uncertainty create_clock create_generated_clock} {
    set origin [namespace origin $command]
    rename $origin ${origin}_checked
    proc $origin {args} [format {
        if {"" in $args} { lappend ::sdc_problems "%s with an empty object list" }
        uplevel 1 [list %s] $args
    } $command ${origin}_checked]
}
if {[catch {read_constraints} error]} { lappend sdc_problems "read failed: $error" }
verdict constraints [expr {![llength $sdc_problems]}] "[llength $sdc_problems] problems [lrange $sdc_problems 0 4]"

# Check endpoints, clocks and loops
estimate_parasitics -placement
verdict endpoints [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks] "check_setup"

# Check macros: placed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend bad "[$inst getName] unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $bad]}] "[llength $macros] macros $bad"

# Check supply pins on VDD and VSS, and each grid whole
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net {VDD VSS} {
    verdict grid_$net [expr {![catch {check_power_grid -net $net -floorplanning}]}] ""
}

puts "check: $passed passed, $failed failed"
if {$failed} { exit 1 }
