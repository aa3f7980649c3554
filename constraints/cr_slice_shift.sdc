# cr_slice, shift mode
set cr_mode shift
source constraints/cr_slice.sdc
