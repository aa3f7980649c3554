# Hand-off constraints of a routed level
source flow/common.tcl
set_thread_count 1
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out/work

# Open the routed level at SS with its extracted wires
read_db $level_dir/6_final.odb
read_libs SS
read_spef $level_dir/6_final.spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# Write them out evaluated
# The budgets then name their reference register's clock pin instead of
# calling the sign-off's SDC helpers, which the chip may not have.
write_sdc -no_timestamp -digits 4 $out/${level}_$mode.sdc
puts "handoff_sdc: wrote $out/${level}_$mode.sdc"

# Record the slack for the read-back
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set handle [open $out/work/${level}_$mode.slack w]
puts $handle [format "setup %.2f\nhold %.2f\nsetup_total %.2f\nhold_total %.2f" $setup $hold $setup_total $hold_total]
close $handle
puts [format "handoff_sdc: %s %s at SS, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
    $level $mode $setup $setup_total $hold $hold_total]
