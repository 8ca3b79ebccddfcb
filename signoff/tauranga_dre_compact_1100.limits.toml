# Tauranga-DRE compact derivative limits, 1.1 GHz grade, from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW in every SRAM for IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# functional clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream budgets stay at the 1.0 GHz grade's figures in ps: the stream
# switch's clock-to-output, drive and wires do not shrink with the period.

# stream handshakes, before the stream prefixes so that they bind first
[[timing.port]]
name = "*_tready"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# analysis input stream
[[timing.port]]
name = "s_ana_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# equalization input stream
[[timing.port]]
name = "s_equ_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# output stream
[[timing.port]]
name = "m_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# abutting stream switch
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, two pixels per cycle per pass
[[goal]]
figure = "bench_ana_pixels_per_kcycle"
min = 1950

[[goal]]
figure = "bench_equ_pixels_per_kcycle"
min = 1950

# equalization latency, pixel in to pixel out: 16 cycles, as in the
# full-size outline, so that the derivative is a drop-in at either grade
[[goal]]
figure = "bench_equ_latency_cycles"
min = 16
max = 16

# compact outline, 2:1 at 65% starting utilization: die 237.60 x 120.96 um
[[goal]]
figure = "die_area_um2"
min = 28739
max = 28741
