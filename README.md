# Tauranga-DRE

Tauranga-DRE is the dynamic-range equalization engine of an interventional fluoroscopy image processor. It sees each
frame twice: an analysis pass builds a coarse background (five-level pyramid and a two-pass 5x5 box filter) and a
recursive histogram per stream whose filtered percentiles set the next frame's display window; an equalization pass
adds a piecewise-linear compression curve, indexed by the interpolated background, to each pixel and maps it through
the window to 12 bits. Both passes take two pixels per cycle. Configuration arrives in-band on the analysis stream,
and status leaves as a four-beat trailer after each frame (`CFG_IGNORED`, T0 bit 22, flags writes to unlisted
addresses). The block is one flat ASAP7 macro, `tauranga_dre`, with ten SRAMs and `NUM_SEGMENTS` = 31 curve
segments. One layout serves two speed grades, 1.0 GHz and 1.1 GHz (SS, 0.63 V, 100 C): it is closed at 909 ps and
the same GDS is signed off at both. A compact derivative is a second layout of the same netlist on a die 15.8%
smaller, signed off at both grades as well.

![Routed layout](doc/images/layout.png)

Routed layout of release 2.0's outline in releases 2.5 and 2.6 (run 36): SRAMs in dark grey, configuration and frame
slots in orange, equalization datapath in purple with its output stage in cyan, pyramid in dark green, box filter in
light green, histogram in red and pink, analysis input in blue, other cells in light grey, spare islands in black.
`make picture` draws it; the compact layout's picture is in the specification (section Compact outline).

**Status: release 2.6 (commit 47917d4), a bench case for a frame closed at once by the next start; release 2.5's
netlist and layouts.** The errors case now ends with a frame of one beat that the next start closes at once, in a
slot that last held another stream's frame with other settings, so a fold that took the slot's earlier contents
changes the output; an RTL copy with that fault fails the case, and CI keeps the copy as the port fault run (run
38). The RTL did not change. Run 39, a clean clone of 47917d4, gave `SIGNOFF PASS`, 29 passed, with the release bars
for each of `tauranga_dre`, `tauranga_dre_1100`, `tauranga_dre_compact` and `tauranga_dre_compact_1100`, every own
check passing, the netlist byte-equal to release 2.3's and both routed DEFs equal to run 36's. The figures below are
run 36's unless they name another run. The known weaknesses, among them the compact layout's 640 functional hold
buffers against an aim of 60, are in doc/integration.rst, with how a chip takes either layout and grade.

## Releases

A release is named by its commit and is signed off again from a clean clone of it with `build/` empty (`git checkout
47917d4 && make signoff`). Releases up to 2.0 predate the compact limits, so they need a lock with only their own.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 21a2742 | 11, 12 | SIGNOFF PASS, 29 passed | first release |
| 1.1 | 244be4e | 13, 14 | SIGNOFF PASS, 29 passed | spare cells, output stage at its pins, scan flops open to repair |
| 1.2 | 38a1478 | 15, 16 | SIGNOFF PASS, 29 passed (base), 31 (fix) | `CFG_IGNORED` as a metal fix on the 1.1 layout |
| 2.0 | e18799c | 17 to 20, 22 | SIGNOFF PASS, 29 passed at each grade | 1.1 GHz grade on a layout closed at 909 ps; the 1.2 function in the RTL |
| 2.1 | 82759df | 23, 24, 25 | SIGNOFF PASS, 29 passed for each layout at each grade | compact derivative at both grades; release 2.0's layout unchanged |
| 2.2 | c3deef0 | 26, 27 | SIGNOFF PASS, 29 passed for each layout at each grade | `scan_en` timed in `shift`, `rst_n` model arc from the netlist's bound; both layouts unchanged |
| 2.3 | ca91979 | 28 to 33 | SIGNOFF PASS, 29 passed for each layout at each grade, with the release bars | SRAM clocks gated by their accesses (power 74.60 to 51.76 mW at 1.0 GHz); both layouts rebuilt, release 2.0's outline with the 14 um spare reach |
| 2.4 | 5bf211f | 34, 35 | SIGNOFF PASS, 29 passed for each layout at each grade, with the release bars | SRAM clock pins checked at their edges in simulation; netlist and layouts of 2.3 |
| 2.5 | 907c012 | 36, 37 | SIGNOFF PASS, 29 passed for each layout at each grade, with the release bars | the synchronized reset's flop on a scan chain and a scan capture test; netlist of 2.3, both layouts rebuilt |
| 2.6 | 47917d4 | 38, 39 | SIGNOFF PASS, 29 passed for each layout at each grade, with the release bars | errors case: a frame closed at once by the next start; port fault run in CI; netlist of 2.3, layouts of 2.5 |

## Hand-off figures

**Vt mix** of the routed layouts (run 36, DEFs 6e978dd1c350 and 17587cab9c65).
Counted are the placed standard cells, spare cells and their tie cells included; taps, fill, decap and SRAMs are left
out. The spares are all LVT. `make check-vt` prints both counts.

| Layout | Cells | LVT | RVT | SLVT | Without spares: cells, LVT / RVT / SLVT |
|---|---|---|---|---|---|
| Release 2.0's outline | 51,877 | 18.8% | 73.2% | 8.0% | 50,018: 15.8 / 75.9 / 8.3% |
| Compact | 52,710 | 20.3% | 73.0% | 6.7% | 51,027: 17.7 / 75.4 / 6.9% |

**Power** on the workload at TT (run 36, `runs/reports/36-power.txt`). Sign-off's figure holds 3 mW for each of the
ten SRAMs on top of its typical view, the 30 mW that the drop target assumes; the static drop is computed with it. A
chip's power budget should take the estimate, with margin for its SRAM part, which comes from typical-only views.

| Layout, grade | Sign-off's figure, of it assumed | Estimate: registers and logic + clock tree + SRAM views | Leakage, of it SRAMs |
|---|---|---|---|
| 2.0 outline, 1.0 GHz | 51.824 mW, 30 mW | 21.824 = 8.194 + 2.763 + 10.867 mW | 1.354, 1.289 mW |
| 2.0 outline, 1.1 GHz | 53.849 mW, 30 mW | 23.849 = 8.998 + 3.036 + 11.815 mW | 1.354, 1.289 mW |
| Compact, 1.0 GHz | 51.748 mW, 30 mW | 21.748 = 8.175 + 2.705 + 10.868 mW | 1.347, 1.289 mW |
| Compact, 1.1 GHz | 53.766 mW, 30 mW | 23.766 = 8.979 + 2.972 + 11.815 mW | 1.347, 1.289 mW |

**Latency and sustained throughput** of whole frames (run 33, `make full-frames` on a clean clone of 924c073, with
release 2.3's RTL, which releases 2.5 and 2.6 keep with 2.4's checks). Two 2,048 x 2,048 frames of each of the four streams are offered
interleaved by frame without idle cycles, each returned once its analysis ends, and the output never stalls. Every
output beat equals the model's, and each of the 16,777,216 pixel beats leaves 16 cycles after it is taken. From the
third frame on, a frame takes 2,099,224 cycles on each pass, start to start, and the passes take 33,554,432 pixels in
16,789,979 and 16,794,123 cycles (1,998.5 and 1,998.0 per 1,000). The biplane lab's four streams at 60 frames/s need
1.007 Gpixel/s on each pass, since both passes run side by side:

| Grade | Sustained, analysis and equalization | Headroom over the lab's load |
|---|---|---|
| 1.0 GHz | 1.998 and 1.998 Gpixel/s | 1.985 and 1.985 times |
| 1.1 GHz | 2.198 and 2.198 Gpixel/s | 2.184 and 2.183 times |

A flat frame also matches the model. The locked throughput goal reads the bench's `workload` case, one 2,048 x 64
frame of each stream, where the cycles between frames weigh 32 times more: 1,992 and 1,989 pixels per 1,000 cycles
(run 30), in the table below. The bench counts the analysis pass from the first pixel beat offered on `s_ana` to the
last beat accepted there, and the equalization pass from the first beat offered on `s_equ` to the last transfer on
`m_out`. The latency is 16 cycles there too, on every pixel beat that meets no output stall in every run of the bench.

## Targets and results

Release 2.6 keeps release 2.5's layouts; the figures are run 36's. Limits are the specification's.

| Target | 2.0, 1.0 GHz | 2.0, 1.1 GHz | Compact, 1.0 GHz | Compact, 1.1 GHz |
|---|---|---|---|---|
| Setup slack at SS, `func` (5% OCV, 30 ps uncertainty) | +187.2 ps | +96.2 ps | +177.3 ps | +86.3 ps |
| Hold slack at FF, both modes (aim +10 ps) | +11.8 ps | +11.8 ps | +12.2 ps | +12.2 ps |
| Die area (locked goal) | 34,152 um2 | 34,152 um2 | 28,740 um2 | 28,740 um2 |
| Static drop, at most 3% a rail | 1.75% | 1.85% | 1.53% | 1.62% |
| Throughput at least 1,950 pixels per 1,000 cycles; SLVT at most 28% | 1,992 and 1,989; 8.0% | same | same; 6.7% | same |
| Clock insertion (mean, latest register) and skew at SS (own limits 272, 36 ps) | 245.4, 258.5, 25.5 ps | same | 259.5, 267.8, 16.6 ps | same |
| Port skew at SS, `func` (5% of the period) | 12.7 ps | 12.7 ps | 10.9 ps | 10.9 ps |
| Timing models against the netlist, every port (0.5 ps above, 4 ps below) | 0.1 to 0.6 ps below | same | 0.0 to 2.9 ps below | same |
| Spare of each type within 14 um of every logic cell | 13.8 um | same | 13.0 um | same |
| Worst group at 909 ps against the 75 ps repair margin | - | +89.5 ps | - | +88.9 ps |
| Functional hold buffers (aims 220 and 60) | 132 | same | 640 | same |
| DRC, LVS, routing on M1 to M7 | pass | pass | pass | pass |
| Verification (one RTL and bench, run 39): mutants, lines, branches | 27 of 30, 99.85%, 99.49% | same | same | same |

runs/36-reset-on-chain.rst holds the longer tables, and runs/README.rst every run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `tb/` | the self-checking testbench and behavioural SRAM models (equal to the locked bench) |
| `model/` | the bit-exact reference model, the generators of the cases and of whole frames, the model's tests |
| `tests/` | vectors from `model/gen_cases.py` (`tests/cases/`, generated), model pairs for the merge's check (`tests/cases/merge/`, bad ones written by `tests/check_merge_models.py`), the closed-gate harness, clock and port fault copies, the scan capture bench, the whole-frame bench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's variant with scan enable free |
| `flow/` | layout scripts, each outline's settings (`flow/outlines/`), own checks and reports |
| `signoff/` | sign-off configurations of each layout and grade, their shared settings, feed points (from `flow/feed_points.py`) and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`), report excerpts |
| `tools/` | synthesis script, make include, equivalence job, tool options; its README gives versions and each step's tool |

## Building and testing

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It runs the model's tests, compares committed
cases and feed points with their generators, runs the views' model merge on good and bad pairs
(`check-merge-models`), sign-off's lock, design, bench, coverage and mutant groups, places both outlines at 909 ps with
their floorplan and spare checks, compares release 2.0's floorplan with its record, proves the placed netlist equal to
the RTL, runs sign-off's early check of all four configurations, scan shift and capture, Vt, four-state, the
closed-gate runs, the gate-open count, the clock fault runs (the bench on RTL copies with one SRAM clock fault each)
and the port fault runs (the bench on RTL copies with one one-line fault each, which must change output beats); the
floorplan, spare, record, merge, scan capture, gate, clock fault and port fault checks are each shown to reject a bad
input.
`make full-frames` (outside CI, about 9 minutes and 947 MB of vectors in `build/`) runs whole frames against the
model, and `make full-frames-bad` shows its comparison failing on one changed beat; CI runs both on 64-line frames.

`make signoff` rebuilds both layouts from the RTL to their views (`build/views/`, `build/compact/views/`), runs the
whole sign-off of the four configurations (`tauranga_dre`, `tauranga_dre_1100`, `tauranga_dre_compact`,
`tauranga_dre_compact_1100`) with the release bars (`--release`; `make signoff SIGNOFF_FLAGS=` runs them plain), and
the project's own checks of each layout. `OUTLINE=compact` selects the derivative for any stage target (`synth`,
`place`, `cts`, `grt`, `route`, `eco`, `finish`, `views`, `picture` and the reports). A stage is redone when the
content of its inputs changes. `build/` may be a link to a cache folder.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, Python 3.11 with
pytest, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
