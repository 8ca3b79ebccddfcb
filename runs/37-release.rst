Run 37: release 2.5
===================

Release 2.5 is commit 907c012. It holds the scan swap and capture test of
run 36 and the sign-off record of its layouts. We cloned it into an empty
folder beside the project, with ``build/`` a link to an empty cache folder,
and ran ``make signoff`` there with an empty environment but ``PATH``.
Every stage was rebuilt from the RTL: synthesis at 909 ps, both layouts from
the floorplan to the views, the whole sign-off of the four configurations
with the release bars, and each layout's own checks. It took 87 minutes
7 seconds on 8 threads, with nothing else running beside it but reading.

The verdicts::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist is byte-equal to release 2.3's (SHA-256
d810104752a0...), and both routed DEFs equal run 36's (6e978dd1c350... for
release 2.0's outline, 17587cab9c65... for the compact one), so every
layout figure of run 36 holds for release 2.5: setup +187.2, +96.2, +177.3
and +86.3 ps at SS, hold +11.8 ps at FF in release 2.0's outline and
+12.2 ps in the compact one, and power on the workload 51.824, 53.849,
51.748 and 53.766 mW, as each configuration's record check found (18 of 18
figures within their tolerance of ``runs/signoff.csv``). Every own check of
both layouts passed with its rejection test, the scan capture test on both
routed netlists among them (``runs/reports/37-release-verdict.txt``).

The function groups give the same figures in all four configurations, and
the same as release 2.4's, since the RTL and bench did not change: mutants
27 of 30 (21, 26 and 29 set aside) and 19 of 20 in control logic, with
survivors 2, 10, 16 and control 91, lines 1,289 of 1,291 (99.85%) and
branches 581 of 584 (99.49%).

The run took 30 minutes longer than run 35. The mutant checks took 12 to
17 minutes a configuration, and the cause of the longer run was not looked
into. Not run here: any chip-level timing or drop with the views, as for
the earlier releases.

``.ci/run`` on a clean clone of commit e0a4eb7, which holds the release's
code and its documents, passed every step in 19 minutes 53 seconds with an
empty ``HOME`` and an empty environment but ``PATH``, the scan capture test
and its rejection test among them. The commit after e0a4eb7 adds only this
paragraph.
