Run 21: release 1.2 signed off again beside its own limits
==========================================================

From release 2.0 the lock that sign-off compares with holds the 1.1 GHz
limits and the release 1.2 bench, neither of which the commits of releases
1.0 to 1.2 know: beside it their lock check fails, since their ``tb/`` is
the release 1.1 bench and they have no ``signoff/tauranga_dre_1100.limits.toml``
(design review, R14). An older release is therefore signed off again beside
a lock that holds only its own limits.

We cloned commit 38a1478 (release 1.2) into an empty folder with ``build/``
a link to an empty cache folder, and put beside it a lock holding only that
commit's own ``signoff/tauranga_dre.limits.toml`` in its ``signoff/``
folder; the file is byte for byte the locked 1.0 GHz limits of today. Then
``make signoff`` ran there with an empty environment but ``PATH``
(``HOME`` a fresh folder). It rebuilt everything that release 1.2 builds:
synthesis of the 1.1 RTL, the base layout, its views and whole sign-off and
own checks, then the patched copy, the metal fix, the fixed layout's views,
its whole sign-off and own checks.

It took 35 minutes 42 seconds on 8 threads, and every step passed::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PASS tauranga_dre_cfg_ignored: 31 passed; not applicable: antenna, rebuilt, levels
    check_base_layers: PASS
    check_base_layers.py rejects the moved and resized cells
    equiv: build/cfg_ignored/equiv/netlist.v against the RTL: EQUIVALENT

with the floorplan, Vt, clock, spare, view, scan shift and four-state checks
of both layouts passing (``runs/reports/21-release-1.2-verdict.txt``). The
routed DEF of the base equals run 13's (SHA-256 4a327ad732de...) and that of
the fixed layout run 15's (c2bd63997ff9...), as in run 16, so the figures of
release 1.2 hold unchanged. The README gives the same procedure for any
release before 2.0. Not run here: sign-off with ``--release`` on either
configuration of 38a1478, which run 16 had made beside the lock of its day.
