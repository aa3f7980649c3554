# cr_slice, functional mode for the abstract's timing views
# The views are written without input drivers, because write_timing_model
# would count the driving cell into every arc.
set cr_mode func
set cr_drivers 0
source constraints/cr_slice.sdc
