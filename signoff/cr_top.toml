# cr_top: eight cr_slice copies, the frequency loop, NCO, unwrap and ring node
include = ["signoff/cr_top.limits.toml", "signoff/cr_top_bumps.toml"]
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

# The handshake bits between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.u_update_sync.data_in", "u_status_crossing.acknowledge", "u_status_crossing.request"]
reason = "the configuration's update toggle and the status handshake's request and acknowledge, each into a two-stage synchronizer"

# The clk domain's reset as the ring side sees it
[[crossing]]
scheme = "reset"
from = ["top_reset_n"]
modes = ["func"]
reason = "the ring side drops a pending request while the clk domain is in reset, through a synchronizer of its own"

# Configuration, held on the ring side
[[crossing]]
scheme = "qualified"
from = ["ring_enable", "ring_gain", "ring_init_frequency", "ring_slip_threshold", "u_config_crossing.clear_request"]
reason = "held in ring_clk registers and loaded into the clk copies through a clock gate that the synchronized update toggle opens"

# Status, held on the clk side
[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.captured_frequency", "u_status_crossing.captured_slip_count", "u_status_crossing.captured_reload"]
reason = "captured and held in clk registers until the acknowledge returns, and taken by the ring side after the synchronized acknowledge"
