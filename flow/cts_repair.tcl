# Timing repair after the tree
source flow/corners.tcl
open_corners 4_1_cts 1
estimate_parasitics -placement
puts "repair: before, [slack_summary]"

# Repair setup with the tree's margin, then hold at both corners. The SRAM
# inputs need about 50 ps each, which the strips beside the pin edges hold.
repair_timing -setup -setup_margin $tech_setup_target(cts) -verbose
repair_timing -hold -hold_margin $tech_hold_margin(cts) -verbose

# Legalize the new cells and join them to the supply. The top is not
# mirrored here: on three builds from one byte-equal tree checkpoint the
# step flipped a different two or three cells near the column each time, so
# no rebuild repeated the last.
detailed_placement
if {![llength $block_lefs]} { optimize_mirroring }
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "repair: after, [slack_summary]"
record_metrics 4_2_repair
save_stage 4_cts
