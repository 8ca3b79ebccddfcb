Run 3 to 5: curve size by placed cells
======================================

The plan sets ``NUM_SEGMENTS`` by the placed standard cells, after scan swap
and repair and without taps and fill, nearest 48,000. We ran synthesis,
floorplan and placement on commit 9ef4390 at 32, 31 and 30 segments, each in a
build folder of its own, eight threads.

.. list-table::
   :header-rows: 1

   * - ``NUM_SEGMENTS``
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
   * - 32
     - 45,481
     - 48,247
     - 8,635
     - 55.4%
     - 3.8%
     - +28.4
   * - 31
     - 45,030
     - 48,105
     - 8,539
     - 55.1%
     - 4.1%
     - +25.9
   * - 30
     - 44,647
     - 47,466
     - 8,467
     - 54.9%
     - 4.3%
     - +32.4

The floorplan script gave the same core, 254.88 x 127.44 um, at all three
settings, since the height snaps to 2.16 um. 31 segments is nearest 48,000
(105 cells over) and became the RTL's default (commit 2ef4fc2). Placement
repair added 3,075 cells at 31, most of them buffers, and swapped 4.1% of the
cells to SLVT.

Every path group met timing at 31: register to register +25.9 ps, inputs
+79.2, outputs +193.7, into the SRAMs +98.5, from the SRAMs +79.9, TNS 0.
The clock is still ideal here, so the clock tree, the SRAM hold buffers and
routing will take some of that margin.
