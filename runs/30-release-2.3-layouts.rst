Run 30: release 2.3's layouts with gated SRAM clocks
====================================================

Release 2.3 gates every SRAM clock pin by its accesses (commit 4845dc1).
The new netlist gives both layouts new base layers, so both were rebuilt
with the flow of commit 5f98777 on release 2.2's outlines, macro places, pin
plan and grid: release 2.0's outline (routed DEF 8981f8e382bb...) and the
compact one (7d60eab7711c...). Each SRAM gate is fixed beside its pin and
hung on a tap after the tree. Release 2.0's outline now takes the compact
one's spare rule (lattice pitch 12 um, cover 12 um, reach 14 um) and the
ECO's 75 ps setup guard in hold repair. The configuration taps of run 29 are
out, so the tree is built as in release 2.2. The figures come from the
flow's own reports in ``build/`` and ``build/compact/``, from
``make power-report``, ``make check-gate-open`` and ``make hold-trace``, and
from sign-off's four ``--record`` runs on these layouts. Excerpts are in
``runs/reports/30-*.txt``, and the pictures in ``doc/images`` were drawn
again from the two DEFs.

Power
-----

The SRAMs' typical-view power fell to about a third of release 2.2's, in
both layouts at both grades, well inside the aim of half:

.. list-table::
   :header-rows: 1

   * - SRAM typical-view power on the workload
     - Release 2.2 (run 28)
     - Aim, half of release 2.2's
     - Release 2.3
   * - Release 2.0's layout, 1.0 GHz
     - 33.645 mW
     - 16.8 mW
     - 10.865 mW
   * - Release 2.0's layout, 1.1 GHz
     - 36.845 mW
     - 18.4 mW
     - 11.812 mW
   * - Compact, 1.0 GHz
     - 33.649 mW
     - 16.8 mW
     - 10.867 mW
   * - Compact, 1.1 GHz
     - 36.849 mW
     - 18.4 mW
     - 11.814 mW

By group (mW), with run 28's figures for release 2.2 (``make power-report``
on each sign-off output)::

                                  2.0 layout, 8981f8e382bb                 compact, 7d60eab7711c
                                 1.0 GHz           1.1 GHz               1.0 GHz           1.1 GHz
    group                      run 28   run 30   run 28   run 30       run 28   run 30   run 28   run 30
    total                      74.596   51.765   78.873   53.784       74.780   51.750   79.076   53.767
    internal                   39.633   16.931   43.553   18.606       39.699   16.857   43.625   18.524
    switching                   3.614    3.489    3.971    3.834        3.733    3.539    4.102    3.889
    leakage                     1.349    1.344    1.349    1.344        1.348    1.354    1.348    1.354
    clock                       2.783    2.759    3.058    3.031        2.909    2.643    3.197    2.904
    sequential                  6.006    6.041    6.599    6.637        6.013    6.053    6.607    6.650
    combinational               2.161    2.100    2.370    2.304        2.209    2.187    2.423    2.399
    macro                      63.645   40.865   66.845   41.812       63.649   40.867   66.849   41.814
    SRAM typical views         33.645   10.865   36.845   11.812       33.649   10.867   36.849   11.814
    SRAM share of the total     45.1%    21.0%    46.7%    22.0%        45.0%    21.0%    46.6%    22.0%

Nearly all of the fall, 22.78 of 22.83 mW at 1.0 GHz in release 2.0's
layout, is internal power in the SRAMs. Their views charge 1.345 pJ at each
edge of a clock pin, so an SRAM's internal power now follows the cycles in
which its gate is open: the two bin files draw 4.288 mW each at 1.0 GHz,
their read and write pins being open in 79.7% of the cycles, and the other
eight SRAMs 0.004 to 0.543 mW. Leakage of the ten SRAMs is 1.289 mW as
before. The standard cells draw 10.900 mW against 10.951 mW, the gates and
their enable registers included, and the clock tree 2.647 mW against
2.739 mW. Macro power still holds the 3 mW per SRAM that the drop analysis
adds. Run 28 estimated about 10.9 mW for the SRAMs from their accesses
alone, and the gates reach it, since each opens in at most 4 cycles beyond
its accesses.

Each SRAM and its gate
----------------------

``make check-gate-open`` counts, at every rising edge of the workload run,
each pin's accesses and the cycles in which its gate is open. Every gate is
open in its SRAM's access cycles and in 4 cycles in and after reset, and the
bin files' write gates exactly in their accesses, since the clear that
follows reset counts as writes. No access met a closed gate. The 12 pins see
1,168,498 edges where they saw 3,955,404 (29.5%). The check also rejects a
count with one gate open in every cycle (``FAIL
u_hist_bin_even.u_sram.u_macro/rclk open without an access in 66961 cycles,
more than 8``), and ``make gate-closed`` stopped at the held wrapper's
assertion for each of its five gates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses
     - Gate open
     - 2.0 layout, 1.0 GHz, run 28 / run 30 (mW)
     - Compact, 1.0 GHz, run 28 / run 30 (mW)
   * - ``u_pyramid.u_level1_ram``
     - 65,536
     - 65,540
     - 2.836 / 0.673
     - 2.842 / 0.674
   * - ``u_pyramid.u_shared_ram``
     - 22,016
     - 22,020
     - 2.835 / 0.315
     - 2.836 / 0.315
   * - ``u_boxfilter.u_row_ram``
     - 512
     - 516
     - 2.819 / 0.133
     - 2.819 / 0.133
   * - ``u_hist_fold.u_histogram``
     - 768
     - 772
     - 2.819 / 0.135
     - 2.819 / 0.135
   * - ``u_equalizer.u_bg_store.g_slot[0].g_row[0].u_sram``
     - 6,160
     - 6,164
     - 2.826 / 0.180
     - 2.826 / 0.180
   * - ``u_equalizer.u_bg_store.g_slot[0].g_row[1].u_sram``
     - 8,210
     - 8,214
     - 2.827 / 0.197
     - 2.826 / 0.197
   * - ``u_equalizer.u_bg_store.g_slot[1].g_row[0].u_sram``
     - 6,160
     - 6,164
     - 2.822 / 0.180
     - 2.820 / 0.180
   * - ``u_equalizer.u_bg_store.g_slot[1].g_row[1].u_sram``
     - 8,210
     - 8,214
     - 2.822 / 0.197
     - 2.821 / 0.197
   * - ``u_hist_bin_even.u_sram``
     - read 262,656, write 262,787
     - read 262,660, write 262,787
     - 5.519 / 4.428
     - 5.519 / 4.427
   * - ``u_hist_bin_odd.u_sram``
     - read 262,656, write 262,787
     - read 262,660, write 262,787
     - 5.519 / 4.427
     - 5.520 / 4.429

The SRAM wrappers' other cells, the gates and their enable registers, draw
2 to 30 uW a wrapper (85 uW in all at 1.0 GHz in release 2.0's outline).

SRAM clock pins
---------------

The SRAM gates stand where the ``BUFx12f`` stood, and the clock report gives
each pin's lead over the registers' mean and its edge::

    SRAM clock pin                                      2.0 layout                        compact
                                                        SS lead, edge    FF lead, edge    SS lead, edge    FF lead, edge
    u_boxfilter.u_row_ram/clk                             53.9, 33.6       29.2, 17.1       74.2, 34.4       44.8, 17.7
    u_equalizer.u_bg_store.g_slot[0].g_row[0].u_sram/clk  58.4, 33.5       32.1, 17.2       65.2, 33.6       39.0, 17.2
    u_equalizer.u_bg_store.g_slot[0].g_row[1].u_sram/clk  74.8, 34.0       41.1, 17.4       67.5, 33.6       40.4, 17.2
    u_equalizer.u_bg_store.g_slot[1].g_row[0].u_sram/clk  67.6, 33.5       35.9, 17.1       73.4, 33.6       42.0, 17.0
    u_equalizer.u_bg_store.g_slot[1].g_row[1].u_sram/clk  65.8, 33.8       34.2, 17.5       70.4, 34.1       40.0, 17.5
    u_hist_bin_even.u_sram/rclk                           40.6, 33.6       21.8, 16.9       61.7, 33.4       37.2, 17.0
    u_hist_bin_even.u_sram/wclk                           49.9, 33.6       26.3, 17.1       62.0, 33.4       37.7, 17.0
    u_hist_bin_odd.u_sram/rclk                            51.0, 33.5       28.4, 17.1       63.0, 33.5       38.1, 17.1
    u_hist_bin_odd.u_sram/wclk                            43.5, 34.3       23.7, 17.8       63.3, 34.0       38.6, 17.6
    u_hist_fold.u_histogram/clk                           51.4, 33.7       26.5, 17.2       72.7, 34.2       43.2, 17.5
    u_pyramid.u_level1_ram/clk                            43.7, 33.6       23.8, 17.1       70.1, 34.0       40.4, 17.2
    u_pyramid.u_shared_ram/clk                            41.2, 34.2       22.5, 17.6       69.8, 34.0       40.1, 17.3

In release 2.0's layout the SRAMs are clocked 40.6 to 74.8 ps ahead of the
registers' mean at SS, 0.2 to 34.4 ps short of the 75 ps aim, much as in
release 2.2 (up to 40 ps short, run 19). The even bin file's read pin and
the pyramid's shared SRAM are the latest. In the compact layout the leads
are 61.7 to 74.2 ps. The ``ICGx8DC`` gives the pins edges of 33.4 to 34.4 ps
at SS and 16.9 to 17.8 ps at FF in both layouts.

Layout and clock tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 layout, run 20
     - 2.0 layout, run 30
     - Compact, run 24
     - Compact, run 30
   * - Cells (placed, taps and fill excluded), cell area
     - 51,338, 8,903.1 um2
     - 52,283, 9,019.0 um2
     - 52,966, 9,065.0 um2
     - 52,874, 9,082.5 um2
   * - Vt mix, LVT / RVT / SLVT
     - 18.0 / 74.4 / 7.6%
     - 22.0 / 72.3 / 5.6%
     - 20.5 / 72.7 / 6.9%
     - 19.6 / 72.8 / 7.6%
   * - Insertion at SS, mean and latest register, skew (own check)
     - 251.1, 260.6, 24.0 ps
     - 245.2, 256.5, 21.9 ps
     - 243.2, 256.7, 24.7 ps
     - 260.1, 267.6, 16.4 ps
   * - Insertion at FF, mean and latest register, skew (own check)
     - 154.8 ps (sign-off), skew 15.8 ps
     - 146.0, 152.9, 16.5 ps
     - 146.5 ps (sign-off), skew 17.4 ps
     - 159.3, 168.1, 16.6 ps
   * - Largest slew at a register or SRAM clock pin, SS
     - \-
     - 64.9 ps
     - \-
     - 68.0 ps
   * - Hold at FF, sign-off
     - +12.5 ps
     - +12.2 ps
     - +11.5 ps
     - +12.2 ps
   * - Spares and tie cells, islands
     - 675 and 150, 75
     - 1,539 and 342, 171
     - 1,368 and 304, 152
     - 1,404 and 312, 156
   * - Farthest logic from a spare of each type, final
     - 24.7 to 26.5 um
     - 12.3 to 13.3 um
     - 12.1 to 13.0 um
     - 12.4 to 13.2 um

Every logic cell of release 2.0's layout now has a spare of each type
within 14 um, the farthest a ``NOR2x1`` 13.3 um from the logic at (104.8,
115.3) um, west of the box filter's row SRAM. The compact tree came out
17 ps later than in run 24 and its latest register, ``u_config.g_slot[1]
.seg_offset[116]``, at 267.6 ps, 4.4 ps under our 272 ps limit.

Setup at 909 ps
---------------

Setup at SS on the extracted layouts, by group (``make gap-report``,
final stage):

.. list-table::
   :header-rows: 1

   * - Group
     - 2.0 layout, run 20
     - 2.0 layout, run 30
     - Compact, run 24
     - Compact, run 30
   * - registers of ``u_ana_rx``
     - +212.0 ps
     - +184.4 ps
     - +236.4 ps
     - +183.1 ps
   * - registers of ``u_boxfilter``
     - +104.1 ps
     - +100.1 ps
     - +105.8 ps
     - +94.7 ps
   * - registers of ``u_config``
     - +252.1 ps
     - +209.7 ps
     - +219.3 ps
     - +252.8 ps
   * - registers of ``u_equalizer.u_bg_store``
     - +169.7 ps
     - +120.8 ps
     - +173.4 ps
     - +159.5 ps
   * - registers of ``u_equalizer.u_curve``
     - +91.3 ps
     - +88.7 ps
     - +98.2 ps
     - +89.9 ps
   * - registers of ``u_equalizer.u_equ_rx``
     - +189.0 ps
     - +183.0 ps
     - +192.5 ps
     - +192.4 ps
   * - registers of ``u_equalizer.u_interp``
     - +91.1 ps
     - +94.9 ps
     - +98.4 ps
     - +98.9 ps
   * - registers of ``u_equalizer.u_out_tx``
     - +178.5 ps
     - +164.5 ps
     - +146.0 ps
     - +187.3 ps
   * - registers of ``u_equalizer.u_window``
     - +99.3 ps
     - +95.0 ps
     - +99.9 ps
     - +106.8 ps
   * - registers of ``u_hist_bin``
     - +189.9 ps
     - +162.3 ps
     - +173.6 ps
     - +211.9 ps
   * - registers of ``u_hist_fold``
     - +113.5 ps
     - +97.4 ps
     - +101.7 ps
     - +113.7 ps
   * - registers of ``u_pyramid``
     - +112.8 ps
     - +101.1 ps
     - +122.7 ps
     - +106.7 ps
   * - ``m_out_tready`` into the output stage
     - +79.1 ps
     - +96.0 ps
     - +79.6 ps
     - +88.6 ps
   * - ``s_equ`` inputs
     - +91.5 ps
     - +133.1 ps
     - +73.6 ps
     - +102.3 ps
   * - ``s_ana`` inputs
     - +208.5 ps
     - +207.4 ps
     - +202.1 ps
     - +203.1 ps
   * - ``m_out`` outputs
     - +140.0 ps
     - +169.6 ps
     - +146.8 ps
     - +154.2 ps
   * - ``s_ana_tready``, ``s_equ_tready``
     - +141.6 ps
     - +142.6 ps
     - +141.7 ps
     - +141.2 ps

Every group keeps the 75 ps repair margin in both layouts, the least
+88.7 ps in the curve (release 2.0's outline) and +88.6 ps at
``m_out_tready`` (compact). The compact ``s_equ`` inputs, whose
``s_equ_tvalid`` endpoint ended at +73.6 ps in release 2.2, keep
+102.3 ps. With the setup guard the ECO padded the ``m_out_tready`` branches
in release 2.0's outline, and that group rose from +79.1 to +96.0 ps.

Hold buffers
------------

``make hold-trace`` on each routed layout, at FF in ``func`` on extracted
wires::

                                                 2.0 layout          compact
    class or cause                               run 28  run 30      run 28  run 30
    port                                            199     205         250     203
    into SRAM                                         3       5           0       2
    from SRAM                                         0       0           0       0
    scan hop                                        331     390         481     461
    functional                                      316     177         989     742
      capture on an SRAM hang                       161      89          14       5
      launch and capture behind different gates     100      76         959     719
      launch from an input port                      20       7          13      11
      different leaves, capture later, free          14       2           1       2
      different leaves, capture earlier, free        10       0           2       0
      capture gated, launch free                      7       2           0       1
      launch gated, capture free                      4       1           0       4
    total                                           849     777        1720    1408
    functional, area (um2)                        24.99   13.19       73.32   54.27

Release 2.0's outline meets the aim of at most 220 functional hold buffers,
and the compact one misses the aim of 60.

* Release 2.0's outline (177). 89 buffers on 88 chains end at SRAM inputs:
  63 at the fold's histogram SRAM, 14 at the pyramid's shared SRAM, 8 at
  the level-1 SRAM and 4 at the odd bin file's write pins. These SRAMs lead
  by 41.2 to 51.4 ps at SS and 22.5 to 26.5 ps at FF, against 58 ps of
  SRAM input hold with the uncertainty. 76 sit between registers behind
  different gates, 67 of them on configuration copies (97 of the 2,976
  copies pass through one) and 9 between pyramid levels. 7 follow input
  ports and 5 other pairs.
* Compact (742). 706 sit on configuration copies (932 of the 2,976 copies
  pass through one) and 13 between pyramid levels, all behind different
  gates, 11 follow input ports, 5 end at SRAM inputs and 7 on other pairs.
  Every copy parts at ``clkbuf_leaf_0_clk``, two levels below the root,
  where only 5.7 ps of pessimism is taken back. Its two branches arrive
  together (0.6 ps of nominal skew at the median), but the derate on the
  whole tree below the split counts against hold at FF, and 850 copies
  would hold by less than the repair's 12 ps without their buffers.

We tried three fixes at that cause (run 29). Taps of their own beside the
slot gates after the tree held every copy on release 2.2's netlist (63
functional buffers), but on this netlist left 470 copies padded and the
latest register at 277.1 ps, over the 272 ps limit. Taps built before the
tree gave 274 to 369 ps of insertion, and moving the pending gates off the
builder's leaf buffers without sizing again gave 42 ps of skew. The aim
stays listed with its best figure, 742 in this layout.

Sign-off
--------

``signoff run signoff/NAME.toml --record`` ran the whole sign-off of each
of the four configurations on these layouts, one after another (10 to
12 minutes each), and wrote their figures into ``runs/signoff.csv``. Each
gave SIGNOFF PASS with 28 checks passed, the record check not being
applicable while it records (``runs/reports/30-signoff-verdict.txt``)::

    SIGNOFF PASS tauranga_dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_compact_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 2.0 layout, 1.0 GHz
     - 2.0 layout, 1.1 GHz
     - Compact, 1.0 GHz
     - Compact, 1.1 GHz
   * - Setup at SS, ``func``
     - +185.9 ps
     - +94.9 ps
     - +175.2 ps
     - +84.2 ps
   * - Hold at FF, ``func`` and ``shift``
     - +12.2 ps
     - +12.2 ps
     - +12.2 ps
     - +12.2 ps
   * - Power on the workload at TT
     - 51.765 mW
     - 53.784 mW
     - 51.750 mW
     - 53.767 mW
   * - Static drop, ``VDD`` and ``VSS`` (worst at a bin SRAM)
     - 1.45% and 1.76%
     - 1.54% and 1.86%
     - 1.53% and 0.85%
     - 1.61% and 0.90%
   * - Registers' mean insertion at SS, skew
     - 245.7 ps, 19.3 ps
     - same tree
     - 260.5 ps, 17.7 ps
     - same tree
   * - Port registers' spread at SS, ``func`` and ``shift``
     - 5.2 and 10.0 ps
     - same tree
     - 7.3 and 8.3 ps
     - same tree
   * - Clock slew at the register pins, TT
     - 46.1 ps
     - same tree
     - 46.4 ps
     - same tree

The bench, coverage and mutant checks run on the RTL and give the same
figures in every configuration: latency 16 cycles, 1,992 and 1,989 pixels
per 1,000 cycles, 99.84% of lines and 99.48% of branches, 27 of 30 mutants
of the default draw caught (90%) and 19 of 20 control mutants (95%).
Release 2.2 had 28 of 30 and 18 of 20 (run 26). The draw changed with the
RTL, and its survivors are listed below.

``git diff runs/signoff.csv`` shows these moves, in all four rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 26)
     - Release 2.3
     - Why
   * - ``power_mw``
     - 74.596, 78.873, 74.780, 79.076
     - 51.765, 53.784, 51.750, 53.767
     - the SRAM clock pins see 29.5% of their edges
   * - ``setup_slack_ns``
     - 0.173315, 0.082315, 0.168989, 0.077989
     - 0.185898, 0.094898, 0.175219, 0.084219
     - new layouts, with the setup guard in release 2.0's outline
   * - ``hold_slack_ns``
     - 0.012461 (2.0), 0.011511 (compact)
     - 0.012202 (2.0), 0.012233 (compact)
     - new layouts
   * - ``cell_area_um2``
     - 8,903.06 (2.0), 9,065.03 (compact)
     - 9,019 (2.0), 9,082.5 (compact)
     - 1,056 more spare and tie cells in release 2.0's outline (about
       116 um2), 44 more in the compact one
   * - ``wire_length_um``
     - 336,071 (2.0), 354,951 (compact)
     - 335,396 (2.0), 354,701 (compact)
     - new layouts
   * - ``synth_cells``
     - 45,864
     - 46,018
     - +154: the 12 SRAM gates and their enable registers, and the logic
       that forms each SRAM's accesses a cycle ahead
   * - ``timed_endpoints``
     - 69,817
     - 69,913
     - +96: the pins of the 12 enable registers and of the 12 SRAM gates
       that the two modes time

The bench figures, the die and core areas, the exceptions, the excepted
endpoints and the bound on ``rst_n`` did not move. A plain run of
``tauranga_dre`` on the same layout before recording found only
``power_mw`` outside the record's tolerance (``fail power_mw: 51.765,
recorded as 74.596 (within 1.49)``).

Own checks
----------

``make layout-checks`` and ``make OUTLINE=compact layout-checks`` ran the
floorplan, Vt, clock and spare checks with their rejection tests, wrote the
views and read them back at both grades and in ``shift`` with the read-back's
rejection tests, and shifted through every chain of the routed netlist.
Every check passed in both layouts, and the clock check rejected a report
without one SRAM pin's lead and edge. The models read every port 0.0 to
1.7 ps (release 2.0's outline) and 0.0 to 1.9 ps (compact) below the
netlist, within the 0.5 ps above and 4 ps below that the read-back allows.
Their reference registers and the port tables are in the integration
notes. The placed netlist of release 2.0's outline was proven equal to the
RTL with ``scan_en`` at 0 (``equiv: build/equiv/placed.v against the RTL:
EQUIVALENT``), and sign-off's own equivalence and RTL checks passed in all
four runs.

What failed or is weak
----------------------

* The compact layout keeps 742 functional hold buffers against the aim of
  60. Three fixes at the cause were tried (run 29), and 742 is the best
  figure on this netlist. Release 2.0's outline meets its aim with 177.
* In release 2.0's outline the SRAMs are clocked up to 34.4 ps behind their
  75 ps lead at SS, and 89 functional hold buffers pad their inputs. No
  other lever for an earlier SRAM clock was tried in this run.
* The compact tree's latest register is 4.4 ps under our 272 ps limit
  (267.6 ps), where release 2.2's had 15.3 ps.
* Mutant survivors. The default draw leaves 2, 10, 17 and control 91. Mutants
  2 and 10 and control 91 are release 2.2's 3, 10 and 91, with the same
  changes. Mutant 17 holds the odd bin file's read gate open in every cycle.
  The draw with seed 2, run by sign-off's mutant check on the same RTL and
  bench, leaves 18, 26 and control 91 and 95 (28 of 30 and 18 of 20
  caught). Mutant 26 and control 91 are release 2.2's seed-2 survivors 24
  and 91. Mutant 18 inverts the clock at the odd bin file's write gate, and
  control 95 holds that gate open. The bench sees none of the three gate
  mutants at the ports.
  ``make check-gate-open`` fails a gate that is open without an access in
  more than 8 cycles, which 17 and 95 are, and was shown to fail on a count
  with one gate open in every cycle and on both mutants emulated (run 31).
  No test is known that catches 18.
* Not run here: ``make signoff`` from a clean clone with the release bars,
  which run 31 made, and any chip-level timing or drop with
  the new views. The SRAM power, timing and drop are
  estimates from typical-only views, and sign-off's activity comes from a
  run without cell delays, so glitch power is left out.

