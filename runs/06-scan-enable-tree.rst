Run 6: scan-enable tree kept through repair
===========================================

The first CI run on a clean checkout (commit 722cde8, 31 segments) failed the
floorplan check::

    scan: 13395 scan flops, 2 plain flops, chains [1674, 1674, 1675, 1674, 1674, 1675, 1674, 1675], widest scan_en net 64 pins
    FAIL scan: a net of the scan_en tree drives 64 pins, more than 32

The flow now reads the functional constraints with scan_en free, so that
repair also fixes hold on the chain hops. Timing repair then saw the
scan-enable tree as ordinary buffering and merged its groups. The stitch
script now marks the tree's buffers and nets do-not-touch, and the flow gives
scan_en a zero budget, since it is static within either mode.

On commit 46c068b the whole CI flow passes: 48,349 placed cells, 55.2% utilization,
SLVT 3.7%, and every path group met (register to register +30.5 ps, inputs
+91.8, outputs +168.7, into the SRAMs +62.2, from the SRAMs +30.8; TNS 0).
The placed cells moved from 48,105 to 48,349 with the same RTL, which is the
spread that repair gives between runs with different constraints; we keep
31 segments.
