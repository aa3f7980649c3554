# cr_slice power grid
source flow/common.tcl
read_db $level_dir/2_1_floorplan.odb

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 and straps on M5, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAMs' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tech_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stop on a grid island or a macro off the grid. Cells are judged once legal.
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage 2_floorplan
