# Read-back of a hand-off SDC
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
set sdc $out/${level}_$mode.sdc

if {[catch {

# Refuse an SDC that still calls the sign-off's helpers
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|.*at_mean_arrival|.*mean_clock_arrival)} $text line]} {
    error "$sdc is not self-contained: $line"
}

# Read the kit's Liberty at SS, the cells first for the ps and fF units
source $::env(TECH_DIR)/asap7.tcl
source flow/$level/settings.tcl
suppress_msg 1212
foreach vt $tech_repair_vts {
    foreach lib $tech_libs(SS,$vt) { read_liberty $lib }
}
foreach lib [concat $tech_macro_libs [dict get $block_libs SS]] { read_liberty $lib }

# Link the hand-off netlist with the routed level's extraction
read_verilog $out/$level.v
link_design $level
read_spef $level_dir/6_final.spef

# Read the SDC as the chip would, and time it
read_sdc $sdc
set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Compare with the session that wrote it
set handle [open $out/work/${level}_$mode.slack]
set written [read $handle]
close $handle
set differences 0
dict for {name value} $figures {
    if {![regexp -line "^$name (\\S+)$" $written -> reference]} { error "no $name in $out/work/${level}_$mode.slack" }
    set verdict [expr {abs($value - $reference) <= 0.05 ? "same" : "DIFFERS"}]
    if {$verdict ne "same"} { incr differences }
    puts [format "handoff_sdc_check: %s %s %s %.2f ps read back, %.2f ps written: %s" \
        $level $mode $name $value $reference $verdict]
}
if {$differences} { error "$differences figures differ" }

} message]} {
    puts "handoff_sdc_check: $level $mode FAIL: $message"
    exit 1
}
puts "handoff_sdc_check: $level $mode PASS, $sdc reads back with the same slack"
exit 0
