# Two-corner timing set-up
source flow/common.tcl
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 6}]

# Open a checkpoint with the slow and fast Liberty. The constraints are read
# once before the parasitics exist, and, after the tree, once more with
# propagated clocks, so that the port budgets count from the registers' mean
# clock arrival.
proc open_corners {name {tree_built 0}} {
    global level level_dir tech_libs tech_repair_vts tech_macro_libs block_libs tech_dont_use
    read_db $level_dir/$name.odb
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $tech_repair_vts {
            foreach lib $tech_libs($corner,$vt) { read_liberty -corner $corner $lib }
        }
        foreach lib [concat $tech_macro_libs [dict get $block_libs $corner]] { read_liberty -corner $corner $lib }
    }
    set_dont_use $tech_dont_use
    read_sdc constraints/${level}_flow.sdc
    source $::env(TECH_DIR)/rc_$level.tcl
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_sdc constraints/${level}_flow.sdc
    }
}

# Worst slack in ps of one corner, max for setup and min for hold
proc corner_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Setup at SS and hold at both corners, for the log
proc slack_summary {} {
    format "setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
        [corner_slack SS max] [corner_slack SS min] [corner_slack FF min]
}

# Register clock latency at SS in ps: minimum, median and maximum
proc register_latency {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "name==CLK"]
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]
}

# Count the cells that each step added, by the names that the tools give
proc added_cells {} {
    set counts [dict create clock_buffers 0 clock_dummies 0 setup_buffers 0 hold_buffers 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(clkbuf|delaybuf)_} $name]} {
            dict incr counts clock_buffers
        } elseif {[string match clkload* $name]} {
            dict incr counts clock_dummies
        } elseif {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} {
            dict incr counts setup_buffers
        } elseif {[string match hold* $name]} {
            dict incr counts hold_buffers
        }
    }
    return $counts
}

# Write a stage's timing report at both corners and record its figures
proc report_corners {stage} {
    global reports
    set timing $reports/${stage}_timing.rpt
    report_tns > $timing
    report_wns >> $timing
    report_worst_slack -max >> $timing
    report_worst_slack -min >> $timing
    foreach corner {SS FF} {
        report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 >> $timing
        report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $timing
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format end >> $timing
    }
    report_checks -path_delay max -scenes SS -group_path_count 30 -format end >> $timing
    # The timer's skew includes the clock gates' own pins, which sit far
    # ahead of their registers, so the metrics take the registers' spread
    report_clock_skew -setup >> $timing
    report_clock_skew -hold >> $timing
    report_clock_latency >> $timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

    lassign [register_latency] latency_min latency_median latency_max
    set figures [dict create \
        setup_ss_ps [format %.1f [corner_slack SS max]] \
        setup_ff_ps [format %.1f [corner_slack FF max]] \
        hold_ss_ps [format %.1f [corner_slack SS min]] \
        hold_ff_ps [format %.1f [corner_slack FF min]] \
        latency_min_ps [format %.1f $latency_min] \
        latency_median_ps [format %.1f $latency_median] \
        latency_max_ps [format %.1f $latency_max] \
        skew_ps [format %.1f [expr {$latency_max - $latency_min}]]]
    record_metrics $stage [dict merge $figures [added_cells]]
    puts "report: $timing"
}

# Fill the rows with plain fillers of every flavour, since each flavour's
# implant must be continued. Decaps carry M1 of their own, which the routed
# pin access may already use.
proc fill_rows {} {
    global tech_repair_vts tech_fill_cells tech_vt_tag
    set fillers {}
    foreach vt $tech_repair_vts {
        foreach name [lsearch -all -inline $tech_fill_cells FILLER*] {
            lappend fillers [regsub {_[A-Z]+$} $name _$tech_vt_tag($vt)]
        }
    }
    filler_placement $fillers
    check_placement
    global_connect
}

# Extract the routed wires with the platform's rules, one set for both
# corners, write them as a stage's SPEF and time on them
proc extract_stage {name} {
    global level level_dir tech_platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
    write_spef $level_dir/$name.spef
    foreach corner {SS FF} { read_spef -corner $corner $level_dir/$name.spef }
    read_sdc constraints/${level}_flow.sdc
}
