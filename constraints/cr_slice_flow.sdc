# cr_slice, functional timing with scan_en left free for the flow
set cr_mode flow
source constraints/cr_slice.sdc
