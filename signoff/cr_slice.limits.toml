# cr_slice: the carrier-recovery partition, hardened once and placed eight times in cr_top
kind = "block"
kit = "asap7"
cells = 56000                      # twice the estimate of 28,000 cells

# main clock, functional mode: 1.0 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8                  # the partition's share of 3% per rail; cr_top holds 2.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 5.0 }

# outline at RTL freeze: core 100.0 x 135.5 um from 52% utilization of the frozen netlist, die 104.328 x 139.86 um
[[goal]]
figure = "die_area_um2"
max = 14600.0
