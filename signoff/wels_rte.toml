include = ["signoff/wels_rte.limits.toml", "signoff/wels_rte.common.toml", "signoff/wels_rte.modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/wels_rte.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
