# cr_top floorplan
source flow/common.tcl

# Read the synthesized netlist with the copies as blocks
read_views
read_libs
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {int(ceil(double($value) / $step)) * $step} }

# Find the copies and sort them by the lane number in their names
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} continue
    if {![regexp {(\d+)$} [$inst getName] -> lane]} { error "floorplan: copy [$inst getName] has no number" }
    lappend found [list $lane $inst]
}
set found [lsort -integer -index 0 $found]
set wanted {}
for {set lane 0} {$lane < $copy_count} {incr lane} { lappend wanted $lane }
if {[lmap entry $found { lindex $entry 0 }] ne $wanted} {
    error "floorplan: expected copies 0 to [expr {$copy_count - 1}], found [lmap entry $found { [lindex $entry 1] getName }]"
}
set copies [lmap entry $found { lindex $entry 1 }]
set master [[lindex $copies 0] getMaster]

# Derive the grid of the copies' origins: sites and rows, and the tracks of
# every layer that carries a copy pin, so that each pin lands on a top track
set step_x [dbu $tech_site_width]
set step_y [dbu $tech_row_height]
set pin_layers {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
}
foreach name [dict keys $pin_layers] {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
        set step_x [expr {$step_x * $pitch / [gcd $step_x $pitch]}]
    } else {
        set step_y [expr {$step_y * $pitch / [gcd $step_y $pitch]}]
    }
}
puts "floorplan: copy pins on [lsort [dict keys $pin_layers]], origins on a [um $step_x] x [um $step_y] um grid"

# Lay the copies out west to east: margin, channels, the central column
# after copy 3, and an east strip. Channels, column and strip are rounded
# up, so that none is narrower than planned. The strip leaves the last
# copy's east pins, which lie under its M1 to M5 blockage, reachable.
set copy_width [$master getWidth]
set copy_height [$master getHeight]
set x [snap [dbu $west_margin] $step_x]
set origins {}
set gaps {}
for {set lane 0} {$lane < $copy_count} {incr lane} {
    lappend origins $x
    set x [expr {$x + $copy_width}]
    if {$lane == $copy_count - 1} break
    set gap [expr {$lane == $column_after ? $column_width : $channel_width}]
    set next [snap_up [expr {$x + [dbu $gap]}] $step_x]
    lappend gaps [expr {$next - $x}]
    set x $next
}
set east_strip [expr {[snap_up [expr {$x + [dbu $east_strip_width]}] $step_x] - $x}]
set die_width [expr {$x + $east_strip}]
set strip [snap [dbu $strip_height] $step_y]
set copy_y $strip
set die_height [expr {2 * $strip + $copy_height}]
set channels [lreplace $gaps $column_after $column_after]
set channel_text [join [lmap gap [lsort -unique $channels] { format "%d x %s" [llength [lsearch -all $channels $gap]] [um $gap] }] { + }]
puts "floorplan: width [um [lindex $origins 0]] + $copy_count x [um $copy_width] + $channel_text + [um [lindex $gaps $column_after]] + [um $east_strip] = [um $die_width] um"
puts "floorplan: height [um $strip] + [um $copy_height] + [um $strip] = [um $die_height] um"

# Initialize die, core and rows. The core stands in from the die by a row,
# so that the outer rails and their vias lie inside it.
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list $core_margin $core_margin [expr {[um $die_width] - $core_margin}] [expr {[um $die_height] - $core_margin}]]
source $tech_make_tracks

# Place the copies, all in R0 so that lanes run west to east in each
foreach copy $copies x $origins {
    $copy setOrient R0
    $copy setLocation $x $copy_y
    $copy setPlacementStatus FIRM
    puts "floorplan: [$copy getName] at ([um $x], [um $copy_y]) R0"
}

# Place the lane pins straight above or below the copy pin that each feeds
# or is fed by, on that pin's layer
source flow/pins.tcl
proc copy_pin_of {port_name} {
    global copy_master
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $copy_master} { return $iterm }
        }
    }
    error "pins: port $port_name reaches no copy pin"
}
proc place_over_copy {side bus} {
    set die [[ord::get_db_block] getDieArea]
    set edge [expr {$side eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
    foreach name [bus_bits $bus] {
        set iterm [copy_pin_of $name]
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        place_pin -pin_name $name -layer [$layer getName] -pin_size {0.024 0.192} -force_to_die_boundary \
            -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $edge]
    }
}
place_over_copy north eq_data
place_over_copy south dm_data

# Place the word valid and clock at the middle of the north edge, and the
# output flags at the middle of the south edge
set middle [expr {[um $die_width] / 2}]
set centre [list [expr {$middle - $centre_gap / 2}] [expr {$middle + $centre_gap / 2}]]
spread_pins north M5 {eq_valid clk} {*}$centre [um $die_height]
spread_pins south M5 {dm_valid dm_slip} {*}$centre 0

# Place the rest on the west edge beside the copies, from north to south:
# ring, reset, frequency export, scan
set west_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data] \
    ring_out_valid [bus_bits ring_out_data] rst_n fexp_valid [bus_bits fexp_freq] \
    scan_en [bus_bits scan_in scan_out]]
spread_pins west M4 $west_pins [um [expr {$copy_y + $copy_height}]] [um $copy_y] 0
check_all_pins_placed

# Insert taps and end caps, cutting the rows under each copy and its halo,
# so that the top's cells stay in the channels, strips, margin and column
tapcell -distance $tap_distance \
    -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $copy_halo -halo_width_y $copy_halo

# Block global placement softly in the channels, so that the top's logic
# gathers in the central column and the strips instead of piling up in one
# 10 um channel. Repair buffers and legalization may still use them.
set channel_count 0
for {set lane 0} {$lane < $copy_count - 1} {incr lane} {
    if {$lane == $column_after} continue
    set channel_west [expr {[lindex $origins $lane] + $copy_width}]
    set blockage [odb::dbBlockage_create $block $channel_west $copy_y [lindex $origins [expr {$lane + 1}]] [expr {$copy_y + $copy_height}]]
    $blockage setSoft
    incr channel_count
}
puts "floorplan: soft placement blockages in $channel_count channels"

# Swap flops for their scan twins before placement judges timing
source flow/scan_swap.tcl

# Find the flop that drives a net, through buffers and inverters
proc driving_flop {net} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
        if {[$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the flops whose D a net drives, directly or through one buffer or
# inverter
proc loading_flops {net {depth 1}} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
            lappend flops $inst
        } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
            lappend flops {*}[loading_flops [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        }
    }
    return $flops
}

# Fix an instance on the row and site nearest a point that is free of taps
# and of the instances fixed before it, looking east along the row and then
# in the rows above and below, two rows apart
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
proc fix_near {inst x y x_limit} {
    global fixed_boxes tech_row_height
    set width [[$inst getMaster] getWidth]
    set gap [dbu 0.216]
    foreach offset {0 2 -2 4 -4 6 -6 8 -8 10 -10} {
        set row_y [expr {$y + $offset * [dbu $tech_row_height]}]
        foreach row [[ord::get_db_block] getRows] {
            set box [$row getBBox]
            if {$row_y < [$box yMin] || $row_y >= [$box yMax]} continue
            if {$x < [$box xMin] || $x >= [$box xMax]} continue
            set site_width [[$row getSite] getWidth]
            set left [expr {[$box xMin] + (($x - [$box xMin]) / $site_width + 1) * $site_width}]
            while {$left + $width <= min($x_limit, [$box xMax])} {
                set clear 1
                foreach fixed $fixed_boxes {
                    lassign $fixed x0 x1 y0 y1
                    if {[$box yMin] < $y1 && [$box yMax] > $y0 && $left < $x1 + $gap && $left + $width + $gap > $x0} {
                        set left [expr {[$box xMin] + (($x1 + $gap - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
                        set clear 0
                    }
                }
                if {!$clear} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                lappend fixed_boxes [list $left [expr {$left + $width}] [$box yMin] [$box yMax]]
                return
            }
        }
    }
    error "floorplan: no free place for [$inst getName] near ([um $x], [um $y])"
}

# Fix the flop that drives the copies' resets in the middle of the central
# column. The reset reaches every copy in one cycle, and placed beside the
# reset pin in the west margin its wire to the last copy ran 870 um.
set reset_flop [driving_flop [[[lindex $copies 0] findITerm rst_n] getNet]]
if {$reset_flop eq ""} { error "floorplan: no flop drives the copies' rst_n" }
set column_x0 [expr {[lindex $origins $column_after] + $copy_width + [dbu 4.0]}]
set column_x1 [expr {[lindex $origins [expr {$column_after + 1}]] - [dbu 4.0]}]
set column_y [expr {$copy_y + $copy_height / 2}]
fix_near $reset_flop [expr {($column_x0 + $column_x1) / 2}] $column_y $column_x1

# Fix the registers that take the copies' estimates (est_*) in rows below
# the middle of the central column. Left to the placer they drifted toward
# their copies, and the loop's adder tree behind them spread along the south
# strip with a repeater between its stages (setup -164 ps after the tree).
set estimate_flops {}
foreach copy $copies {
    foreach iterm [$copy getITerms] {
        if {![string match est_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend estimate_flops {*}[loading_flops [$iterm getNet]]
    }
}
set y [expr {$column_y - [dbu 1.0]}]
foreach inst $estimate_flops { fix_near $inst $column_x0 $y $column_x1 }
puts "floorplan: [llength $estimate_flops] estimate registers fixed in the column"

# Fix the port registers of the west edge beside their pins: both stages of
# each reset synchronizer and the frequency export. Placed near their logic,
# the export registers drifted up to 430 um from their pins, and so did the
# scan chains' last flops, which are taken from them.
set margin_x [expr {[dbu $west_margin] / 4}]
set port_flops {}
foreach port_name {rst_n ring_rst_n} {
    set first_stage [loading_flops [[$block findBTerm $port_name] getNet] 0]
    if {[llength $first_stage] != 1} { error "floorplan: $port_name reaches [llength $first_stage] flops" }
    set second_stage [loading_flops [[$first_stage findITerm QN] getNet]]
    if {[llength $second_stage] != 1} { error "floorplan: $port_name's first stage feeds [llength $second_stage] flops" }
    lappend port_flops [list $first_stage $port_name] [list $second_stage $port_name]
}
foreach port [$block getBTerms] {
    if {![string match fexp_* [$port getName]]} continue
    set flop [driving_flop [$port getNet]]
    if {$flop eq ""} { error "floorplan: no flop drives [$port getName]" }
    lappend port_flops [list $flop [$port getName]]
}
foreach entry $port_flops {
    lassign $entry inst port_name
    # Place a flop that drives several ports once
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set box [[$block findBTerm $port_name] getBBox]
    fix_near $inst $margin_x [expr {([$box yMin] + [$box yMax]) / 2}] [dbu $west_margin]
}
puts "floorplan: [llength $port_flops] port registers fixed in the west margin"

# Spread the tie cells to their loads
repair_tie_fanout -separation 0 [lindex $tech_tie_lo 0]/[lindex $tech_tie_lo 1]
repair_tie_fanout -separation 0 [lindex $tech_tie_hi 0]/[lindex $tech_tie_hi 1]

# Sum the rows left to the top's own cells
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts "floorplan: rows for the top's own cells [format %.1f $row_area] um2"

record_metrics 2_1_floorplan [dict create die_width_um [um $die_width] die_height_um [um $die_height] \
    channels_um [join [lmap gap $channels { um $gap }] ,] column_um [um [lindex $gaps $column_after]] \
    east_strip_um [um $east_strip] \
    row_area_um2 [format %.1f $row_area]]
save_stage 2_1_floorplan
