# Rule nets left at the default spacing
source flow/common.tcl
set_thread_count 2

# Open the routed level
read_db $level_dir/6_final.odb
set block [ord::get_db_block]

# Ask for five times each routed layer's own spacing
regexp {M(\d+)-M(\d+)} $tech_signal_layers($level) -> bottom top
set spacing {}
for {set number $bottom} {$number <= $top} {incr number} { lappend spacing M$number *5 }
create_ndr -name ndr_spacing_bad -spacing $spacing

# Give the rule to the ten routed signal nets without one whose pins span
# the most, and route nothing again
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    lappend routed [list [$net getName] [expr {[$box dx] + [$box dy]}]]
}
set chosen [lrange [lsort -integer -decreasing -index 1 $routed] 0 9]
foreach entry $chosen {
    lassign $entry name span
    assign_ndr -ndr ndr_spacing_bad -net $name
    puts [format "ndr_spacing_bad: %s, pins spanning %.1f um" $name [um $span]]
}

# Write the database that ndr_spacing must reject
set out_dir build/ndr_check/$level
file mkdir $out_dir
write_db $out_dir/bad.odb
puts "ndr_spacing_bad: wrote $out_dir/bad.odb with [llength $chosen] nets on rule ndr_spacing_bad"
