# cr_top, func mode
set cr_mode func
source constraints/cr_top.sdc
