# Synthesis
yosys -import
source $::env(TECH_DIR)/asap7.tcl

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports

# Read the kit's cells and macros as black boxes
foreach vt [array names tech_vt_tag] {
    foreach lib $tech_libs(SS,$vt) { read_liberty -lib $lib }
}
foreach lib $tech_macro_libs { read_liberty -lib $lib }

# Read the RTL, hardened blocks and macros kept as black boxes
set slang_args [list -D SYNTHESIS --top $level --compat=vcs --ignore-assertions --threads 8]
foreach name [concat $tech_macros $::env(BLACKBOXES)] {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Elaborate and optimize without mapping
synth -flatten -top $level -run :fine -noabc
synth -top $level -run fine:check -noabc

# Name each flop after the register it holds, so names survive to sign-off.
# A flop whose output wire has no name of its own takes one from its
# neighbours.
splitnets
opt_clean -purge
yosys rename -wire {t:$_*DFF*}
autoname {t:$_*DFF*}

# Map flops to DFFHQN, which has a scan twin
set seq_lib [lindex $tech_libs(SS,[lindex $tech_synth_vts 0]) 0]
set dont_use_args {}
foreach pattern $tech_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay at the clock period, without the kit's adder cells
setundef -zero
set lib_args {}
foreach vt $tech_synth_vts {
    foreach lib $tech_libs(SS,$vt) { lappend lib_args -liberty $lib }
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $tech_min_buffer 0]"
puts $handle "set_load 3.898"
close $handle
abc -script flow/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PS)

# Clean up, tie constants, buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech_tie_hi -locell {*}$tech_tie_lo
insbuf -buf {*}$tech_min_buffer
check -assert -mapped

# Report cells, area and the share of each flavour
set all_libs {}
foreach vt [array names tech_vt_tag] {
    foreach lib $tech_libs(SS,$vt) { lappend all_libs -liberty $lib }
}
foreach lib $tech_macro_libs { lappend all_libs -liberty $lib }
tee -o $reports/synth_stat.rpt stat {*}$all_libs

# Count cells and area of a selection
proc stat_of {lib_args selection} {
    set text [tee -q -s result.string stat {*}$lib_args $selection]
    set cells 0
    set area 0
    regexp {(\d+)\s+\S+\s+cells} $text -> cells
    regexp {Chip area for module '[^']+': ([0-9.]+)} $text -> area
    return [list $cells $area]
}
lassign [stat_of $all_libs {t:*_ASAP7_75t_*}] total_cells total_area
set handle [open $reports/synth_vt.rpt w]
puts $handle [format "%-6s %8s %7s %10s %7s" flavour cells share area share]
foreach vt {LVT RVT SLVT} {
    lassign [stat_of $all_libs "t:*_ASAP7_75t_$tech_vt_tag($vt)"] cells area
    puts $handle [format "%-6s %8d %6.1f%% %10.2f %6.1f%%" $vt $cells [expr {100.0 * $cells / $total_cells}] $area [expr {100.0 * $area / $total_area}]]
}
puts $handle [format "%-6s %8d %7s %10.2f" total $total_cells "" $total_area]
close $handle
puts [exec cat $reports/synth_vt.rpt]

# Write the netlist. yosys-slang gives black-box instances their modules'
# local parameters, which the timer's reader refuses: drop them.
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set handle [open $out/1_synth.v]
set netlist [read $handle]
close $handle
foreach name $::env(BLACKBOXES) {
    regsub -all "\n(\\s*$name) #\\((\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\) " $netlist "\n\\1 " netlist
}
set handle [open $out/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
