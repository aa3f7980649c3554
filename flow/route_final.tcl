# Fill, final checkpoint and routed timing
source flow/corners.tcl

# Start from the ECO's checkpoint where make names it
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_2_route"}]
open_corners $routed 1

# Fill the rows
fill_rows
save_stage 6_final
write_def $level_dir/6_final.def

# Report timing first on the global routes' estimate
estimate_parasitics -global_routing
puts "final: estimated, [slack_summary]"
set estimate [dict create setup_ss_est_ps [format %.1f [corner_slack SS max]] \
    hold_ss_est_ps [format %.1f [corner_slack SS min]] hold_ff_est_ps [format %.1f [corner_slack FF min]]]

# Extract the routed wires and report on those. The constraints are read
# again, so that the port budgets count from the extracted tree's mean
# arrival and not from the estimate's.
extract_stage 6_final
puts "final: extracted, [slack_summary]"
report_corners 6_final

# Add the estimate's figures to the stage's
set handle [open $reports/6_final.metrics a]
dict for {key value} $estimate {
    puts $handle "$key $value"
    puts "metric 6_final $key $value"
}
close $handle
