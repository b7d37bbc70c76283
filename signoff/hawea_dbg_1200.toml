include = ["signoff/hawea_dbg_1200.limits.toml", "signoff/hawea_dbg.common.toml"]
design = "design_1200.json"

# the layout built at 1200 MHz, signed off here at its own grade
[vars]
grade = "1200"

[files]
synth = "build/synth/hawea_dbg.v"
def = "build/pnr/final.def"
gds = "build/gds/hawea_dbg.gds"

# the chip's floorplan is built around these: every release keeps release 1.1's die, pins and pin order
[frozen]
start = "signoff/hawea_dbg.pins-1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan is built around release 1.1's die, pins, pin order and layers"

# release 2.1: the standard cells' workload power at least 10% below release 2.0's 20.32 mW
# (run 14: power_mw 84.89, macro_power_mw 64.57), rounded down
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.28

[[goal]]
figure = "power_mw"
max = 82.85
