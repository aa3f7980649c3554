# Scan stitching
source flow/common.tcl
read_db $level_dir/3_1_gplace.odb

# Count scan flops and those whose SI comes from another cell. Stitching by
# location is not done yet, so every flop still shifts from its own QN and
# the placement passes on unchanged.
set flops 0
set linked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in ne "NULL" && $scan_in ne [[$inst findITerm QN] getNet]} { incr linked }
}
set handle [open $reports/scan_chains.rpt w]
puts $handle "scan_flops $flops"
puts $handle "stitched $linked"
close $handle
puts "scan stitch: $flops scan flops, $linked stitched"

save_stage 3_2_stitch
