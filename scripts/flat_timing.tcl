# Flat timing of cr_top and its copies

# Take the corner, mode and inputs
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top_dir [file normalize [setting CR_TOP_DIR $root/build/cr_top]]
set slice_dir [file normalize [setting CR_SLICE_DIR $root/build/cr_slice]]
set out [file normalize [setting FLAT_OUT $root/build/flat_timing]]
set skew_bound [setting FLAT_SKEW_PS 30]
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set tag ${mode}_$corner
set report $out/$tag.rpt
set started [clock seconds]

proc progress {text} { puts "flat_timing: $::tag [expr {[clock seconds] - $::started}] s: $text"; flush stdout }
proc note {args} {
    set handle [open $::report a]
    puts $handle [join $args]
    close $handle
}
proc ps {value} { format %+.1f $value }

if {[catch {

# Check the inputs
if {$corner ni {SS TT FF}} { error "unknown corner '$corner' (SS, TT or FF)" }
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }

# Bound the mean clock arrival of each copy's registers against the top's
# at 30 ps. The trunk is balanced to within 15 ps of the top's registers at
# SS on estimated wires, and the bound leaves as much again for the
# extraction and the other corners. A smaller bound can be given, never a
# larger one.
if {![string is double -strict $skew_bound] || $skew_bound < 0 || $skew_bound > 30} {
    error "the skew bound must be a number from 0 to 30 ps, got '$skew_bound'"
}

# The netlists are written from the routed databases by flat_timing.sh. The
# one extraction serves every corner, because ASAP7 has one set of rules.
set inputs [dict create \
    top_netlist $out/netlist/cr_top.v top_spef $top_dir/6_final.spef \
    slice_netlist $out/netlist/cr_slice.v slice_spef $slice_dir/6_final.spef \
    sdc $root/constraints/cr_top_$mode.sdc]
dict for {name path} $inputs {
    if {![file readable $path]} { error "missing $name: $path" }
}
file mkdir $out/liberty
set handle [open $report w]
puts $handle "Flat timing of cr_top, mode $mode, corner $corner\n"
dict for {name path} $inputs { puts $handle [format "%-14s %s" $name $path] }
close $handle

# Patch the clock gates' Liberty, as sign-off's timing does
source $root/scripts/clock_gate_liberty.tcl
set liberty {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend liberty [clock_gate_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $out/liberty]
}
lappend liberty $nldm/fakeregfile_128x64.lib

# Read the Liberty of one corner
# The SRAM has a typical view only, so its paths are estimates at SS and FF.
progress "reading Liberty at $corner"
suppress_msg 1212
foreach file $liberty {
    if {![file readable $file]} { error "missing Liberty: $file" }
    read_liberty $file
}

# Link both levels
progress "reading netlists"
read_verilog [dict get $inputs slice_netlist]
read_verilog [dict get $inputs top_netlist]
link_design cr_top
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cr_slice" *] { get_full_name $cell }]]
if {![llength $copies]} { error "no cr_slice instance in [dict get $inputs top_netlist]" }
progress "linked cr_top with [llength $copies] copies, [sta::network_leaf_instance_count] cells"

# Read the parasitics of both levels
# OpenSTA joins a copy's output nets to the top's wires. Where the driver is
# in the top, the copy's own stub from its pin to the first cell (about
# 0.15 fF) is left out of the load.
progress "reading the top's parasitics"
read_spef [dict get $inputs top_spef]
foreach copy $copies {
    progress "reading the parasitics of $copy"
    read_spef -path $copy [dict get $inputs slice_spef]
}

# Check the annotation
# A driver without a load (the tree's dummy loads) has no parasitics, which
# is harmless. Any other unannotated driver fails the run.
report_parasitic_annotation -report_unannotated > $out/$tag.annotation
set handle [open $out/$tag.annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation in $out/$tag.annotation"
}
set loaded {}
set section ""
foreach line [split $text \n] {
    if {[string match "Found*" $line]} { set section [expr {[string match "*partially*" $line] ? "partial" : "bare"}]; continue }
    set name [string trim $line]
    if {$section ne "bare" || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "annotation report names an unknown pin $name" }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { lappend loaded $name; break }
    }
    $edges finish
}
note "\nParasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads;" \
    "$partial partially annotated"
if {[llength $loaded] || $partial} {
    error "[llength $loaded] unannotated drivers with loads ([lrange $loaded 0 4]) and $partial partially annotated"
}

# Read the top's constraints for the mode
progress "reading constraints/cr_top_$mode.sdc"
set ::clock_tree_built 1
cd $root
source [dict get $inputs sdc]

# Widen the SRAMs' derate to 10%
# Only a typical view exists, as in the copy's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Set up the analysis as sign-off does
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Time setup and hold
progress "timing"
proc is_sram {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq "fakeregfile_128x64"}
}
proc owner {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> copy]} { return $copy }
    return top
}
proc describe {end} {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set estimate [expr {[is_sram $from] || [is_sram $to] ? " (SRAM estimate)" : ""}]
    list [get_property $end slack] "[owner $from] -> [owner $to]" [get_full_name $from] [get_full_name $to] $estimate
}
set figures {}
foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {abs($worst) > 1e6} { error "no constrained $check path" }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set estimate [expr {[llength $ends] ? [lindex [describe [lindex $ends 0]] 4] : ""}]
    dict set figures $check [list $worst $total $estimate]
    note "\n$check: worst slack [ps $worst] ps$estimate, total negative slack [format %.1f $total] ps"
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}

# Find the worst paths across the copies' boundary
set boundary [get_pins -of_objects [get_cells $copies]]
foreach {side check} {max setup min hold} {
    progress "$check paths across the copies' boundary"
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 2000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no $check path crosses the copies' boundary" }
    lassign [describe [lindex $ends 0]] slack kind from to estimate
    dict set figures crossing_$check [list $slack $estimate]
    set first {}
    set worst {}
    foreach end $ends {
        lassign [describe $end] slack kind from to estimate
        set line [format "%10.1f  %-20s %s -> %s%s" $slack $kind $from $to $estimate]
        regsub -all {u_slice\d+} $kind copy general
        if {![dict exists $first $general]} { dict set first $general $line }
        if {[llength $worst] < 10} { lappend worst $line }
    }
    note "\nWorst $check paths across the copies' boundary: the worst of each kind among" \
        "[llength $ends] endpoints, then the 10 worst"
    note [format "%10s  %-20s %s" "slack ps" "from -> to" "startpoint -> endpoint"]
    note [join [dict values $first] \n]
    note "          --"
    note [join $worst \n]
    lassign [lindex $ends 0] end
    report_checks -from [get_property $end startpoint] -through $boundary -to [get_property $end endpoint] \
        -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Measure clk latency at each register
# The late arrival of the rising edge at the clock pin, derates included.
# The SRAMs' clock pins are left out.
progress "clock latency"
set latency {}
set unclocked 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[is_sram $pin]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { incr unclocked; continue }
    dict lappend latency [owner $pin] [sta::time_sta_ui [$path arrival]]
}
if {![dict exists $latency top]} { error "no register of the top's own is clocked by clk" }
proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

# Compare each copy's mean with the top's
set top_mean [mean [dict get $latency top]]
note "\nclk latency at the registers, late rising arrival in ps ($unclocked registers unclocked)"
note [format "%-10s %9s %9s %9s %9s %12s" group registers min mean max "mean - top"]
set means {}
set skew 0.0
set skew_copy ""
set far {}
foreach group [concat $copies top] {
    if {![dict exists $latency $group]} { error "no register of $group is clocked by clk" }
    set values [dict get $latency $group]
    set middle [mean $values]
    set difference [expr {$middle - $top_mean}]
    note [format "%-10s %9d %9.1f %9.1f %9.1f %12s" $group [llength $values] [tcl::mathfunc::min {*}$values] \
        $middle [tcl::mathfunc::max {*}$values] [expr {$group eq "top" ? "" : [ps $difference]}]]
    if {$group eq "top"} continue
    lappend means $middle
    if {$skew_copy eq "" || abs($difference) > abs($skew)} {
        set skew $difference
        set skew_copy $group
    }
    if {abs($difference) > $skew_bound} { lappend far $group }
}
set low [tcl::mathfunc::min {*}$means]
set high [tcl::mathfunc::max {*}$means]
note "\nCopies' means [format %.1f $low] to [format %.1f $high] ps, top [format %.1f $top_mean] ps," \
    "largest difference [ps $skew] ps ($skew_copy), [llength $far] copies beyond the bound of [format %g $skew_bound] ps"

# Judge and summarize the run
lassign [dict get $figures setup] setup setup_total setup_estimate
lassign [dict get $figures hold] hold hold_total hold_estimate
lassign [dict get $figures crossing_setup] crossing_setup crossing_setup_estimate
lassign [dict get $figures crossing_hold] crossing_hold crossing_hold_estimate
set verdict [expr {$setup < 0 || $hold < 0 || [llength $far] ? "FAIL" : "PASS"}]
set summary [format "flat_timing: %s %s setup %s ps%s (TNS %.1f), hold %s ps%s (TNS %.1f), across copies setup %s ps%s hold %s ps%s, copies' clk mean %.1f-%.1f ps against top %.1f ps, skew %s ps (%s) against %g ps: %s" \
    $mode $corner [ps $setup] $setup_estimate $setup_total [ps $hold] $hold_estimate $hold_total \
    [ps $crossing_setup] $crossing_setup_estimate [ps $crossing_hold] $crossing_hold_estimate \
    $low $high $top_mean [ps $skew] $skew_copy $skew_bound $verdict]
note "\n[string range $summary 13 end]"
progress "report in $report"
puts $summary
if {$verdict ne "PASS"} { exit 1 }

} message]} {
    puts "flat_timing: $mode $corner ERROR: $message"
    exit 1
}
exit 0
