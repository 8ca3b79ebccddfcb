Run 1: synthesis at three curve sizes
=====================================

We synthesized the first complete RTL (a working copy after commit b8a7832)
at ``NUM_SEGMENTS`` 16, 32 and 48 to see how the size moves with the curve.
Synthesis ran at the slow corner with LVT and RVT cells only, registers kept
and the RTL's clock gates kept, four threads.

.. list-table::
   :header-rows: 1

   * - ``NUM_SEGMENTS``
     - Cells
     - Flops
     - Clock gates
     - Buffers and inverters
     - Cell area (um2)
     - Estimated slack (ps)
   * - 16
     - 40,266
     - 11,228
     - 70
     - 8,865
     - 6,373.9
     - +2.1
   * - 32
     - 45,720
     - 13,564
     - 118
     - 9,731
     - 7,423.6
     - +5.8
   * - 48
     - 50,453
     - 15,900
     - 166
     - 10,222
     - 8,424.9
     - -1.9

Each segment costs about 300 to 340 cells, 146 flops and 64 um2, so the
design reaches 48,000 placed cells near 32 segments once scan and repair are
added. The slack is synthesis's layout estimate, which counts the buffers
that placement adds. Its worst paths were the box-filter row SRAM into the
column sum and the curve's slope multiply, about +5 ps each.

Synthesis first made almost every flop RVT. We barred RVT flops, since the
plan wants LVT registers and clock cells, and the area did not change.

Not checked here: placement, and any timing beyond the estimate.
