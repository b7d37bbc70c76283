include = ["signoff/hawea_dbg.limits.toml", "signoff/hawea_dbg.common.toml"]
design = "build/metal/src/design.json"

# release 2.3: release 2.2's layout with freeze at wrap wired from spare cells in metal and vias,
# signed off at the 1066 MHz grade
[vars]
grade = "1066"

[files]
synth = "build/metal/synth/hawea_dbg.v"
def = "build/metal/pnr/final.def"
gds = "build/metal/gds/hawea_dbg.gds"

# every cell of release 2.2 in its place, fill and spares included, and every layer from V4 up held;
# release 2.2's pins are release 1.1's, which its own frozen check compared with release 1.1's extract
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a fix in metal and vias on release 2.2's base layers, routed on M1 to M4 and the vias between them"

# a change in metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 2.1: the standard cells' workload power at least 10% below release 2.0's 19.28 mW
# (run 14: power_mw 79.85, macro_power_mw 60.57), rounded down
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.35

[[goal]]
figure = "power_mw"
max = 77.92
