# cr_slice, func mode
set cr_mode func
source constraints/cr_slice.sdc
