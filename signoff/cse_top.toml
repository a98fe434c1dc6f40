# Charge-spreading engine top: implementation settings
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
design = "designs/cse_top.json"
patience = 3

[files]
synth = "build/cse_top/synth.v"
def = "build/cse_top/final.def"
gds = "build/cse_top/final.gds"
