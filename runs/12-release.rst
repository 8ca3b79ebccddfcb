Run 12: release 1.0
===================

Release 1.0 is commit 21a2742. We cloned it into an empty
folder beside the project, so that sign-off's lock check finds the locked
limits, and ran ``make signoff`` there and then sign-off with
``--release``. Every stage was rebuilt from the RTL: synthesis, the flow to
the routed layout, the ECO, finish and the views took under 3 minutes on 8
threads, the sign-off 10 minutes and the own checks under one. The routed DEF
equals run 11's (SHA-256 504c96a3d9b9...), so every figure of run 11 holds
for the release.

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  drc          3 of 3 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_views: PASS
    check_views.py rejects the moved and the renamed pin
    scan shift: PASS, 8 of 8 chains pass
    FOURSTATE PASS
    FOURSTATE PASS

``signoff run signoff/tauranga_dre.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of both runs, whole, are in
``runs/reports/12-release-verdict.txt``. The ECO stage of the release build found the same single endpoint as in
run 11 and mended it by resizing::

    class          before    after   under the margin or over the limit
    hold                1        0

The checks that are not applicable have nothing to judge here: the
configuration freezes no part of the layout, the kit has no antenna rules,
no view is committed to be compared with a rebuilt one, the block has no
hardened sub-block, and the project lists no faults of its own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup slack, ``func`` at SS
     - +20.2 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +14.7 ps
   * - Clock insertion at SS, skew, clock slew at TT
     - 241.3 ps, 15.9 ps, 43.4 ps
   * - Placed cells, cell area, utilization
     - 50,337, 8,801.3 um2, 56.3%
   * - Vt mix
     - LVT 12.3%, RVT 84.8%, SLVT 2.9%
   * - Power on the workload at TT, of it SRAMs, leakage
     - 74.56 mW, 63.64 mW, 1.32 mW
   * - Static IR drop
     - 2.03%
   * - DRC beyond the stock rules, router violations
     - 0, 0
   * - Mutants caught (default draw), control
     - 28 of 30, 18 of 20
   * - Line and branch coverage
     - 99.8%, 99.3%
   * - Throughput, analysis and equalization (pixels per 1,000 cycles)
     - 1,992 and 1,989
   * - Latency
     - 16 cycles

An earlier clone of the same commit in a folder without the locked limits
beside it gave the same verdicts, with the lock check not applicable.
