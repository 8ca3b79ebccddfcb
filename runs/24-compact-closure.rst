Run 24: the compact layout closed at 909 ps
===========================================

Run 24 fixed the failures of run 23 at their causes, in the outline's
settings only, since the flow scripts are shared and release 2.0's layout
must rebuild unchanged (it did, routed DEF 64ffa8f6f9ae, after every change
below). The layout is that of commit 313057c in ``build/compact/``, built on
8 threads. Sign-off ran both compact configurations on it; the figures
below are sign-off's where it gives them, and the flow's own reports
otherwise.

Fixes
-----

Drop. Halving the M8 and M9 pitch to 5.4 um (spacing 1.1 um, M8's wide-metal
rule asks 1.0 um) puts three straps of each rail under every pad: 90 ``VDD``
and 162 ``VSS`` feed points against 30 and 108. The first layout with it
dropped 1.87% on ``VDD`` and 1.04% on ``VSS`` at 1.1 GHz. M5 to M7 keep
their pitch.

Routing. Three of seven layouts at the placer's 0.60 target density
overflowed one to three gcell edges at the mouths of the slot channels
(tightest area 119 to 120% of what detailed routing can fill, 1.2 to 1.6%
of the die above 100%). The slot channels held 3,963 to 4,352 logic cells
each against 865 and 2,364 in release 2.0. At 0.55, close to the logic's
share of the free rows, 0.8% of the die is above 100% and global routing
ends with no overflow.

Clock tree. The slew aim of 75 ps at SS (run 23) gave depth 6 to 8 on the
final placement: 250.7 to 270.2 ps after the tree, 243.2 ps mean and
256.7 ps latest in the final layout.

``m_out_tready``. The post-route ECO mends hold at FF 14 ps past the
uncertainty. The port's 48 loads lie 52.0 um from it on average and are
clocked up to 4.7 ps after the mean arrival that its budget counts from, so
its hold needs data delay. With nothing to hold it back the repair put a
``BUFx2`` on the trunk behind the input buffer, and the group fell from
+71.9 to +47.6 ps of setup. The ECO's hold repair now
keeps 75 ps of setup on the paths it pads (the outline's
``hold_setup_guard``), so the padding goes onto the branches: the group ends
at +79.6 ps, and hold at FF is unchanged (+13.9 ps in the ECO's own
timing). Release 2.0's layout was built without the guard and keeps it so.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 20)
     - Compact (run 24)
   * - Die, core (um2)
     - 34,152, 32,482
     - 28,740, 27,210
   * - Utilization after placement, final (cells, taps and macros)
     - 56.0%, 56.6%
     - 67.2%, 68.1%
   * - Setup at SS, 909 ps
     - +82.3 ps
     - +78.0 ps
   * - Setup at SS, 1.0 ns
     - +173.3 ps
     - +169.0 ps
   * - Hold at FF, ``func`` and ``shift``
     - +12.5 ps
     - +11.5 ps
   * - Cells (placed, taps and fill excluded), cell area
     - 51,338, 8,903.1 um2
     - 52,966, 9,065.0 um2
   * - Spares and tie cells, islands
     - 675 and 150, 75
     - 1,368 and 304, 152
   * - Farthest logic from a spare of each type, final
     - 24.7 to 26.5 um
     - 12.1 to 13.0 um (limit 14 um)
   * - Vt mix, LVT / RVT / SLVT
     - 18.0 / 74.4 / 7.6%
     - 20.5 / 72.7 / 6.9%
   * - SLVT placed, after the tree, at global route
     - 2.9%, 5.5%, 7.6%
     - 4.3%, 6.6%, 6.9%
   * - Leakage at TT
     - 1.349 mW
     - 1.348 mW
   * - Power on the workload at TT, 1.0 GHz and 1.1 GHz
     - 74.60 and 78.87 mW
     - 74.78 and 79.08 mW
   * - Insertion at SS (mean), skew (own check)
     - 251.1 ps, 24.0 ps
     - 243.2 ps, 24.7 ps
   * - Insertion at SS (sign-off's mean), port skew at SS
     - 252.4 ps, 10.5 ps
     - 242.6 ps, 8.1 ps
   * - Clock slew at TT
     - 41.9 ps
     - 47.7 ps
   * - Hold buffers: port, into SRAM, from SRAM, scan hop, functional
     - 199, 3, 0, 331, 316
     - 250, 0, 0, 481, 989
   * - Static drop at 1.0 GHz, ``VDD`` and ``VSS``
     - 2.03% (worst rail)
     - 1.77% and 0.98%
   * - Static drop at 1.1 GHz, ``VDD`` and ``VSS``
     - 1.78% and 2.16%
     - 1.89% and 1.04%
   * - Wire length
     - 336,071 um
     - 354,950 um
   * - Global route overflow
     - 0
     - 0

Setup at 909 ps on the extracted layout, by group (``make OUTLINE=compact
gap-report``)::

    registers u_ana_rx                           236.4
    registers u_boxfilter                        105.8
    registers u_config                           219.3
    registers u_equalizer.u_bg_store             173.4
    registers u_equalizer.u_curve                 98.2
    registers u_equalizer.u_equ_rx               192.5
    registers u_equalizer.u_interp                98.4
    registers u_equalizer.u_out_tx               146.0
    registers u_equalizer.u_window                99.9
    registers u_hist_bin                         173.6
    registers u_hist_fold                        101.7
    registers u_pyramid                          122.7
    m_out_tready into the output stage            79.6
    s_equ inputs                                  73.6
    s_ana inputs                                 202.1
    m_out outputs                                146.8
    s_ana_tready, s_equ_tready                   141.7

One endpoint of the ``s_equ`` inputs (``s_equ_tvalid`` into the receiver's
output-id register) ends 1.4 ps under the 75 ps margin; every other group
keeps it. The wire is 5.6% longer than in release 2.0 although the die is
smaller. The compact layout has 1,628 more cells than release 2.0, 847 of
them spare and tie cells, and 871 more hold buffers.

Hold buffers
------------

``make OUTLINE=compact hold-trace`` puts 955 of the 989 functional hold
chains between registers behind different clock gates, each through one
cell, and 943 of those on copies of the configuration from the pending set
into a frame slot. The slot branch ends later than the pending branch by a
median of 1.3 ps on the early arrivals and 3.3 ps on the late ones, and by
up to 10.5 and 13.7 ps; without their buffers these copies keep a median
of 9.6 ps of hold, under the 12 ps that the repair aims at. Release 2.0 had
100 such chains. 14 chains end on SRAM inputs and 12 (13 buffers) start at
input ports. We did not change the tree for them in this run.

Sign-off at 1.1 GHz
-------------------

``signoff run signoff/tauranga_dre_compact_1100.toml`` passed every check
but the record of sign-off figures, which had no row for the configuration
yet::

    PASS  slack        36 of 36 items passed, 199 s
    PASS  clocks       10 of 10 items passed, 426 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tauranga_dre_compact_1100: run once with --record, and commit it
    figures: ... die_area_um2=28740 core_area_um2=27210 cell_area_um2=9065 wire_length_um=3.5495e+05 power_mw=79.076 period_ns=0.909 setup_slack_ns=0.077989 hold_slack_ns=0.011511 ...
    SIGNOFF FAIL tauranga_dre_compact_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The drop is 1.89% on ``VDD`` at the even bin SRAM and 1.04% on ``VSS`` at the
odd one. ``signoff run signoff/tauranga_dre_compact.toml --record`` then
wrote the 1.0 GHz configuration's figures into ``runs/signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tauranga_dre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with +169.0 ps of setup at SS, +11.5 ps of hold at FF, 74.78 mW and a drop
of 1.77% on ``VDD`` and 0.98% on ``VSS``, and the same run of
``tauranga_dre_compact_1100`` wrote its figures.

Own checks
----------

``make OUTLINE=compact layout-checks`` ran the floorplan, Vt, clock and
spare checks, the spare checks' rejection tests, the read-back of the views
and the scan shift of the routed netlist. The spares-taken check's rejection
test failed first: with one NAND2 wired into a net, the spares left lay
18.8 um from some logic, over the 14 um reach, so the check failed the
passing case too. The reach binds the layout as placed; with a metal fix's
taken list the check now only reports it (commit ab100bc). Then every check
passed. The read-back found every port's model slack 0.0 to 2.1 ps below
the netlist's at both grades and in ``shift``.

What was not run here: ``make signoff`` from a clean clone and the
``--release`` runs, which the release's own run makes.
