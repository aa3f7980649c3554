# Routed utilization of cr_slice

# Take the inputs and the band
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set database [setting UTIL_ODB $root/build/cr_slice/6_final.odb]
set target [setting UTIL_TARGET_PCT 52]
set low [setting UTIL_MIN_PCT 50]
set high [setting UTIL_MAX_PCT 54]
set out [setting UTIL_OUT $root/build/flat_timing]

if {[catch {

foreach value [list $target $low $high] {
    if {![string is double -strict $value]} { error "the band and target must be numbers, got '$value'" }
}
if {$low > $high} { error "the band's lower end $low% is above its upper end $high%" }
if {![file readable $database]} { error "missing database $database" }
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }

# Sum areas by kind
# Fill and decap cells are physical only and stay out of the sum. The
# SRAMs count with their outline, without halos.
set area [dict create cells 0.0 srams 0.0 taps 0.0 fill 0.0]
set count [dict create cells 0 srams 0 taps 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set kind srams
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set kind fill
    } elseif {[$master isCore]} {
        set kind cells
    } else {
        error "[$inst getName] is a [$master getType] ([$master getName]), which the sum does not cover"
    }
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    dict incr count $kind
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} { error "the core of [$block getName] is empty" }
if {[dict get $count cells] == 0} { error "no standard cell in [$block getName]" }
set used [expr {[dict get $area cells] + [dict get $area srams] + [dict get $area taps]}]
set figure [expr {100.0 * $used / $core_area}]

# Report and judge the figure
set lines [list \
    [format "%-30s %7d %10.1f um2" "standard cells (logic and tie)" [dict get $count cells] [dict get $area cells]] \
    [format "%-30s %7d %10.1f um2" "SRAMs, outline" [dict get $count srams] [dict get $area srams]] \
    [format "%-30s %7d %10.1f um2" "tap cells" [dict get $count taps] [dict get $area taps]] \
    [format "%-30s %7d %10.1f um2" "filler and decap, not counted" [dict get $count fill] [dict get $area fill]] \
    [format "%-30s %7s %10.1f um2 (%.3f x %.3f um)" "core" "" $core_area \
        [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
set verdict [expr {$figure >= $low && $figure <= $high ? "PASS" : "FAIL"}]
set place [expr {$figure < $low ? "below" : $figure > $high ? "above" : "within"}]
set summary [format "utilization: [$block getName] %.1f%% routed, (cells + SRAMs + taps) / core = %.1f / %.1f um2, %s the band of %g%% to %g%% around %g%%: %s" \
    $figure $used $core_area $place $low $high $target $verdict]
foreach line $lines { puts "utilization: $line" }
file mkdir $out
set handle [open $out/utilization.txt w]
puts $handle "Routed utilization of [$block getName]\n\ndatabase $database\n"
puts $handle [join $lines \n]
puts $handle "\n[string range $summary 13 end]"
close $handle
puts $summary
if {$verdict ne "PASS"} { exit 1 }

} message]} {
    puts "utilization: FAIL, $message"
    exit 1
}
exit 0
