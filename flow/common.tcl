# Shared OpenROAD set-up
source $::env(TECH_DIR)/asap7.tcl
set level $::env(LEVEL)
source $::env(TECH_DIR)/margins_$level.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
source flow/$level/settings.tcl
set_thread_count 8

# ASAP7's Liberty has output-pin timing groups that OpenSTA only warns about
suppress_message STA 1212

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Read LEF views: technology, every flavour's cells, macros, hardened blocks
proc read_views {} {
    global tech_lef tech_cell_lef tech_repair_vts tech_macro_lefs block_lefs
    read_lef $tech_lef
    foreach vt $tech_repair_vts { read_lef $tech_cell_lef($vt) }
    foreach lef [concat $tech_macro_lefs $block_lefs] { read_lef $lef }
}

# Read Liberty at one corner, the kit's cells first for the ps and fF units
proc read_libs {{corner SS}} {
    global tech_libs tech_repair_vts tech_macro_libs block_libs
    foreach vt $tech_repair_vts {
        foreach lib $tech_libs($corner,$vt) { read_liberty $lib }
    }
    foreach lib [concat $tech_macro_libs [dict get $block_libs $corner]] { read_liberty $lib }
}

# Read the flow's constraints, the pre-route RC and the cells kept out of repair
proc read_constraints {} {
    global level tech_dont_use
    set_dont_use $tech_dont_use
    read_sdc constraints/${level}_flow.sdc
    source $::env(TECH_DIR)/rc_$level.tcl
}

# Open a stage's checkpoint with its timing set-up
proc open_stage {name} {
    global level_dir
    read_db $level_dir/$name.odb
    read_libs
    read_constraints
}

# Write a stage's checkpoint
proc save_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
    puts "stage: wrote $level_dir/$name.odb"
}

# Sum cell, macro and tap area, and utilization (all three over the core)
proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [dict create cells $cells cell_area $cell_area macro_area $macro_area tap_area $tap_area \
        core_area $core_area utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]]
}

# Record a stage's figures in reports/STAGE.metrics and print them
proc record_metrics {stage {extra {}}} {
    global reports
    set figures [area_figures]
    if {[llength [sta::all_clocks]]} {
        dict set figures wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        dict set figures tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    }
    set figures [dict merge $figures $extra]
    set handle [open $reports/$stage.metrics w]
    dict for {key value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format [expr {abs($value) < 10 ? "%.4f" : "%.1f"}] $value]
        }
        puts $handle "$key $value"
        puts "metric $stage $key $value"
    }
    close $handle
}
