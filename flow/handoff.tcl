# Hand-off views of a routed level
source flow/common.tcl
set_thread_count 1
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

# Open the routed level at one corner with its extracted wires
read_db $level_dir/6_final.odb
read_libs $corner
read_spef $level_dir/6_final.spef
set block [ord::get_db_block]
puts "handoff: $level at $corner from $level_dir/6_final.odb"

# Read the functional constraints without input drivers
# write_timing_model counts a driving cell into every arc. The top's SDC has
# no switch for its drivers, so set_driving_cell is made a no-op while the
# file is read.
set ::clock_tree_built 1
if {[file exists constraints/${level}_views.sdc]} {
    read_sdc constraints/${level}_views.sdc
} else {
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/${level}_func.sdc
    rename set_driving_cell {}
    rename handoff_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]
puts [format "handoff: worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write each clock's arrival at the registers
# Each register's arrival is midway between its early and late one, as in
# the mean that the port budgets count from. The budgets name the register
# nearest the mean: a launch counts from its late arrival, a capture from its
# early one. Hardened blocks and SRAMs are left out, as from the mean.
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend blocks [$master getName] }
    }
}
set handle [open $out/${level}_${corner}_clocks.tsv w]
puts $handle "clock\tperiod_ps\tregisters\tmin_ps\tmean_ps\tmax_ps\treference\treference_early_ps\treference_late_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [$pin instance] ref_name] in $blocks} continue
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {![llength $arrivals]} { error "handoff: $name reaches no register" }
    set mean [mean_clock_arrival $name]
    set reference [lindex [at_mean_arrival $name] end]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    puts $handle [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%.1f" $name [get_property $clock period] \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [get_full_name $reference] $early $late]
    puts [format "handoff: %s at %d registers, mean %.1f ps, reference %s at %.1f to %.1f ps" \
        $name [llength $arrivals] $mean [get_full_name $reference] $early $late]
}
close $handle

# Time the port groups against their budgets
# The SRAM has a typical model only, so a path that touches it is marked.
proc touches_sram {path_end} {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_property $inst ref_name] eq "fakeregfile_128x64"} { return 1 }
    }
    return 0
}
proc worst_path {direction ports side} {
    set from [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    set end [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
    set pin [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    list [get_property $end slack] [get_full_name $pin] [touches_sram $end]
}
set block_budgets {
    eq       in  {eq_data[*] eq_valid}              clk      450
    dm       out {dm_data[*] dm_valid dm_slip}      clk      500
    fexp     out {fexp_freq[*] fexp_valid}          clk      550
    ring_in  in  {ring_in_valid ring_in_data[*]}    ring_clk 4000
    ring_out out {ring_out_valid ring_out_data[*]}  ring_clk 4000
}
if {$level eq "cr_top"} {
    set handle [open $out/${level}_${corner}_ports.tsv w]
    puts $handle "group\tports\tdirection\tclock\tbudget_ps\tsetup_ps\tsetup_at\thold_ps\thold_at\tsram"
    foreach {group direction patterns clock budget} $block_budgets {
        set ports [get_ports $patterns]
        set row [list $group [join $patterns " "] $direction $clock $budget]
        set sram 0
        foreach side {max min} {
            set worst [worst_path $direction $ports $side]
            if {![llength $worst]} { error "handoff: no $side path at the $group ports" }
            lassign $worst slack pin touched
            lappend row [format %.1f $slack] $pin
            set sram [expr {$sram || $touched}]
        }
        lappend row [expr {$sram ? "yes" : "no"}]
        puts $handle [join $row \t]
        puts "handoff: $group [join [lrange $row 5 end] { }]"
    }
    close $handle
}

# Write this corner's timing view
# Each corner has a session of its own, because with several loaded every
# view gets the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
if {$corner ne "SS"} { exit }

# Write the LEF with every used layer blocked
# The keep-outs are cut out of the blockage afterwards by scripts/handoff_lef.py.
write_abstract_lef -bloat_occupied_layers $work/${level}_blocked.lef

# List the thermal-sensor keep-outs, in um
# The copy's keep-out is its own M1 to M5 obstruction. At the top, each
# copy's keep-out is moved by the copy's placement.
proc box_um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value } }
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepouts [box_um $box] [[$box getTechLayer] getName]
}
if {[info exists ::env(COPY_KEEPOUT)]} {
    set handle [open $::env(COPY_KEEPOUT)]
    set copy_keepouts [lrange [split [string trim [read $handle]] \n] 1 end]
    close $handle
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $copy_master} continue
        lassign [box_um [$inst getBBox]] left bottom
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        set orient [$inst getOrient]
        foreach line $copy_keepouts {
            lassign [split $line \t] x0 y0 x1 y1 layers
            switch $orient {
                R0 { set box [list $x0 $y0 $x1 $y1] }
                MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
                MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
                R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
                default { error "handoff: copy [$inst getName] in $orient" }
            }
            lassign $box x0 y0 x1 y1
            dict set keepouts [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] \
                [split $layers ,]
        }
    }
}
if {![dict size $keepouts]} { error "handoff: $level has no keep-out" }
set handle [open $out/${level}_keepouts.tsv w]
puts $handle "x0_um\ty0_um\tx1_um\ty1_um\tlayers"
dict for {box layers} $keepouts {
    puts $handle [join [concat [lmap value $box { format %.3f $value }] [join [lsort -unique $layers] ,]] \t]
}
close $handle
puts "handoff: [dict size $keepouts] keep-outs"

# Write the netlists, with and without the physical-only cells
# A cell is physical-only when it has no signal pin: fillers, decaps, taps.
# The cell count, copies apart, lets the check match a flat netlist.
set has_signal {}
set physical {}
set counts [dict create cells 0 physical 0 copies 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $has_signal $name]} {
        dict set has_signal $name 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { dict set has_signal $name 1 }
        }
    }
    if {![dict get $has_signal $name]} {
        dict set physical $name 1
        dict incr counts physical
    } elseif {[info exists copy_master] && $name eq $copy_master} {
        dict incr counts copies
    } else {
        dict incr counts cells
    }
}
set handle [open $work/${level}_cells.tsv w]
dict for {name count} $counts { puts $handle "$name\t$count" }
close $handle
write_verilog -include_pwr_gnd $out/${level}_physical.v
write_verilog -remove_cells [dict keys $physical] $out/$level.v
puts "handoff: netlists written, [dict get $counts physical] physical-only cells left out of $level.v"
