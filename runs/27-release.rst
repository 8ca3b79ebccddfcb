Run 27: release 2.2
===================

Release 2.2 is commit c3deef0. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits and bench,
with ``build/`` a link to an empty cache folder, and ran ``make signoff``
there with an empty environment but ``PATH``, then sign-off with
``--release`` on each of the four configurations. Every stage was rebuilt
from the RTL: synthesis at 909 ps, both layouts from the floorplan to the
views, the whole sign-off of the four configurations, and each layout's own
checks. ``make signoff`` took 61 minutes 42 seconds on 8 threads. The routed
DEF of release 2.0's layout equals run 20's (SHA-256 64ffa8f6f9ae...) and that
of the compact layout equals run 24's (741a0d7e112d...), and the views that
changed in this release (both Liberty models, the resolved SDCs and the port
tables) equal those of run 26 byte for byte, so every figure of runs 20, 24
and 26 holds for the release.

The first attempt stopped after 4 minutes 33 seconds, when the machine's disk
filled with old trial builds during the compact layout's GDS merge. The
cache was cleared, the clone made again and the run started on an empty
``build/``. The figures here are from the second attempt.

``make signoff``, the verdicts and own checks, in the order they ran (the
first group of own checks is release 2.0's layout, the second the compact
one's)::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    check_views.py rejects the moved and the renamed pin, the short hold arcs at s_equ_tvalid, the rst_n arc that counts the clock latency and the model without scan_en arcs

Every other own check passed as in run 25 (floorplan, Vt, clock, spares
placed and final with their rejection tests, scan shift of each routed
netlist, base layers, the 2.0 floorplan record, four-state), and each
configuration's record check compared its figures with ``runs/signoff.csv``
of run 26 and passed (18 of 18 items). The whole list is in
``runs/reports/27-release-verdict.txt``. The four ``--release`` runs took 11
to 13 minutes each, 47 minutes 8 seconds in all::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's ``sdc`` and ``slack`` checks of all four configurations passed
with ``scan_en`` timed in ``shift``, and its hold check in ``shift`` read
+12.5 ps (release 2.0's layout) and +11.5 ps (compact) at FF, on the same
functional pair as in ``func``, not on ``scan_en``.

``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``, ran
before this run: ``make ci``, every step passed, in 13 minutes 4 seconds.
CI placed both outlines with their floorplan and spare checks, compared
release 2.0's macros, pins and grid with their record, and ran the early
check of all four configurations with the new ``shift`` constraints. The
release run, from the clone to the fourth ``--release`` verdict, took 1 hour
48 minutes 50 seconds.
