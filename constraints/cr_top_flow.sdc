# cr_top, functional timing with scan_en left free for the flow
set cr_mode flow
source constraints/cr_top.sdc

# Guard for the copies' timing views (doc/design_review.rst, D10). A view
# holds each input's setup time as one figure, from the nominal delays at a
# sharp input edge, which is optimistic by about a tenth of the data and
# clock delays inside the copy plus what the input's slew adds: 38 ps on
# u_slice0's in_valid in r29, where flat timing read -8.7 ps and the top's
# view +30.8 ps. Every stage of the flow times the checks at the copies'
# clock pins with 40 ps more setup uncertainty than the clock's; sign-off and
# flat timing read the mode files, which leave it out.
set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + 40}] [get_pins u_slice*/clk]

# Give paths from scan_en ten cycles, and keep their hold check on the launch
# edge. scan_en switches only in scan shift, whose clock is 10 ns, and the
# func sign-off holds it at 0 by case analysis while shift times it at 10 ns.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Hold every net to the kit's 320 ps slew limit, copy inputs included. The
# copies' Liberty sets no limit on their pins, so repair would otherwise leave
# long links into them unbuffered.
set_max_transition 320 [current_design]

# Leave scan_en's paths into the ring_clk flops out of the crossing bound.
# scan_en switches only in scan shift, where both clocks run at 10 ns, and
# both sign-off modes hold it constant. Their hold check is already off with
# the other paths from clk into ring_clk, so the flow times them not at all.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
