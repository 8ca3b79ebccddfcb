# Tauranga-DRE sign-off settings shared by both speed grades (they follow the implementation)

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
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and re-ordered along the clock tree once it is built"

# reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, synchronized by two flops in dre_reset_sync"

# scan ports, as shares of the period; scan_en is held at 0 in func
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 45]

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
