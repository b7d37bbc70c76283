kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# functional clocks, setup uncertainty 3% of each period
# mclk at 1200 MHz, the DFI clock of LPDDR5X-9600 controllers
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# one scan clock into all three trees
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# memory ports, south edge, 65% of the mclk period
[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.030, 0.5415]
output_ns = [0.0, 0.5415]

# cluster ports, north edge
[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# fabric ports and AHB-Lite, west edge
[[timing.port]]
name = "fabric*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# sustained trace throughput
[[goal]]
figure = "bench_records_per_cycle"
min = 4.0

# the die of releases 1.0 to 1.2
[[goal]]
figure = "die_area_um2"
max = 31400
