# cr_slice settings

# No hardened blocks inside
set block_lefs {}
set block_libs {SS {} TT {} FF {}}

# Floorplan
set core_width 100.0
set target_utilization 0.52
# Cell area growth from the scan netlist to the routed copy, measured in r05
# (6,420.9 um2 routed against 5,831.5 + 263.4 um2)
set routing_growth 1.05
set keepout_size 10.0
set macro_halo 2.0
set tap_distance 25

# The core margin is a multiple of the row height and of the M4 pitch, so
# the macros can sit on both grids
set core_margin 2.16

# Strip kept free for hold buffers beside each SRAM pin edge, um
set hold_room_width 4.0

# Gap between pins and the macros or the keep-out, um
set pin_clearance 2.0

# Power grid straps on M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16

# Placement
set place_density 0.60
