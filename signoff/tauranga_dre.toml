# Tauranga-DRE sign-off configuration (follows the implementation; the limits are locked)
include = "signoff/tauranga_dre.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tauranga_dre.v"
def = "build/flow/results/asap7/tauranga_dre/base/6_final.def"
gds = "build/flow/results/asap7/tauranga_dre/base/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models of our own: the kit ships none with the right ports for fakeregfile and fakeram7
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, synchronized by two flops in dre_reset_sync"

# scan ports in both modes, as shares of the period
[[timing.port]]
name = "scan_in*"
input_pct = [0, 45]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

# stream ports in scan shift, as shares of the period
[[timing.port]]
name = "*_tready"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "s_ana_*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "s_equ_*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "m_out_*"
modes = ["shift"]
output_pct = [0, 50]
