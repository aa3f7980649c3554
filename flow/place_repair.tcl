# Electrical repair after global placement
source flow/common.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -verbose
estimate_parasitics -placement
global_connect

record_metrics 3_3_repair
save_stage 3_3_repair
