Run 2: first placements and the power grid
==========================================

The placement flow was brought up on the synthesized netlist at
``NUM_SEGMENTS`` 32 (a working copy before commit 9ef4390), eight threads.
Three placements decided the scan-enable tree and the power grid.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Cells
     - WNS (ps)
     - Floorplan check
   * - a
     - first run
     - 48,911
     - +18.0
     - fail: the check missed an inverter in the scan-enable tree
   * - b
     - grid with M5 straps every 2.7 um and the mesh every 10.8 um
     - 48,361
     - +20.9
     - fail: one scan-enable net of 80 pins
   * - c
     - our own scan-enable tree, at most 24 loads a buffer
     - 48,633
     - +24.9
     - pass

Path groups of try c: register to register +24.9 ps, inputs +62.9, outputs
+154.7, into the SRAMs +120.3, from the SRAMs +92.3, TNS 0 in every group. The
same run in another folder gave identical databases at every step.

The first grid dropped 7.6% on VDD at the box-filter SRAM in the flow's own
analysis: the SRAM's grid replaced the core's M6 straps over the macro, so its
M5 straps reached the mesh through three via stacks. Letting the core straps
run over the SRAMs removed that. A denser M5 and mesh then took the drop from
4.65% to 1.25% on VDD and 1.20% on VSS. These figures use the timer's default
activity with every M9 strap as a source, so they are not sign-off's.

The clock tree and global route were tried once on try c: insertion 301 to
324 ps and skew 23 ps; after repair +16.9 ps with 1,331 hold buffers. Global
route overflowed by 8 tracks at the foot of the abutting background SRAMs and
added 1,552 hold buffers at 90 SRAM endpoints, which is why the SRAM clock
pins are to be taken off the tree builder's macro tree. Detailed routing, DRC
and LVS were not run.
