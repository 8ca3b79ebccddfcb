# Tauranga-DRE compact derivative, 1.1 GHz grade: the same layout as its 1.0 GHz grade, timed at 909 ps
include = ["signoff/tauranga_dre_compact_1100.limits.toml", "signoff/tauranga_dre.common.toml",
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
vars = { FUNC_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench runs at the 1.0 ns of the design description. Power needs the
# workload at this grade's period, so the workload run is repeated at 909 ps.
[power]
workload = "+case=workload +period_ns=0.909"
