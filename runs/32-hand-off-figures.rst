Run 32: hand-off figures of release 2.3, and the model merge's refusals
=======================================================================

Release 2.3 stays commit ca91979; nothing here changes its RTL, flow
settings, layouts or views. This run reads release 2.3's outputs again for
the figures that the README hands off, and runs the timing-model merge of
the views on small bad model pairs for the first time. What was read:

* the routed DEFs that run 31 rebuilt from a clean clone of ca91979, equal to
  run 30's (SHA-256 8981f8e382bb... for release 2.0's outline,
  7d60eab7711c... compact), counted by ``flow/check_vt.py`` of commit dfba931;
* sign-off's power reports of run 30's four ``--record`` runs (the figures
  of each report and its per-instance table, as summed in
  ``runs/reports/30-power.txt``); no power was run again;
* the bench's workload line of run 30's activity runs (1.0 ns, and 0.909 ns
  for the 1.1 GHz configurations);
* the timing models that run 31 wrote (the ``func`` and ``shift`` models of
  each corner and the measured ``rst_n`` arcs), merged again.

Vt mix
------

``flow/check_vt.py`` counts every placed standard cell of a DEF or netlist,
spare cells and their tie cells (instances named ``spare_*``) included, and
leaves out taps, fill, decap cells and the SRAMs. From commit dfba931 it
also prints the spares by Vt and the shares without them::

    release 2.0's outline, 6_final.def: 52283 standard cells (83807 taps and fill, 10 macros and others left out)
      Vt      cells   share  spares  share without spares
      LVT     11508   22.0%    1881                 19.1%
      RVT     37823   72.3%       0                 75.0%
      SLVT     2952    5.6%       0                  5.9%
      1881 spare and spare tie cells, 50402 cells without them
    compact, 6_final.def: 52874 standard cells (66771 taps and fill, 10 macros and others left out)
      Vt      cells   share  spares  share without spares
      LVT     10354   19.6%    1716                 16.9%
      RVT     38486   72.8%       0                 75.2%
      SLVT     4034    7.6%       0                  7.9%
      1716 spare and spare tie cells, 51158 cells without them

The shares with spares equal run 30's layout table. The routed netlist of
release 2.0's outline (``build/views/tauranga_dre.v``) gives the same counts.

Power
-----

Sign-off's power figure on the workload is the instances' internal,
switching and leakage power plus 3 mW for each of the ten SRAMs
(``power.macro_mw`` of the locked limits, the drop target's assumption), so
30 mW of it is that assumption. Its groups split the rest (mW):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off's figure
     - Without the 30 mW
     - Sequential and combinational
     - Clock
     - SRAM typical views
     - Leakage (SRAMs)
   * - ``tauranga_dre``
     - 51.765
     - 21.765
     - 6.041 + 2.100
     - 2.759
     - 10.865
     - 1.344 (1.289)
   * - ``tauranga_dre_1100``
     - 53.784
     - 23.784
     - 6.637 + 2.304
     - 3.031
     - 11.812
     - 1.344 (1.289)
   * - ``tauranga_dre_compact``
     - 51.750
     - 21.750
     - 6.053 + 2.187
     - 2.643
     - 10.867
     - 1.354 (1.289)
   * - ``tauranga_dre_compact_1100``
     - 53.767
     - 23.767
     - 6.650 + 2.399
     - 2.904
     - 11.814
     - 1.354 (1.289)

The per-instance tables add up to the same: in ``tauranga_dre`` the SRAMs
draw 9.549 mW internal, 0.028 mW switching and 1.289 mW leakage, and the
standard cells 7.383, 3.461 and 0.055 mW. The SRAM figures are the
typical-only views' estimate.

Throughput
----------

The ``workload`` case (``tests/cases/workload``, written by
``model/gen_cases.py``) sends one configuration packet (a 2,048 x 64 frame
and the curve), then one 2,048 x 64 frame of each of streams 0 to 3 in turn
on ``s_ana`` with no idle cycles; ``s_equ`` returns each frame whole, its
first beat offered once ``s_ana`` has taken that frame's last beat, and
``m_out_tready`` stays high. The bench counts the analysis pass from the
first pixel beat offered to the last beat taken and the equalization pass
from the first beat offered to the last output beat. Every activity run of
run 30 printed::

    throughput: analysis 524288 pixels in 263130 cycles, equalization 524288 pixels in 263547 cycles

that is 1.99251 and 1.98935 pixels a cycle, at 0.909 ns as at 1.0 ns. The
biplane lab's four 2,048 x 2,048 streams at 60 frames/s are 1,006,632,960
pixels/s on each pass:

.. list-table::
   :header-rows: 1

   * - Grade
     - Needed, pixels a cycle
     - Analysis, Gpixel/s
     - Equalization, Gpixel/s
     - Headroom, analysis and equalization
   * - 1.0 GHz
     - 1.007
     - 1.993
     - 1.989
     - 1.979 and 1.976 times
   * - 1.1 GHz
     - 0.915
     - 2.192
     - 2.188
     - 2.177 and 2.174 times

The bench's frames have 64 rows; no 2,048-row frame was simulated. Its
frame changes fall inside the counted spans.

The model merge's refusals
--------------------------

``tests/check_merge_models.py`` runs ``flow/merge_models.py`` on a good pair
of small models (``tests/cases/merge/good_func.lib``, ``good_shift.lib`` and
the arc ``good_arc.txt``) and on bad cases that it writes from them, each
with a first line that says that the script wrote it from which good file,
what it breaks and the message it must be refused with. With the merge of release 2.3 (commit c7475e0) the good pair merged as
expected and seven of the first nine cases were refused, but two were
merged::

    FAIL func_no_fall_table.lib: merged, not refused (the func model's setup arc at d has no fall_constraint, which the shift model's has)
    FAIL shift_own_index.lib: merged, not refused (the shift model's setup rise_constraint at d has constrained-pin transitions of its own)

In the first, the merged model had no fall setup check at ``d`` at all,
since the merge looked for each ``func`` table in ``shift`` but not the
other way round. In the second, it compared the values of tables taken at
different transitions, since it compared the templates' indices but not a
table's own. Commit 45da89f refuses both. A tenth case, a ``func`` model
without table templates, was refused by the old merge with another case's
message (different templates) and would have stopped it with a Python error
had no table of the two models been compared; the merge now refuses it with
its own message. With these changes every case is refused
with its own message and the good pair merges, with the larger constraint
at every point, the ``scan_en`` arcs carried over on ``shift_template_2``
and ``rst_n``'s setup arc from the measured table. The fix leaves release
2.3's views as they were: the merge of run 31's models gives the SS and FF
models of both layouts byte for byte, before and after the tenth case's
refusal (SHA-256 f96332f79f10..., f1e7f22f6e8d...,
63ef73b5e702... and e4c5736b5e09...).

``make check-merge-models`` (in CI from commit 6b387be) writes the bad cases
again and compares them with the committed ones, runs the check, and shows
that the check fails on a copy of the cases where one case names another
message and on one with a case that the merge accepts.

``.ci/run`` on clean clones with an empty ``HOME`` and an empty environment
but ``PATH`` passed every step on commit e0dac3e in 12 minutes 29 seconds,
on commit e8138de, with the tenth case, in 11 minutes 57 seconds, and on
commit 424b6a6, whose cases name their generator, in 11 minutes 5 seconds.

What was not done: the merge was not driven with models that the views'
writer produces with other options, and its parser's own refusals (a
malformed group, more than one brace on a line) have no case.
