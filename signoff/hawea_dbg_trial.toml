include = ["signoff/hawea_dbg_1200.limits.toml", "signoff/hawea_dbg.common.toml"]
design = "design_1200.json"

# a metal-only change on a copy of the routed layout at 1200 MHz, judged but never released
[vars]
grade = "1200"

[files]
synth = "build/synth/hawea_dbg.v"
def = "build/trial/trial.def"

[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a fix in metal and vias alone keeps every cell in its place, the die, the pins and their order"
