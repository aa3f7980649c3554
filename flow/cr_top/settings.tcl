# cr_top settings

# Copy views from the abstract of the routed cr_slice, beside this level's
# build folder
set copy_master cr_slice
set copy_views [file join [file dirname $level_dir] cr_slice abstract]
set block_lefs [list $copy_views/cr_slice.lef]
set block_libs [dict create \
    SS [list $copy_views/cr_slice_SS.lib] \
    TT [list $copy_views/cr_slice_TT.lib] \
    FF [list $copy_views/cr_slice_FF.lib]]
set block_latency_files [dict create \
    SS $copy_views/cr_slice_SS.latency \
    TT $copy_views/cr_slice_TT.latency \
    FF $copy_views/cr_slice_FF.latency]

# Floorplan, um. Every size is snapped to the grid that keeps the copies on
# the rows and their pins on the top's tracks.
set copy_count 8
set west_margin 20.0
set channel_width 10.0
set channel_limit 12.0
set column_width 70.0
set column_after 3
set strip_height 6.0
set east_strip_width 10.0
set copy_halo 1.08
set core_margin 0.27
set tap_distance 25

# Gap between the north and south centre pins, um
set centre_gap 1.0

# Power grid: rails, straps in the top's own rows, straps down to the
# copies' M5 supply pins, and the supply mesh
set rail_width 0.018
set row_strap_layer M5
set row_strap_width 0.12
set row_strap_pitch 2.16
set copy_strap_layers {M6 M7}
set copy_strap_width 0.544
# M6 is the only horizontal layer over a copy, so its straps stand 8 um
# apart: at 4 um they took 28% of its tracks, and the copies' links to the
# column overflowed it. M7 carries few signals and takes twice as many.
set copy_strap_pitch(M6) 8.0
set copy_strap_pitch(M7) 4.0
# The bumps sit on M9 straps every 8 um, so M9 keeps that pitch and its
# centres. M8 carries no signal and is packed to a spacing of 1.2 um.
set mesh_layers {M8 M9}
set mesh_width(M8) 1.8
set mesh_pitch(M8) 6.0
set mesh_width(M9) 2.0
set mesh_pitch(M9) 8.0

# Strip straps on M6, um from the core's south and north edges. The M6 pitch
# puts VSS over the south strip and VDD over the north one, and these add
# the other rail where the strips' row straps reach it.
set strip_strap_width 0.288
set strip_strap_offset 4.0

# Clearance of the top's straps from a copy's north and south edges. The
# strips' row straps stop 0.54 um short of a copy, inside its 1.08 um
# placement halo, so that they reach the rail on the halo's edge, the only
# supply of the strip's outer row.
set copy_grid_halo 0.54

# Room that the row straps leave a port pin on their layer: 0.2 um either
# side of the pin, up to 0.7 um from the die's edge, which is past the
# strip's first rail. The straps kept there still join both rails of the
# first row elsewhere.
set pin_strap_clearance 0.2
set pin_strap_reach 0.7

# Via pitch of the straps' cut arrays, which the default arrays break on
# V6 spacing and on M8 to M9
array set via_cut_pitch {M6 0.078 M8 0.114}

# Placement, with setup repair after the electrical repair. The density
# spreads the column's logic up the copies' west pins. At 0.60 it sat in the
# column's bottom 30 um, and the west copies' links overflowed M6, the only
# horizontal layer over a copy, there. At 0.20 the loop's adder tree spread
# out and missed setup by 90 ps.
set place_density 0.40
set place_repair_setup 1

# Clock tree: registers farther than this from the clock port in x are
# left out of the tree builder's tree and buffered on their own
set cts_far_distance 100.0

# Global routing: route the critical nets with their resistance counted.
# Without it the valid and link nets ran along the strips on M2 and M4 at
# four to five times M7's resistance, about 95 ps a 115 um repeater stage.
set grt_options {-critical_nets_percentage 30 -resistance_aware}

# Lay M6 at twice its pitch, so that no two of its wires lie on neighbouring
# tracks. A link's coupling was otherwise set by whether the router laid
# it beside others: on r25's M6 links it ran from none to twice the wire's
# ground capacitance, 0.10 to 0.29 fF/um. M6 carried 16% of its capacity
# at global route.
set link_track_layer M6
set link_track_spread 2

# Keep long nets off M2 in the strips. Repeater hops along them ran 80 to
# 160 um on M2 (r25), at twice M4's resistance, because the router puts a
# net on the lowest layer with room, and it has no lowest layer for one
# signal net.
set strip_layer_adjustment {M2 1.0}

# Timing ECO on extracted wires. The repair times its new nets without
# wires, so both margins keep 10 ps for their routing, which the top's long
# strip nets make larger than the copy's. The route of the changed nets
# took 10.5 ps of hold from a repaired port path in r17 (scan_in[1] to
# u_slice0 at FF), so the hold margin is twice that. Set eco_setup_repair to 0 if setup
# repair crashes on the top, as it does outside the incremental global route
# (signal 11).
set eco_setup_repair 1
set eco_setup_margin 10
set eco_hold_margin 20
