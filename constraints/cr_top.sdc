# cr_top constraints

# The mode files set cr_mode: func, shift, or flow (func with scan_en free)
if {$cr_mode ni {func shift flow}} { error "cr_top.sdc: unknown mode '$cr_mode'" }

# Clocks
if {$cr_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set clock_setup_uncertainty 30
set_clock_uncertainty -setup $clock_setup_uncertainty [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Clock-pin slew limit of the sign-off at the typical corner, held at every
# corner so that the tree is built to it at SS
set_max_transition -clock_path 60 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable by mode
if {$cr_mode eq "func"} {
    # Hold scan_en low for functional sign-off, so the scan muxes pass D
    set_case_analysis 0 [get_ports scan_en]
} elseif {$cr_mode eq "shift"} {
    # Hold scan_en high for shift sign-off, so the chains and clock gates open
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains: the last one holds the ring_clk flops, the others clk's
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set ring_inputs [get_ports [list ring_in_valid {ring_in_data[*]} "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_valid {ring_out_data[*]} "scan_out\[$ring_chain\]"]]
set clk_inputs [concat [get_ports {eq_data[*] eq_valid scan_en}] $clk_scan_in]
set clk_outputs [concat [get_ports {dm_data[*] dm_valid dm_slip fexp_freq[*] fexp_valid}] $clk_scan_out]

if {$cr_mode eq "shift"} {
    # Scan shift, every port at 4 ns
    set_input_delay {*}$outside -max 4000 $clk_inputs
    set_output_delay {*}$outside -max 4000 $clk_outputs
} else {
    # Equalizer in, demapper out, frequency export to the other polarization
    set_input_delay {*}$outside -max 450 [get_ports {eq_data[*] eq_valid}]
    set_output_delay {*}$outside -max 500 [get_ports {dm_data[*] dm_valid dm_slip}]
    set_output_delay {*}$outside -max 550 [get_ports {fexp_freq[*] fexp_valid}]

    # Scan ports of clk
    set_input_delay {*}$outside -max 450 $clk_scan_in
    set_output_delay {*}$outside -max 500 $clk_scan_out

    # Scan enable switches only in scan shift, so the flow, which leaves it
    # free, gives it the whole cycle
    if {$cr_mode eq "flow"} {
        set_input_delay {*}$outside -max 0 [get_ports scan_en]
    } else {
        set_input_delay {*}$outside -max 450 [get_ports scan_en]
    }
}
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Register ring and its scan chain on ring_clk, 4 ns each way in every mode
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets, each into a two-flop synchronizer. They have no input
# delay, because an input delay counted from the registers' mean arrival of
# about 500 ps would use up the bound below. The bound counts from the pin.
# Bound each reset's wire to its first stage at 1 ns, as it may change at any time
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take the resets at any time, so no hold check applies
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk go through toggle synchronizers and
# held registers, so each path is bounded at 1 ns instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring-to-clk crossings, held configuration and toggles, at 1 ns too
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings sample asynchronously, so hold between the clocks is moot
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds the other way, from ring_clk into clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
