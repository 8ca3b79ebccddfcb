Run 20: the layout of release 2.0, signed off at both grades
============================================================

Run 20 is ``make signoff`` on commit e77dd77, whose layout is run 19's trial
with hold repaired only where it misses and setup alone after placement. It
rebuilt nothing but the views, since the stages' inputs were those of the
trial, and ran sign-off of ``signoff/tauranga_dre.toml`` (1.0 GHz) and of
``signoff/tauranga_dre_1100.toml`` (1.1 GHz) on the same files, then the
project's own checks. It took 26 minutes 14 seconds on 8 threads.

First pass
----------

Both configurations passed 28 checks and failed one, the record of sign-off
figures: ``runs/signoff.csv`` still held release 1.2's figures for
``tauranga_dre`` (setup slack 0.055316 ns against 0.17331 ns now) and no row
for ``tauranga_dre_1100``::

    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL tauranga_dre (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tauranga_dre_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the own checks, all passed but the read-back of the views::

    FAIL Liberty FF shift: m_out_tready hold: slack 16.73 in the model, 15.11 in the netlist, optimistic by 1.63 ps

The FF model, written in ``func`` as in release 1.2, read 1.6 ps more hold
at ``m_out_tready`` than the netlist does in ``shift``. Timing the netlist
in the router with each set of constants showed the cause: the worst hold
path ends in an ``AO32x1`` before the output register, whose falling arc
from ``B1`` took 9.03 ps with ``scan_en`` held at 0 (``func``) and 6.40 ps
with ``scan_en`` at 1 and ``rst_n`` at 1 (``shift``), since the timer picks
a state-dependent arc by the case analysis. A model written with
``scan_en`` left free did not change that table. One written from the
``shift`` SDC did: its fall constraint at ``m_out_tready`` was 1.87 ps
larger.

Commit 5c851b0 writes each corner's model once in each mode and keeps, for
every setup and hold table of the ``func`` model, the larger value of the
two at every point (``flow/merge_models.py``); delay arcs and the ``rst_n``
arc, which ``shift`` holds at 1, stay as written in ``func``. The merge
raised 89 points of the FF model by up to 1.87 ps and none of the SS model.
The read-back then passed in both grades and in ``shift``, with the models
0.2 to 2.1 ps below the netlist at every port (2.1 ps at ``m_out_tready``
hold in ``func``). Commit 400b639 makes the port table name each grade's own
``rst_n`` bound. ``signoff run ... --record`` on both configurations then
wrote the figures into ``runs/signoff.csv``::

    SIGNOFF PASS tauranga_dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures, both configurations on one layout, with release 1.2
(run 15) for comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 2.0 at 1.0 GHz
     - 2.0 at 1.1 GHz
   * - Setup slack at SS, ``func``
     - +55.3 ps
     - +173.3 ps
     - +82.3 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +12.9 ps
     - +12.5 ps
     - +12.5 ps
   * - Cells (placed, taps and fill excluded), cell area
     - 51,275, 8,887.5 um2
     - 51,338, 8,903.1 um2
     - same layout
   * - Vt mix, LVT / RVT / SLVT
     - 14.1 / 83.0 / 2.9%
     - 18.0 / 74.4 / 7.6%
     - same layout
   * - Leakage at TT
     - 1.322 mW
     - 1.349 mW
     - 1.349 mW
   * - Power on the workload at TT (SRAMs)
     - 74.57 mW (63.64)
     - 74.60 mW (63.65)
     - 78.87 mW (66.85)
   * - Insertion at SS (mean), skew
     - 282.2 ps, 26.6 ps
     - 252.4 ps, 23.0 ps
     - same tree
   * - Port skew at SS (limit 5% of the period)
     - 16.7 ps
     - 10.5 ps
     - 10.5 ps
   * - Clock slew at TT
     - 46.5 ps
     - 41.9 ps
     - same tree
   * - Hold buffers: port, into SRAM, from SRAM, scan hop, functional
     - 196, 25, 0, 510, 937
     - 199, 3, 0, 331, 316
     - same layout
   * - Static IR drop
     - 2.03%
     - 2.03%
     - 2.16%
   * - Spares, farthest logic cell from an idle spare of each type (final layout)
     - 27.6 to 28.5 um (27 in use)
     - 24.7 to 26.5 um
     - same layout

Release 1.2's hold buffers are those of release 1.1's layout (run 13), which
its metal fix kept. The SLVT share was counted at every stage by the flow's
stage reports: 2.9% after placement, 5.5% after the tree, 7.6% at global
routing and in the final layout. The own clock check read 251.1 ps mean and
260.6 ps latest insertion and 24.0 ps of skew at SS, within its 272 and
36 ps limits. Setup at 909 ps on the extracted layout by group, the worst
paths and the hold buffers are in ``runs/reports/20-paths.txt``; the port
table of each grade in ``runs/reports/20-ports.txt``; the remaining
functional hold buffers by cause in ``runs/reports/20-hold-trace.txt``.

Against the 75 ps margin
------------------------

Every group of paths keeps more than the 75 ps that the flow's repair aims
at past the uncertainty at 909 ps: the register paths 91.1 ps and more (the
interpolation and the curve lanes), ``m_out_tready`` into the output stage
79.1 ps, the ``s_equ`` inputs 91.5 ps, the outputs 140.0 ps. So a metal fix
on any of the worst paths has room for one spare gate within 14 um at SS,
at either grade. The ``m_out_tready`` group is the one that came short in
four of the trial layouts of runs 18 and 19.

What was not run here: the bench at 909 ps other than the power workload,
which sign-off's 1.1 GHz configuration runs; a rebuild from a clean clone,
which the release's own run makes.
