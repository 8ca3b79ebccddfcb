Runs 8 and 9: clock tree, routing and the whole sign-off
========================================================

Run 8 took the placed design of run 6 through the clock tree, routing and the
GDS merge (a working copy of the flow after commit 46c068b, eight threads) and
ran the whole sign-off once. It gave SIGNOFF FAIL with 26 checks passed
(runs/reports/08-first-signoff-verdict.txt)::

    FAIL  crossings    3 of 4 items passed, 123 s
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken; ...
    FAIL  drc          3 of 5 items passed, 827 s
            fail rule/M6.W.2: 503 of 'Max. vertical width of M6 : 640nm' at (110.46, 39.16) ... stock blocks have none
            fail rule/V7.M7.EN.1: 87 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    SIGNOFF FAIL tauranga_dre (not signed off): 26 passed; failed: crossings, drc, record

The crossing entry for rst_n in mode shift matched nothing, because the
crossing search does not search the shift mode; we removed it. Both DRC rules
came from the power grid's via stacks from the M5 straps straight to the M8
mesh: the stacked M6 pads were taller than 640 nm and the M7 pads too narrow
to enclose V7. M7 straps with M6-M7 and M7-M8 connections replace the stacks.
With the M7 straps every 10.8 um the drop with bump feed points read 2.89%,
so they are every 5.4 um. Record failed only because no row had been recorded.

Four further layouts were judged with sign-off's timing, clock, electrical,
routing, grid, drop and DRC checks alone:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup (ps)
     - Hold (ps)
     - Insertion, skew at SS (ps)
     - Drop
   * - 2
     - M7 straps every 10.8 um
     - +29.9
     - +7.2
     - 288, 20.8
     - \-
   * - 3
     - tree slew aim 70 ps instead of 60
     - +26.3
     - +5.1
     - 261, 15.9
     - 2.25% (every M9 strap fed), 2.89% (bumps)
   * - 4
     - M7 straps every 5.4 um
     - +24.5
     - +2.0
     - 241, 18.1
     - 1.68% VDD, 2.03% VSS (bumps)
   * - 5
     - hold margin 10 ps
     - +32.0
     - +4.0
     - 241, 17.7
     - \-

Run 9 rebuilt every stage from commit db2b662 (layout 5, with the outline
fixed at RTL freeze) and ran the whole sign-off with --record. The verdict
(runs/reports/08-signoff-verdict.txt)::

    SIGNOFF PASS tauranga_dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
   * - Setup slack, func, SS
     - +32.0 ps
   * - Hold slack, func and shift, FF
     - +4.0 ps
   * - Setup slack, shift, SS
     - +4,128.5 ps
   * - Clock latency, skew, clock-pin slew at TT
     - 240.8 ps, 17.2 ps, 43.6 ps
   * - Static drop (bump feed, 3 mW per SRAM)
     - 2.03% (14.2 mV)
   * - Power (workload activity)
     - 74.5 mW, of which 63.6 mW in the SRAMs
   * - Placed cells, cell area, utilization
     - 52,924, 8,990 um2, 56.9%
   * - DRC beyond stock rules, router violations
     - 0, 0
   * - Mutants, control mutants, lines, branches
     - 93.3%, 90.0%, 99.8%, 99.3%

The project's own checks on the same layout passed: scan shift through all
eight chains of the routed netlist, Vt mix (LVT 11.6%, RVT 85.3%, SLVT 3.1%),
clock targets (insertion 249.1 ps at most, skew 17.7 ps at SS), the floorplan
check, and the four-state simulation on the RTL and the synthesized netlist.

The SRAM timing, power and drop rest on the SRAMs' typical-only views with a
10% derate, so they are estimates. Hold at FF has 4 ps of margin; most of the
3,900 hold buffers sit on the scan hops from QN to SI.

make signoff on a clean clone of commit 9b35ebf (build/ a plain folder, no
results from earlier runs) rebuilt every stage and reproduced the result::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record passed there too, since the figures lie within 2% of runs/signoff.csv,
and every own check of the target passed (floorplan, Vt, clock, scan shift on
the routed netlist, four-state on RTL and netlist). CI (.ci/run) on the same
commit passed as well.
