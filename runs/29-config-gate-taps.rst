Run 29: configuration copies held by the clock tree
===================================================

The copies from the pending set into a frame slot carried 100 functional
hold buffers in release 2.0's layout and 943 chains' worth in the compact one
(runs 19 and 24). Both layouts were rebuilt from the netlist of release 2.2,
first unchanged (routed DEFs 64ffa8f6f9ae and 741a0d7e112d, equal to runs 20
and 24) and then with the flow of commit 1abc342 (DEFs 25e0c461e60a and
712d775d8c35). ``make hold-trace`` ran on the database after the tree
(``HOLD_TRACE_STAGE=cts``, placement parasitics) and on the final layout, and
now also reports every copy, padded or not (commit 1ab327c). Excerpts are in
``runs/reports/29-hold-trace.txt``.

Cause
-----

A copy runs from a pending register straight into a slot register, with an
inverter between, so its hold rests on the clock. The tree builder hangs the
slot gates early, because each drives 496 registers, and hangs the 93 pending
gates on leaf buffers together with whatever registers lie near them. The two
clock paths of a copy then part high in the tree, and the derate on all the
tree below the split counts against hold at FF::

    compact, after the tree
    configuration copies 2976, 680 with hold buffers; without them 685 hold by less than the margin, least -0.3 ps
      last shared clock cell                                   copies buffered  without    nominal pessimism
      clkbuf_1_0__f_clk (depth 2)                                2976      680     15.3        0.8      5.2

    release 2.0's layout, final
      clkbuf_leaf_3_clk (depth 3)                                1696        2     23.0       -1.3     13.1
      clkbuf_leaf_4_clk (depth 3)                                 736        0     23.1       -0.5     11.9
      clkbuf_leaf_0_clk (depth 2)                                 544      134     17.6       -0.7      6.5

In the compact layout every copy parts two levels below the root, where only
5 ps of pessimism is taken back. In release 2.0's layout the copies that
part at the slot gates' own net hold, and the 544 that part a level higher
carry 134 of the 136 padded paths. The branches arrive together (nominal
skew under 1.5 ps at the median); the split is what differs.

Fix
---

``flow/gate_groups.tcl``, sourced from ``flow/post_cts.tcl`` after the SRAM
clock pins are hung, gives each net that drove curve slot gates a tap of its
own beside those gates, on the same parent net, so the slot registers keep
their level in the tree. A leaf buffer whose loads are at least three
quarters pending gates of the tap's fields moves below the tap whole; three
or more such gates on another leaf buffer get a copy of it there, and fewer
join the nearest leaf buffer below the tap. Leaf buffers that hung a level
deeper than the slot gates go behind one buffer per former parent. Every
buffer whose loads changed is then sized for the arrivals that its registers
had at SS and at FF, together with its parent's other registers and each
SRAM clock pin on its own; pending registers pay extra for coming ahead of
their slot registers at FF. The repair margins and options are unchanged.

Results
-------

Hold buffers by class, and sign-off at 909 ps (``--only slack,clocks`` of
the 1.1 GHz configurations; release 2.2 figures are those of runs 20 and 24):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 layout, before
     - after
     - Compact, before
     - after
   * - Functional hold buffers after the tree
     - 163
     - 147
     - 416
     - 29
   * - Functional hold buffers, final
     - 316
     - 206
     - 989
     - 63
   * - Copies padded, final (of 2,976)
     - 136
     - 0
     - 1,624
     - 0
   * - Least copy hold without buffers, final
     - 8.0 ps
     - 15.4 ps
     - -0.7 ps
     - 15.2 ps
   * - Hold buffers, all classes, final
     - 849
     - 723
     - 1,720
     - 626
   * - Setup at SS, sign-off
     - +82.3 ps
     - +91.9 ps
     - +78.0 ps
     - +72.3 ps
   * - Hold at FF, sign-off
     - +12.5 ps
     - +10.9 ps
     - +11.5 ps
     - +6.5 ps
   * - Insertion (sign-off's mean), port skew at SS
     - 252.4, 10.5 ps
     - 252.0, 13.6 ps
     - 242.6, 8.1 ps
     - 244.5, 11.5 ps
   * - Insertion mean and latest, skew at SS (own check)
     - 251.1, 260.6, 24.0 ps
     - 251.1, 263.9, 27.1 ps
     - 243.2, 256.7, 24.7 ps
     - 246.0, 257.8, 23.7 ps
   * - SLVT (flow's count)
     - 7.6%
     - 11.1%
     - 6.9%
     - 7.3%

The functional buffers left, by cause on the final layouts:

- Release 2.0's layout (206): 158 on SRAM inputs (u_hist_fold's, the
  pyramid's two), whose SRAMs are clocked behind their 75 ps lead as in run
  19; 21 between leaf buffers of the fold's search and merge indexes and of
  the curve and interpolation units; 12 from a free register into a gated
  one, 6 of them window percentiles copied from pending registers that are
  behind no gate into a slot header and 6 in the pyramid; 9 from input ports;
  4 from pyramid gates to free registers; 2 between pyramid levels.
- Compact (63): 30 from input ports, 20 of them ``m_out_tready`` into the
  output stage, whose loads are clocked after the mean arrival that the
  budget counts from; 20 on SRAM inputs, 16 of them at the level-1 pyramid
  SRAM, clocked 22 ps behind its lead; 6 from the fold's gain registers into
  a slot header gate; 2 between pyramid levels; 5 between curve-unit leaves.

What failed or stays open
-------------------------

- Compact hold at FF is +6.5 ps in sign-off, under the 10 ps aim, at
  ``s_ana_tuser[0]`` into ``u_ana_rx.input_user[0]``. The register's clock is
  within 1 ps of release 2.2's. The ECO met its 14 ps margin in its own
  timing and lost 7 ps when its new buffers were routed (``ECO: after, hold
  4``). The compact setup of +72.3 ps is the ``m_out_tready`` group, 2.7 ps
  under the 75 ps margin. Release 2.0's layout ends +10.9 ps, on the same
  header copies that the ECO pads to its margin.
- Building the taps before the tree, with their nets left to the flow,
  brought release 2.0's layout to 32 functional buffers, but the builder
  balanced the whole compact tree to the extra stage above the slot gates:
  its latency after the tree came out between 274 and 369 ps in every
  variant tried, against 251 to 270 ps.
- Moving pending gates off the builder's leaf buffers without sizing again
  left those buffers up to 21 ps early and the skew at 42 ps after the tree.
- A tap beside the slot gates trades their wire for cell delay, so the slot
  registers come out up to 8 ps early at FF in the compact layout. Letting
  the tap stand part of the way back toward the old driver restored that,
  but 23 copies were padded again, and it was not kept.
- The repairs after the tree answer small changes strongly: variants of
  this fix ended with +57 to +92 ps of setup and +6 to +14 ps of hold in the
  flow's own final report and 4.8 to 11.1% SLVT, and one compact variant
  left a cut-spacing violation in the ECO's route. The figures above are for
  one build of each layout.
- Not run: the whole sign-off, the views, the power figures and the layout
  checks other than the clock check.

On the netlist with gated SRAM clocks
-------------------------------------

The same file, sourced at the same point after the SRAM gates are hung
(commit 1abc342), did not carry over to release 2.3's netlist. In the
compact layout 470 copies kept a delay cell (719 without them) and the
latest register, ``u_config.g_slot[1].seg_offset[17]``, was clocked at
277.1 ps at SS, over the 272 ps limit, so the clock check failed. In release
2.0's layout the functional hold buffers rose from 177 to 308, 198 of them on
SRAM inputs, because the resizing held the SRAM gates' taps to arrivals that
the new gates no longer share. The taps were taken out again in commit
8d766ea, and release 2.3 builds its tree as release 2.2 did (run 30).
