include = ["signoff/hawea_dbg.limits.toml", "signoff/hawea_dbg.common.toml"]
design = "design.json"

[files]
synth = "build/synth/hawea_dbg.v"
def = "build/pnr/final.def"
gds = "build/gds/hawea_dbg.gds"
