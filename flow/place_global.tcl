# Global placement
source flow/common.tcl
open_stage 2_floorplan

# Set the routing layers that the placer's congestion estimate uses
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set_global_routing_layer_adjustment $tech_signal_layers($level) 0.25

# Buffer the ports, so that each port drives or loads one cell
buffer_ports

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Join the port and repair buffers to the supply
global_connect

record_metrics 3_1_gplace
save_stage 3_1_gplace
