Run 36: the synchronized reset's flop on a scan chain
=====================================================

Up to release 2.4 the scan swap kept both stages of the reset synchronizer
as plain flops. A stuck-at test holds ``rst_n`` at 1, so the first stage
loads 0 at every edge and the second stage, which drives ``rst``, loads the
first stage's 0. ``rst`` was therefore 0 in every shift and capture cycle,
and no fault that needs the reset to show could be tested: the reset legs of
the pending configuration, the ports' ready registers and every other
synchronous reset. Only the first stage samples the asynchronous pin. The
second is fed by a clocked flop and can be scanned like any other.

The fix is in the layout flow alone. ``flow/scan_swap.tcl`` now keeps only
the first stage plain (it finds exactly one flop behind ``rst_n`` and
exactly one behind that) and swaps the second stage with the rest (commit
abec8a9). The shift constraints' comment says what the tester may now do.
The netlist from synthesis is unchanged (SHA-256 d810104752a0..., release
2.3's), so both layouts were rebuilt from it on their outlines, pins and
grid, with the flow of commit 99b7b47, which adds only a corrected comment
in the scan stitch. Routed DEFs: 6e978dd1c350... (release 2.0's outline)
and 17587cab9c65... (compact). Each layout took about 4 minutes 20 seconds
on 8 threads, and both were run side by side. A first attempt stopped in
the floorplan on a misplaced bracket in the new lookup and was mended
before the runs counted here.

The test
--------

The project's scan test (``make scan-shift``) now runs a capture bench,
``tests/scan_capture_tb.sv``, after the locked shift bench.
``flow/scan_chains.py`` writes each chain's inversions from ``scan_in`` to
every flop and the places of two watched registers: the flop of ``rst``
(``u_reset_sync.second_stage``) and the ``s_ana_tready`` register. It fails
when either is on no chain. The bench loads every chained flop with 0 but
the ready register (1) and the reset's flop, gives one capture edge with
``scan_en`` low, shifts out and reads both. With 1 in the reset's flop the
ready register must take its reset value 0, and with 0 there it must keep
its 1. Both patterns leave the reset's flop at 0, the first stage's value.

Before the fix, on the placed netlist of the flow of 606a499::

    13410 scan flops, 13410 on the chains
    FAIL watch rst: u_reset_sync.second_stage$_DFF_P_ (DFFHQNx1_ASAP7_75t_SL) is on no chain

After it, on the placed netlist of abec8a9's flow and on both routed
netlists::

    13411 scan flops, 13411 on the chains
    scan capture: PASS, 2 of 2 patterns pass (rst at chain 0 flop 1162, s_ana_tready at chain 2 flop 201)

``make scan-capture-bad`` (in CI) moves the reset flop's place to its chain
neighbour. The bench then fails the first pattern, with ``s_ana_tready``
left at 1, and the target passes only on that failure
(``runs/reports/36-scan-capture.txt``, and the simulator's error line in
``tools/logs/36-scan-capture-bad.txt``).

Sign-off
--------

Sign-off of each configuration with ``--record`` on these layouts, one at a
time (15 to 16 minutes each), gave ``SIGNOFF PASS``, 28 passed, the record
check being not applicable while it writes ``runs/signoff.csv``. The reset
crossing is still one synchronizer, in ``func``. The ``shift`` mode now
also times the second stage's chain hops, and reads +4,237.2 ps of setup at
SS and +11.8 ps of hold at FF in release 2.0's outline (+4,239.6 and
+12.2 ps in run 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 outline, run 30
     - 2.0 outline, run 36
     - Compact, run 30
     - Compact, run 36
   * - Setup at SS, 1.0 GHz and 1.1 GHz
     - +185.9, +94.9 ps
     - +187.2, +96.2 ps
     - +175.2, +84.2 ps
     - +177.3, +86.3 ps
   * - Hold at FF, both modes
     - +12.2 ps
     - +11.8 ps
     - +12.2 ps
     - +12.2 ps
   * - Worst group at 909 ps (repair margin 75 ps)
     - +88.7 ps
     - +89.5 ps
     - +88.6 ps
     - +88.9 ps
   * - Static drop, 1.0 GHz and 1.1 GHz
     - 1.76%, 1.86%
     - 1.75%, 1.85%
     - 1.53%, 1.61%
     - 1.53%, 1.62%
   * - Power on the workload, 1.0 GHz and 1.1 GHz
     - 51.765, 53.784 mW
     - 51.824, 53.849 mW
     - 51.750, 53.767 mW
     - 51.748, 53.766 mW
   * - Cells, cell area
     - 52,283, 9,019.0 um2
     - 51,877, 8,997.8 um2
     - 52,874, 9,082.5 um2
     - 52,710, 9,046.5 um2
   * - LVT / RVT / SLVT
     - 22.0 / 72.3 / 5.6%
     - 18.8 / 73.2 / 8.0%
     - 19.6 / 72.8 / 7.6%
     - 20.3 / 73.0 / 6.7%
   * - Insertion at SS, mean and latest register, skew (own check)
     - 245.2, 256.5, 21.9 ps
     - 245.4, 258.5, 25.5 ps
     - 260.1, 267.6, 16.4 ps
     - 259.5, 267.8, 16.6 ps
   * - SRAM leads over the registers' mean at SS (aim 75 ps)
     - 40.6 to 74.8 ps
     - 44.2 to 95.6 ps
     - 61.7 to 74.2 ps
     - 41.4 to 80.2 ps
   * - Port skew at SS (sign-off)
     - 5.2 ps
     - 12.7 ps
     - 7.3 ps
     - 10.9 ps
   * - Hold buffers: port, into SRAM, scan hop, functional
     - 205, 5, 390, 177
     - 210, 0, 294, 132
     - 203, 2, 461, 742
     - 209, 2, 390, 640
   * - Farthest logic from a spare of each type
     - 13.3 um
     - 13.8 um
     - 13.2 um
     - 13.0 um
   * - Global-route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The layouts moved as much as any rebuild of this flow moves them: every
target still holds. Release 2.0's outline now needs fewer functional hold
buffers (132 against the aim of 220) and more SLVT cells (8.0% against the
28% ceiling). The compact layout keeps its known weaknesses with new
figures: 640 functional hold buffers against the aim of 60, 611 of them on
configuration copies, and its latest register 4.2 ps under our 272 ps
limit. Its SRAM clock pins now lead by 41.4 to 80.2 ps, and 16 functional
hold buffers pad SRAM inputs (5 in run 30). Every own check of both layouts
passed: floorplan, Vt, clock with its rejection test, spares on the final
layout, views read back at both grades and in ``shift``, and scan shift and
capture on the routed netlists. Excerpts are in ``runs/reports/36-*.txt``,
and the pictures in ``doc/images`` were drawn again from the two DEFs.

Not run here, and noted
-----------------------

* The capture test checks one control register against the reset. It is a
  check that the reset is controllable, not an ATPG run: no fault coverage
  of the reset logic was computed.
* The flow's clock report prints ``input port registers 0`` in both
  layouts. Its query looks for clock nets of port buffers that the flow no
  longer adds, so the line counts nothing. Sign-off's port skew is the
  figure used.
* In both layouts the cell at the ``scan_en`` port is one that repair put
  there (a ``BUFx3`` and an ``INVx4``), not the tree's own port buffer. The
  tree below it is kept as built. Run 30's layouts were not read for this.
