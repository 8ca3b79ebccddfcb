Run 25: release 2.1
===================

Release 2.1 is commit 82759df. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits and bench,
with ``build/`` a link to an empty cache folder, and ran ``make signoff``
there with an empty environment but ``PATH``, then sign-off with
``--release`` on each of the four configurations. Every stage was rebuilt
from the RTL: synthesis at 909 ps, both layouts from the floorplan to the
views, the whole sign-off of the four configurations, and each layout's own
checks. ``make signoff`` took 56 minutes 2 seconds on 8 threads, with a CI
run of the same commit beside it for its first 14 minutes. The routed DEF of
release 2.0's layout equals run 20's (SHA-256 64ffa8f6f9ae...) and that of the
compact layout equals run 24's (741a0d7e112d...), so every figure of runs 20
and 24 holds for the release.

``make signoff``, the verdicts and own checks, in the order they ran (the
first group of own checks is release 2.0's layout, the second the compact
one's)::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_spares: PASS
    check_spares.py rejects the missing spare
    check_spares: PASS
    check_spares.py rejects the idle spare listed as taken
    check_views: PASS
    check_views.py rejects the moved and the renamed pin, and the short hold arcs at s_equ_tvalid
    scan shift: PASS, 8 of 8 chains pass
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_spares: PASS
    check_spares.py rejects the missing spare
    check_spares: PASS
    check_spares.py rejects the idle spare listed as taken
    check_views: PASS
    check_views.py rejects the moved and the renamed pin, and the short hold arcs at s_equ_tvalid
    scan shift: PASS, 8 of 8 chains pass
    check_base_layers.py passes the layout against itself and rejects the moved and resized cells
    the release 2.0 floorplan rebuilds as recorded, and a moved macro is rejected
    FOURSTATE PASS
    FOURSTATE PASS

Each configuration's record check compared its figures with
``runs/signoff.csv`` and passed (18 of 18 items). The four ``--release``
runs took 11 to 14 minutes each, 48 minutes 51 seconds in all::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole logs' verdict lines are in ``runs/reports/25-release-verdict.txt``.
``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``:
``make ci``, every step passed, in 13 minutes 51 seconds, beside the start of
``make signoff``. CI placed both outlines with their floorplan and spare
checks, compared release 2.0's macros, pins and grid with their record, and
ran the early check of all four configurations. The whole run, from the
clone to the fourth ``--release`` verdict, took about 1 hour 50 minutes.
