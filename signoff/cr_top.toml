# cr_top: eight cr_slice copies, the frequency loop, NCO, unwrap and ring node
include = "signoff/cr_top.limits.toml"
design = "designs/cr_top.json"
patience = 8

[files]
synth = "build/cr_top/1_synth.v"
odb = "build/cr_top/6_final.odb"
gds = "build/cr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cr_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cr_slice"
lef = "build/cr_slice/abstract/cr_slice.lef"
gds = "build/cr_slice/6_final.gds"
lib = { slow = "build/cr_slice/abstract/cr_slice_SS.lib", typical = "build/cr_slice/abstract/cr_slice_TT.lib", fast = "build/cr_slice/abstract/cr_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by location after placement"

# The ring node and its side of the crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own domain's two-stage synchronizer"
