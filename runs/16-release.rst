Run 16: release 1.2
===================

Release 1.2 is commit 38a1478. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits, with
``build/`` a link to an empty cache folder, and ran ``make signoff`` there,
then sign-off with ``--release`` on each of the two configurations. Every
stage was rebuilt from the RTL: synthesis of the 1.1 RTL, the flow to the
routed layout, the ECO, finish and views of the base, the base's whole
sign-off and own checks, then the patched copy, its synthesis, the metal
fix, the fixed layout's views, its whole sign-off and own checks. That took
40 minutes 16 seconds on 8 threads. The routed DEF of the base equals run
13's (SHA-256 4a327ad732de...), and that of the fixed layout equals run
15's (c2bd63997ff9...), with the same list of spares taken, so every figure
of run 15 holds for the release. The GDS files differ from run 15's only in
the date in their header.

``make signoff``, the verdicts and own checks::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_spares: PASS
    check_spares.py rejects the missing spare
    check_spares: PASS
    check_views: PASS
    check_views.py rejects the moved and the renamed pin, and the short hold arcs at s_equ_tvalid
    scan shift: PASS, 8 of 8 chains pass
    FOURSTATE PASS
    FOURSTATE PASS
    SIGNOFF PASS tauranga_dre_cfg_ignored: 31 passed; not applicable: antenna, rebuilt, levels
    check_base_layers: PASS
    check_base_layers.py rejects the moved and resized cells
    check_spares: PASS
    check_spares.py rejects the idle spare listed as taken
    equiv: build/cfg_ignored/equiv/netlist.v against the RTL: EQUIVALENT
    check_views: PASS
    check_clock: PASS
    check_vt: PASS
    scan shift: PASS, 8 of 8 chains pass
    FOURSTATE PASS
    FOURSTATE PASS

The last two lines are the four-state runs of the patched RTL and of its
synthesized netlist, the rule as changed after run 15.

``--release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 206 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  frozen       10 of 10 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 83 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tauranga_dre_cfg_ignored: 31 passed; not applicable: antenna, rebuilt, levels

The verdict lines of all three runs are in
``runs/reports/16-release-verdict.txt``. Releases 1.0 and 1.1 were not
rebuilt again in this run: their commits are unchanged, and run 14 rebuilt
both.
