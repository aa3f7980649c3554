# cr_slice: the partition, hardened once and placed eight times
include = "signoff/cr_slice.limits.toml"
design = "designs/cr_slice.json"
patience = 4

[files]
synth = "build/cr_slice/1_synth.v"
odb = "build/cr_slice/6_final.odb"
gds = "build/cr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cr_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by location after placement"
