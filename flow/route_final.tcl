# Fill, final checkpoint and routed timing
source flow/corners.tcl
open_corners 5_2_route 1

# Fill the rows with plain fillers of every flavour, since each flavour's
# implant must be continued. Decaps carry M1 of their own, which the routed
# pin access may already use.
set fillers {}
foreach vt $tech_repair_vts {
    foreach name [lsearch -all -inline $tech_fill_cells FILLER*] {
        lappend fillers [regsub {_[A-Z]+$} $name _$tech_vt_tag($vt)]
    }
}
filler_placement $fillers
check_placement
global_connect
save_stage 6_final
write_def $level_dir/6_final.def

# Report timing first on the global routes' estimate
estimate_parasitics -global_routing
puts "final: estimated, [slack_summary]"
set estimate [dict create setup_ss_est_ps [format %.1f [corner_slack SS max]] \
    hold_ss_est_ps [format %.1f [corner_slack SS min]] hold_ff_est_ps [format %.1f [corner_slack FF min]]]

# Extract the routed wires with the platform's rules, one set for both
# corners, and report on those
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {SS FF} { read_spef -corner $corner $level_dir/6_final.spef }

# Read the constraints again, so that the port budgets count from the
# extracted tree's mean arrival and not from the estimate's
read_sdc constraints/${level}_flow.sdc
puts "final: extracted, [slack_summary]"
report_corners 6_final

# Add the estimate's figures to the stage's
set handle [open $reports/6_final.metrics a]
dict for {key value} $estimate {
    puts $handle "$key $value"
    puts "metric 6_final $key $value"
}
close $handle
