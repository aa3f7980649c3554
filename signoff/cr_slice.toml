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

# Port budgets of the copy in func. The top's 450 ps (eq_) and 500 ps (dm_) budgets less
# 50 ps for its port buffer and strip wiring give 500 and 550 ps outside the copy.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Neighbour links cross one 10 um channel; each copy takes about half the cycle.
[[timing.port]]
name = ["west_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["east_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Links to the central column: about 250 ps of repeated M6 wire, the central register and
# the skew across the row.
[[timing.port]]
name = ["est_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Reset and scan enable fan out from the west margin across the row.
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.7]

# Every port: drivers and loads as at the top
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cor_block_phase[0]", "cor_block_phase[1]"]
reason = "the block derotation looks up its table with the top PHASE_W bits of the unwrapped phase; the two low bits carry the unwrap's finer resolution on the interface and are not needed in the copy"
