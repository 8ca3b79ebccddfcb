Run 14: release 1.1
===================

Release 1.1 is commit 244be4e. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits, and ran
``make signoff`` there and then sign-off with ``--release``. Every stage was
rebuilt from the RTL: synthesis, the flow to the routed layout, the ECO,
finish, the views, the whole sign-off and the own checks took 12 minutes
45 seconds on 8 threads. The routed DEF equals run 13's (SHA-256
4a327ad732de...), so every figure of run 13 holds for the release.

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  drc          3 of 3 items passed, 533 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_spares: PASS
    check_spares.py rejects the missing spare
    check_spares: PASS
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
``runs/reports/14-release-verdict.txt``. The ECO stage of the release build
found the same 25 endpoints as in run 13 and mended them with 27 buffers.

Nothing was left out of either run.

Release 1.0 from its commit
---------------------------

To show that release 1.0 stays buildable, a second clean clone beside the
project was checked out at 21a2742 and ran ``make signoff`` in 13 minutes
23 seconds. Its routed DEF equals run 11's (SHA-256 504c96a3d9b9...), and
it gave ``SIGNOFF PASS tauranga_dre: 29 passed`` with the record of release
1.0 compared, and every own check of that commit passing (floorplan, Vt,
clock, views and their rejection of a moved and a renamed pin, scan shift,
both four-state runs).
