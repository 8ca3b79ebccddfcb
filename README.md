# Tauranga-DRE

Tauranga-DRE is the dynamic-range equalization engine of an interventional fluoroscopy image processor. It sees each
frame twice: an analysis pass builds a coarse background (five-level pyramid and a two-pass 5x5 box filter) and a
recursive histogram per stream whose filtered percentiles set the next frame's display window; an equalization pass
adds a piecewise-linear compression curve, indexed by the interpolated background, to each pixel and maps it through
the window to 12 bits. Both passes take two pixels per cycle. Configuration arrives in-band on the analysis stream,
and status leaves as a four-beat trailer after each frame, which also flags configuration writes to unlisted
addresses (`CFG_IGNORED`, T0 bit 22). The block is one flat ASAP7 macro, `tauranga_dre`, with ten SRAMs and
`NUM_SEGMENTS` = 31 curve segments. From release 2.0 one layout serves two speed grades, 1.0 GHz and 1.1 GHz (SS,
0.63 V, 100 C): it is closed at 909 ps, and the same GDS is signed off at both.

![Routed layout](doc/images/layout.png)

Routed layout of release 2.0 (run 20, commit e77dd77): SRAMs in dark grey, the configuration and frame slots in
orange, the equalization datapath in purple with its output stage in cyan over the `m_out` pins, pyramid in dark
green, box filter in light green, histogram in red and pink, analysis input in blue, buffers and other cells in light
grey, and each island of spare cells as a black square. The streams enter on the south edge. The picture is generated
by `make picture` (flow/picture.py).

**Status: release 2.0, both grades signed off.** Release 2.0 is commit e18799c. From a clean clone of it, `make
signoff` gave `SIGNOFF PASS tauranga_dre: 29 passed` and `SIGNOFF PASS tauranga_dre_1100: 29 passed`, with every own
check passing, and `signoff run ... --release` gave the same verdicts for both configurations (run 22). The layout of
commit e77dd77, whose routed DEF the release rebuilds unchanged, meets 909 ps in mode `func`, with +82.3 ps of
setup slack at SS, and so the 1.0 GHz grade with +173.3 ps; hold is +12.5 ps at FF in both modes. On
that layout sign-off gave `SIGNOFF PASS tauranga_dre: 28 passed` and `SIGNOFF PASS tauranga_dre_1100: 28 passed`
(run 20, with `--record`, which wrote `runs/signoff.csv`), and every own check of `make signoff` passed once the
timing models were made to bound both modes. The release 1.2 function is now in the RTL, and its metal fix has left
the tree; release 1.2 is signed off again from its own commit beside its own limits (run 21). There is no pending
item. The hand-off views, how a chip takes either grade and how a later metal fix is made are described in
doc/integration.rst.

## Releases

A release is named by its commit.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 21a2742 | 11 (layout), 12 (clean clone) | `make signoff` and `--release`: SIGNOFF PASS, 29 passed | first release |
| 1.1 | 244be4e | 13 (layout), 14 (clean clone) | `make signoff` and `--release`: SIGNOFF PASS, 29 passed | spare cells, output stage at its pins, input register taps, scan flops open to repair, setup repaired 30 ps past the uncertainty |
| 1.2 | 38a1478 | 15 (fix), 16 (clean clone) | `make signoff` and `--release`: SIGNOFF PASS, 29 passed for the 1.1 base and 31 for the fixed layout | `CFG_IGNORED` in T0 bit 22 as a metal fix on the 1.1 layout; timing models no longer optimistic at the ports |
| 2.0 | e18799c | 17 to 19 (trials), 20 (layout), 22 (clean clone) | `make signoff` and `--release`: SIGNOFF PASS, 29 passed at each grade | a 1.1 GHz grade on a new layout closed at 909 ps, signed off at both grades; the 1.2 function in the RTL; input registers back on the tree's leaves; setup repaired 75 ps past the uncertainty; hold repaired only where it misses; timing models that bound both modes |

Releases 1.0 to 1.2 predate the 1.1 GHz limits and the release 1.2 bench that sign-off's lock now holds, so beside
that lock their lock check fails. An older release is signed off again from a clean clone of its commit, with
`build/` empty, beside a lock that holds only that release's own limits file (its `signoff/tauranga_dre.limits.toml`,
copied into the lock's `signoff/`): `git clone <this repository> tauranga && cd tauranga && git checkout 38a1478 &&
make signoff`. The lock is the folder that `signoff lock` compares with, one level above the clone. Release 1.2 and
1.1 rebuild their common base layout from their commit, and 1.2 then makes its metal fix on it.

## Targets and results

All figures are from run 20 (commit e77dd77 for the layout, 5c851b0 for the views), the layout of release 2.0,
unless the row says otherwise. The two grades share every figure but the period's own: setup slack, power and drop.
Release 1.2's figures (run 15) are given for comparison.

| Target (specification) | Measured | Status |
|---|---|---|
| 1.0 GHz in `func` at SS with 5% OCV and 30 ps setup uncertainty | setup slack +173.3 ps (1.2: +55.3 ps) | met |
| 1.1 GHz (909 ps) in `func` at SS, same budgets and uncertainty | setup slack +82.3 ps; every group above the 75 ps repair margin (worst: `m_out_tready` into the output stage, +79.1 ps) | met |
| Hold at FF, 8 ps uncertainty, both modes, with 10 ps kept for the chip's own timing | +12.5 ps in `func` and in `shift` at both grades (1.2: +12.9 ps) | met |
| Trailer reports configuration writes to unlisted addresses (T0 bit 22) | bench run `reset_ignored` passes, and fails on the 1.1 RTL with 7 mismatches | met |
| Scan shift at 100 MHz | shift simulation passes through all 8 chains of the routed netlist; sign-off's slack check passes in `shift` | met |
| Full scan and clock gating | 13,398 scan flops on 8 chains of 1,674 or 1,675 (the two synchronizer flops and the spare flops are off the chains), ordered along the clock tree; 120 clock gates | met |
| I/O budgets: inputs 450 ps, outputs 500 ps, each tready 550 ps, at both grades | sign-off's sdc and slack checks pass for both configurations; port skew 10.5 ps at SS (1.2: 16.7 ps) | met |
| Hand-off timing models never optimistic at a port | no port reads more slack in the models than in the netlist, setup and hold at SS and FF, in both grades and in shift (the check allows 0.5 ps); the models keep, arc by arc, the larger constraint of a model written in each mode | met |
| Analysis throughput, two pixels a cycle (at least 1,950 pixels per 1,000 cycles) | 1,992 (bench workload) | met |
| Equalization throughput (at least 1,950) | 1,989 | met |
| Latency constant and at most 18 cycles; exactly 16 in the 1.1 GHz limits | 16 for every beat that met no output stall | met |
| Outline 2:1 at 54% starting utilization, fixed at RTL freeze | die 259.20 x 131.76 um = 34,152 um2 (the locked die-area goal), the outline, macro places, pin plan, grid and spare islands of release 1.1; 56.6% after the tree and repair, spares included | met |
| Streams on the south edge in the stream switch's order | pin plan flow/pin_plan.txt, held by the floorplan check and read back from the LEF | met |
| Signals on M1 to M7, M8 and M9 for power | sign-off's routing check with top layer M7 and supply M9 | met |
| Static IR drop at most 3% per rail, 3 mW in every SRAM | 2.03% at 1.0 GHz, 2.16% at 1.1 GHz (bump feed points on M9; 1.2: 2.03%) | met, estimate (typical-only SRAM views) |
| SLVT at most 28% of cells, counted at every stage | 2.9% after placement, 5.5% after the tree, 7.6% at global routing and in the final layout (LVT 18.0%, RVT 74.4%; 1.2: 2.9% SLVT) | met |
| Clock insertion and skew (own limits 272 ps and 36 ps at SS) | 251.1 ps mean, 260.6 ps latest, skew 24.0 ps (flow report); sign-off 252.4 ps and 23.0 ps, clock slew 41.9 ps at TT (1.2: 282.2 and 26.6 ps) | met |
| One bin update per pixel every cycle, including runs of one bin | every count checked against the model (bench `bins`) | met |
| About 48,000 placed cells | 49,142 logic cells after placement, 50,513 after the tree, hold repair and ECO, and 675 spares with 150 tie cells (51,338 placed cells without taps and fill) | `NUM_SEGMENTS` = 31 |
| DRC and LVS | DRC clean beyond the stock rules, LVS passes, 0 router violations | met |
| Verification | mutants 28 of 30 (control 18 of 20), seed 2 29 of 30; lines 99.84%, branches 99.28%; the same survivors as 1.2 | met |
| Power on the workload at TT | 74.60 mW at 1.0 GHz, 78.87 mW at 1.1 GHz (1.2: 74.57 mW), 63.65 and 66.85 mW of it in the SRAMs; leakage 1.349 mW (1.2: 1.322) | estimate (SRAM views) |

Release 2.0 against release 1.2, from run 20 and run 15 (both grades share one layout, so most figures are one):

| Figure | 1.2 (run 15) | 2.0 at 1.0 GHz | 2.0 at 1.1 GHz |
|---|---|---|---|
| Setup slack at SS, `func` | +55.3 ps | +173.3 ps | +82.3 ps |
| Hold slack at FF, `func` and `shift` | +12.9 ps | +12.5 ps | +12.5 ps |
| Cells, cell area | 51,275, 8,887.5 um2 | 51,338, 8,903.1 um2 | same layout |
| Vt mix LVT / RVT / SLVT | 14.1 / 83.0 / 2.9% | 18.0 / 74.4 / 7.6% | same layout |
| Leakage at TT | 1.322 mW | 1.349 mW | 1.349 mW |
| Power on the workload at TT | 74.57 mW | 74.60 mW | 78.87 mW |
| Insertion (mean) and skew at SS | 282.2 and 26.6 ps | 252.4 and 23.0 ps | same tree |
| Port skew at SS | 16.7 ps | 10.5 ps | 10.5 ps |
| Hold buffers: port, into SRAM, from SRAM, scan hop, functional | 196, 25, 0, 510, 937 | 199, 3, 0, 331, 316 | same layout |
| Static IR drop | 2.03% | 2.03% | 2.16% |
| Spares: farthest logic cell from each type in the final layout | 27.6 to 28.5 um to an idle spare (27 in use) | 24.7 to 26.5 um (none in use) | same layout |

Vt mix: 18.0% LVT, 74.4% RVT, 7.6% SLVT of 51,338 cells. Synthesis maps flops to LVT; the layout's repair moves
cells with slack to RVT and swaps cells on the paths under its margin to LVT and SLVT. Measured latency: 16 cycles at
both grades. Sustained-workload throughput: 1,992 (analysis) and 1,989 (equalization) pixels per 1,000 cycles, 4
frames of 2,048 x 64 of four streams back to back, at 1.0 ns; the 1.1 GHz configuration runs the same workload at
909 ps for its power. Timing, power and drop of the SRAM paths rest on the SRAMs' typical-only models with a 10%
derate and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `tb/` | the top-level self-checking testbench and our behavioural models of the four SRAM macros (equal to the locked bench) |
| `model/` | the bit-exact reference model, the case generator and the model's tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` (generated files, committed with their generator) |
| `constraints/` | SDC by mode (`func.sdc` with the period from `FUNC_PERIOD_PS`, `shift.sdc`) and the flow's variant with scan enable free |
| `flow/` | floorplan, macro and pin placement, power grid, scan, spare cells, clock tree, repair and layout scripts; floorplan, spare, base-layer, clock and Vt checks; path, group and hold-buffer reports |
| `signoff/` | sign-off configurations of the 1.0 GHz grade (`tauranga_dre.toml`) and of the 1.1 GHz grade (`tauranga_dre_1100.toml`), with the settings they share; the limits files are the specification's and are locked |
| `doc/` | specification (function, speed grades, floorplan, power grid, clock tree, margins, scan, spare cells, metal fixes), interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`) and report excerpts |
| `tools/` | the tool layer: synthesis script, make include, equivalence job, repair and tree options; its README gives versions and which tool runs each step |

## Building and testing

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It runs the model's tests, checks that the
committed cases equal the generator's output, runs sign-off's lock, design, bench, coverage and mutant groups, runs the
flow through placement at 909 ps with the floorplan check (and its rejection of a rotated macro), the spare check (and
its rejection of a missing spare) and the spares-taken check's rejection of an idle spare listed as taken, proves the
placed netlist equal to the RTL, runs sign-off's early check of both grades on the placed DEF, the scan shift
simulation on the placed netlist, the Vt check, and the four-state simulation on the RTL and the synthesized netlist.

The bench has sign-off's twelve runs: `workload`; `bins`; `streams`; `stalls` with `m_out_tready` toggling, random
(seed 3) and held; `reset_ignored` with mid-traffic resets (the reset case and then the trailer-flag case, each with
its own frames); `errors`; `geometry`; `config`; `reset` with mid-traffic resets and random ready (seed 7); and
`errors` with random ready (seed 5). Every run of release 1.1 is among them, with the `ignored` case of release 1.2.

`make signoff` rebuilds every stage from the RTL to the hand-off views in `build/views/` (GDS, abstract LEF, SS and
FF Liberty, netlist, SPEF, and the SDC of each grade and mode with its budgets resolved to numbers), runs the whole
sign-off of both grades, and then the project's own checks: floorplan and scan targets, Vt mix, clock insertion and
skew, the spare cells of the placed and the final layout (kept in place since placement) with the rejection tests of
the spare and spares-taken checks, the base-layer check of a later metal fix (the layout against itself passes; a
moved cell, a resized cell and a moved GDS instance are rejected), the read-back of every view at both grades and in
shift (and its rejection of a moved and a renamed pin and of an optimistic hold arc), scan shift on the routed
netlist, and the four-state simulation. It fails if any of them fails. Stage targets: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `finish`, `views`, `picture`, `check-spares` for the spare report,
`path-report` for the worst paths, the hold buffers by class and the stream registers' distance from their pins,
`gap-report` for the setup slack by unit and port group at each stage, and `hold-trace` for the functional hold
buffers traced to their registers and clock branches. The `eco` stage repairs the routed layout on extracted
parasitics and logs each violation class before and after. A stage is redone when the content of its inputs changes.
`build/` may be a link to a cache folder.

The block is flat, so there is no flat-timing script across levels. The sign-off configuration holds no clock-path
slew limit in the SDC, so the own clock check measures insertion and skew only; sign-off's clock check holds the
clock-pin slew to its 60 ps limit at TT.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, Python 3.11 with
pytest, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.

## Known weaknesses

- The `m_out_tready` group meets the 75 ps setup margin in this layout (+79.1 ps), but in four of seven trial layouts
  hold padding on its trunk (a `BUFx2` right behind the pin, about 38 ps at SS) held it 20 to 35 ps below the margin
  (runs 18 and 19). Its port hold needs about 25 to 30 ps of data delay at FF, which the repair puts on the shared
  trunk.
- 316 functional hold buffers remain: 161 on SRAM inputs through one gate (nine of the ten SRAMs are clocked 10 to
  40 ps later than their 75 ps aim at SS, since few early taps lie near them), 100 on configuration copies from the pending set
  into a frame slot behind different clock gates, and a few tens of ordinary pairs. The path report counts the first
  group as functional, since it classes only buffers that drive an SRAM pin directly.
- SLVT rose from 2.9% to 7.6% and leakage from 1.322 to 1.349 mW to hold the 75 ps margin at 909 ps.
- The timing models read up to 2.1 ps less hold than the netlist at `m_out_tready` in `func`, and up to 2.0 ps less
  setup at the long `s_ana` nets, the cost of keeping them from reading more in either mode.
- Logic in the channels beside the SRAMs lies up to 26.5 um from a spare of each type in the final layout, where the
  pitch plans for about 15 um; the 75 ps margin covers one spare gate within 14 um.
- Four mutants of the default draw and two of seed 2 survive; each changes nothing that an input reaches, or only what
  the specification leaves free (runs/07-mutants.rst, runs/10-mutants.rst). The fold guards an empty window twice,
  with a divisor of 1 and with the gain saturated for every range below 256. Either guard alone gives the same gain
  there, so no output shows a change to only one of them for an empty window. The `config` case reaches the empty
  window and fails with both guards removed.
- SRAM timing, power and drop are estimates from typical-only views.
- One SDC per mode is exact at one corner for each bound; the Liberty arcs leave the derates to the chip's timer
  (doc/integration.rst).
- RTL freeze is at commit 2ef4fc2; the specification says what an RTL change needs. Release 2.0 changes the RTL only
  by the trailer flag of release 1.2.
