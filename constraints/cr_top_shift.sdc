# cr_top, shift mode
set cr_mode shift
source constraints/cr_top.sdc
