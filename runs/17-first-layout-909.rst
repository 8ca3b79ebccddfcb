Run 17: first layout at 909 ps
==============================

Release 2.0 closes one layout at a ``func`` period of 909 ps and signs it off
at both speed grades. Run 17 is the first such layout: the RTL of commit
50a65db (release 1.1 with the ``CFG_IGNORED`` change of release 1.2), the
flow of release 1.1 with the functional SDC at 909 ps, and everything else
as it was (scan flops, clock gates, spare islands, the output-stage fence,
the input-register taps, setup repaired 30 ps past the uncertainty). It ran
from synthesis to the hand-off views in about seven minutes on 8 threads.

The gap by group
----------------

The plan expected the register paths to miss by about 36 ps at 909 ps and
``m_out_tready`` by about 23 ps, taking release 1.1's slack at 1.0 ns and
subtracting 91 ps. That slack was where repair stopped once it had reached
its 30 ps margin, not what the logic could do. Synthesized at 909 ps, the
design meets the period at placement already. The table gives the setup
slack at SS with 5% OCV and 30 ps uncertainty on the placed design (ideal
clocks, wires estimated from placement, ``make gap-report``), before and
after the repair that follows placement, and on the routed layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Plan at 909 ps
     - Placed, before repair (ps)
     - Placed, after repair (ps)
     - Routed, extracted (ps)
   * - Register paths, worst unit
     - about -36
     - +12.2 (``u_curve``)
     - +20.1 (``u_curve``)
     - +53.1 (``u_curve``)
   * - Curve lanes, interpolation, window
     -
     - +12.2, +22.9, +15.9
     - +20.1, +26.8, +25.9
     - +53.1, +55.2, +57.7
   * - Box filter, pyramid, fold
     -
     - +24.1, +32.6, +58.8
     - +41.1, +47.2, +70.4
     - +69.1, +61.0, +66.9
   * - ``m_out_tready`` into the output stage
     - about -23
     - +59.2
     - +41.9
     - +56.3
   * - ``s_equ`` inputs
     - about +10
     - +119.7
     - +110.2
     - +86.9
   * - ``s_ana`` inputs
     -
     - +295.7
     - +297.3
     - +171.8
   * - Output stream
     - about +65
     - +176.0
     - +177.3
     - +133.1

Sign-off's timer read +53.4 ps of setup at SS and +13.6 ps of hold at FF at
909 ps (``signoff run signoff/tauranga_dre_1100.toml --only clocks,slack``),
with the worst path from ``m_out_tready`` into the output FIFO's write
pointer. Every group was within reach of the 30 ps margin without a swap to
SLVT beyond what repair made on its own (4.5% of cells, against 2.9% in
release 1.1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
   * - Cells (taps and fill excluded)
     - 52,475, cell area 9,000.8 um2
   * - SLVT
     - 4.5%
   * - Hold buffers: port, into SRAM, from SRAM, scan hop, functional
     - 195, 41, 0, 538, 1,025 (1,799)
   * - Insertion and skew at SS (own check)
     - 253.3 ps mean, latest 267.6 ps, skew 28.8 ps
   * - Port skew at SS and FF (sign-off)
     - 13.3 and 6.8 ps
   * - Stream registers from their pins, mean and largest
     - ``m_out_tready`` 53.9 and 109.7 um, ``m_out`` 23.0 and 42.2 um

What followed
-------------

The design closes at 909 ps without an RTL change, so the work moved to
what the plan of release 2.0 decides again: the input-register
taps, the output-stage fence and the setup margin (run 18), and the
functional hold buffers, which rose from 937 in release 1.1 to 1,025
(run 19). The whole sign-off was not run on this layout.
