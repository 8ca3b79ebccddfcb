Run 22: release 2.0
===================

Release 2.0 is commit e18799c. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits and bench,
with ``build/`` a link to an empty cache folder, and ran ``make signoff``
there with an empty environment but ``PATH``, then sign-off with
``--release`` on each of the two configurations. Every stage was rebuilt
from the RTL: synthesis at 909 ps, the flow to the routed layout, the ECO,
finish and views, the whole sign-off of both grades and the own checks.
``make signoff`` took about 35 minutes on 8 threads. The routed DEF equals
run 20's (SHA-256 64ffa8f6f9ae...), so every figure of run 20 holds for the
release.

``make signoff``, the verdicts and own checks::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: PASS
    check_vt: PASS
    check_clock: PASS
    check_spares: PASS
    check_spares.py rejects the missing spare
    check_spares: PASS
    check_spares.py rejects the idle spare listed as taken
    check_base_layers.py passes the layout against itself and rejects the moved and resized cells
    check_views: PASS
    check_views.py rejects the moved and the renamed pin, and the short hold arcs at s_equ_tvalid
    scan shift: PASS, 8 of 8 chains pass
    FOURSTATE PASS
    FOURSTATE PASS

The record check now compared each configuration's figures with
``runs/signoff.csv`` and passed (18 of 18 items). The two ``--release``
runs, about 13 minutes each::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole logs' verdict lines are in ``runs/reports/22-release-verdict.txt``.
``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``:
``make ci``, every step passed, in 13 minutes 11 seconds. The whole run, from
the clone to the second ``--release`` verdict, took 61 minutes 53 seconds.
