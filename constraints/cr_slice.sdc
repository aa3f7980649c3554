# cr_slice constraints

# The mode files set cr_mode: func, shift, or flow (func with scan_en free).
# The views' file also clears cr_drivers.
if {![info exists cr_drivers]} { set cr_drivers 1 }
if {$cr_mode ni {func shift flow}} { error "cr_slice.sdc: unknown mode '$cr_mode'" }

# Clock
if {$cr_mode eq "shift"} { set period 10000 } else { set period 1000 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-pin slew limit of the sign-off at the typical corner, held at every
# corner so that the tree is built to it at SS
set_max_transition -clock_path 60 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable by mode
if {$cr_mode eq "func"} {
    # Hold scan_en low for functional sign-off, so the scan muxes pass D
    set_case_analysis 0 [get_ports scan_en]
} elseif {$cr_mode eq "shift"} {
    # Hold scan_en high for shift sign-off, so the chains and clock gates open
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$cr_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 $outputs

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$cr_mode eq "shift"} {
    # Scan shift, every port at 4 ns as at the top
    set_input_delay {*}$outside -max 4000 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
} else {
    # Front end and demapper take the top's 450 and 500 ps, plus 50 ps for
    # the top's port buffer and strip wiring
    set_input_delay {*}$outside -max 500 [get_ports {in_data[*]}]
    set_output_delay {*}$outside -max 550 [get_ports {out_data[*]}]

    # The valid reaches only one register inside the copy, so the top's wire
    # from the middle of the north edge to the end copies gets 250 ps
    set_input_delay {*}$outside -max 700 [get_ports in_valid]

    # Neighbor links and scan chains: each copy gets about half the cycle,
    # and the 10 um channel and the skew between copies take the other 50 ps
    set_input_delay {*}$outside -max 500 [get_ports {west_* scan_in[*]}]
    set_output_delay {*}$outside -max 550 [get_ports {east_* scan_out[*]}]

    # Estimator links to the central column take 250 ps of repeated M6 link,
    # plus 150 ps for the central register and the clock skew across the row
    set_output_delay {*}$outside -max 400 [get_ports {est_*}]
    set_input_delay {*}$outside -max 400 [get_ports {cor_*}]

    # The reset fans out from the west margin across the whole row, and the
    # copy registers it next to the pin
    set_input_delay {*}$outside -max 700 [get_ports rst_n]

    # Scan enable fans out like the reset. It switches only in scan shift, so
    # the flow, which leaves it free, gives it the whole cycle.
    if {$cr_mode eq "flow"} {
        set_input_delay {*}$outside -max 0 [get_ports scan_en]
    } else {
        set_input_delay {*}$outside -max 700 [get_ports scan_en]
    }
}

# Hold budgets, nothing outside changes before the edge
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs
