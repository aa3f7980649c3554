# cr_top: the carrier-recovery block, eight cr_slice copies and the central estimator
kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 cells at this level

[timing]
max_delay_ns = 1.0                 # bound on a crossing between clk and ring_clk, and on asynchronous inputs

# main clock, functional mode: 1.0 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# equalizer input
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# demapper output
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# frequency-estimate export to the other polarization's block
[[timing.port]]
name = ["fexp_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# every other port in functional mode, and drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.2                  # this level's share of 3% per rail; each cr_slice holds 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the workload run: 64 symbols per cycle is 64 GBd at 1.0 GHz
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64.0

# outline at RTL freeze: eight copies of 104.328 x 139.86 um in one row, channels of at most 12 um,
# the central column and strips; 995.76 x 152.82 um with 10.152 um channels
[[goal]]
figure = "die_area_um2"
max = 154200.0
