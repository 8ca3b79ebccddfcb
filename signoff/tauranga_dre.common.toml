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

# Feed points: a bump array on a 43.2 um grid per rail, the rails offset by half a pitch; each 16 um pad feeds
# the straps of its rail under it at three points 5.4 um apart. Feeding every M9 strap would understate the drop.
[power]
sources.VDD = [
    ["M9", 12.16, 5.60], ["M9", 12.16, 11.00], ["M9", 12.16, 16.40], ["M9", 12.16, 48.80],
    ["M9", 12.16, 54.20], ["M9", 12.16, 59.60], ["M9", 12.16, 92.00], ["M9", 12.16, 97.40],
    ["M9", 12.16, 102.80], ["M9", 55.36, 5.60], ["M9", 55.36, 11.00], ["M9", 55.36, 16.40],
    ["M9", 55.36, 48.80], ["M9", 55.36, 54.20], ["M9", 55.36, 59.60], ["M9", 55.36, 92.00],
    ["M9", 55.36, 97.40], ["M9", 55.36, 102.80], ["M9", 98.56, 5.60], ["M9", 98.56, 11.00],
    ["M9", 98.56, 16.40], ["M9", 98.56, 48.80], ["M9", 98.56, 54.20], ["M9", 98.56, 59.60],
    ["M9", 98.56, 92.00], ["M9", 98.56, 97.40], ["M9", 98.56, 102.80], ["M9", 141.76, 5.60],
    ["M9", 141.76, 11.00], ["M9", 141.76, 16.40], ["M9", 141.76, 48.80], ["M9", 141.76, 54.20],
    ["M9", 141.76, 59.60], ["M9", 141.76, 92.00], ["M9", 141.76, 97.40], ["M9", 141.76, 102.80],
    ["M9", 184.96, 5.60], ["M9", 184.96, 11.00], ["M9", 184.96, 16.40], ["M9", 184.96, 48.80],
    ["M9", 184.96, 54.20], ["M9", 184.96, 59.60], ["M9", 184.96, 92.00], ["M9", 184.96, 97.40],
    ["M9", 184.96, 102.80], ["M9", 228.16, 5.60], ["M9", 228.16, 11.00], ["M9", 228.16, 16.40],
    ["M9", 228.16, 48.80], ["M9", 228.16, 54.20], ["M9", 228.16, 59.60], ["M9", 228.16, 92.00],
    ["M9", 228.16, 97.40], ["M9", 228.16, 102.80],
]
sources.VSS = [
    ["M9", 28.36, 27.20], ["M9", 28.36, 32.60], ["M9", 28.36, 38.00], ["M9", 39.16, 27.20],
    ["M9", 39.16, 32.60], ["M9", 39.16, 38.00], ["M9", 28.36, 70.40], ["M9", 28.36, 75.80],
    ["M9", 28.36, 81.20], ["M9", 39.16, 70.40], ["M9", 39.16, 75.80], ["M9", 39.16, 81.20],
    ["M9", 28.36, 113.60], ["M9", 28.36, 119.00], ["M9", 28.36, 124.40], ["M9", 39.16, 113.60],
    ["M9", 39.16, 119.00], ["M9", 39.16, 124.40], ["M9", 71.56, 27.20], ["M9", 71.56, 32.60],
    ["M9", 71.56, 38.00], ["M9", 82.36, 27.20], ["M9", 82.36, 32.60], ["M9", 82.36, 38.00],
    ["M9", 71.56, 70.40], ["M9", 71.56, 75.80], ["M9", 71.56, 81.20], ["M9", 82.36, 70.40],
    ["M9", 82.36, 75.80], ["M9", 82.36, 81.20], ["M9", 71.56, 113.60], ["M9", 71.56, 119.00],
    ["M9", 71.56, 124.40], ["M9", 82.36, 113.60], ["M9", 82.36, 119.00], ["M9", 82.36, 124.40],
    ["M9", 114.76, 27.20], ["M9", 114.76, 32.60], ["M9", 114.76, 38.00], ["M9", 125.56, 27.20],
    ["M9", 125.56, 32.60], ["M9", 125.56, 38.00], ["M9", 114.76, 70.40], ["M9", 114.76, 75.80],
    ["M9", 114.76, 81.20], ["M9", 125.56, 70.40], ["M9", 125.56, 75.80], ["M9", 125.56, 81.20],
    ["M9", 114.76, 113.60], ["M9", 114.76, 119.00], ["M9", 114.76, 124.40], ["M9", 125.56, 113.60],
    ["M9", 125.56, 119.00], ["M9", 125.56, 124.40], ["M9", 157.96, 27.20], ["M9", 157.96, 32.60],
    ["M9", 157.96, 38.00], ["M9", 168.76, 27.20], ["M9", 168.76, 32.60], ["M9", 168.76, 38.00],
    ["M9", 157.96, 70.40], ["M9", 157.96, 75.80], ["M9", 157.96, 81.20], ["M9", 168.76, 70.40],
    ["M9", 168.76, 75.80], ["M9", 168.76, 81.20], ["M9", 157.96, 113.60], ["M9", 157.96, 119.00],
    ["M9", 157.96, 124.40], ["M9", 168.76, 113.60], ["M9", 168.76, 119.00], ["M9", 168.76, 124.40],
    ["M9", 201.16, 27.20], ["M9", 201.16, 32.60], ["M9", 201.16, 38.00], ["M9", 211.96, 27.20],
    ["M9", 211.96, 32.60], ["M9", 211.96, 38.00], ["M9", 201.16, 70.40], ["M9", 201.16, 75.80],
    ["M9", 201.16, 81.20], ["M9", 211.96, 70.40], ["M9", 211.96, 75.80], ["M9", 211.96, 81.20],
    ["M9", 201.16, 113.60], ["M9", 201.16, 119.00], ["M9", 201.16, 124.40], ["M9", 211.96, 113.60],
    ["M9", 211.96, 119.00], ["M9", 211.96, 124.40], ["M9", 244.36, 27.20], ["M9", 244.36, 32.60],
    ["M9", 244.36, 38.00], ["M9", 255.16, 27.20], ["M9", 255.16, 32.60], ["M9", 255.16, 38.00],
    ["M9", 244.36, 70.40], ["M9", 244.36, 75.80], ["M9", 244.36, 81.20], ["M9", 255.16, 70.40],
    ["M9", 255.16, 75.80], ["M9", 255.16, 81.20], ["M9", 244.36, 113.60], ["M9", 244.36, 119.00],
    ["M9", 244.36, 124.40], ["M9", 255.16, 113.60], ["M9", 255.16, 119.00], ["M9", 255.16, 124.40],
]
