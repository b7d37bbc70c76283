include = ["signoff/hawea_dbg.limits.toml", "signoff/hawea_dbg.common.toml", "signoff/hawea_dbg_eco1.replaced.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/hawea_dbg.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/gds/hawea_dbg.gds"

# release 1.1 is release 1.0's final layout with the count change made as an ECO; the cells that it
# may change stand in the replaced list, which the ECO writes
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes only the count logic of the ports, on release 1.0's placement and clock trees"

[[rebuilt]]
committed = "signoff/hawea_dbg_eco1.replaced.toml"
built = "build/eco/replaced.toml"

# targets of the ECO: no cell of release 1.0 moved, and at most twice the plan's 2,500 cells added
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5000
