# Tauranga-DRE compact derivative, 1.0 GHz grade (follows the implementation; the limits are locked)
include = ["signoff/tauranga_dre_compact.limits.toml", "signoff/tauranga_dre.common.toml",
           "signoff/tauranga_dre_compact.feed.toml"]
design = "design.json"

# -D layout=FOLDER judges another layout of the same netlist
[vars]
layout = "build/compact/flow/results/asap7/tauranga_dre/base"

[files]
synth = "build/synth/tauranga_dre.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { FUNC_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
