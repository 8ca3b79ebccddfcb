Run 39: release 2.6
===================

Release 2.6 is commit 47917d4. It holds release 2.5's RTL and layout flow,
the errors case's frame closed at once by the next start, the port fault
copy and its targets in CI, and run record 38. We cloned it into an empty
folder beside the project, with ``build/`` an empty folder, and ran ``make
signoff`` there with an empty environment but ``PATH`` and an empty
``HOME``. Every stage was rebuilt from the RTL: synthesis at 909 ps, both
layouts from the floorplan to the views, the whole sign-off of the four
configurations with the release bars, and each layout's own checks. It took
54 minutes 35 seconds on 8 threads; for its first 16 minutes CI ran beside
it (see below).

The verdicts::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist is byte-equal to release 2.3's (SHA-256
d810104752a0...), and both routed DEFs equal run 36's (6e978dd1c350... for
release 2.0's outline, 17587cab9c65... for the compact one), so every
layout figure of run 36 holds for release 2.6, as each configuration's
record check found (18 of 18 figures within their tolerance of
``runs/signoff.csv``). Every own check of both layouts passed with its
rejection test, scan shift and scan capture on both routed netlists among
them (``runs/reports/39-release-verdict.txt``).

Sign-off's bench ran the errors case with its new frames in its twelve
runs and passed 15 of 15 items in each configuration. The function groups
give the same figures as in run 37 in all four configurations: mutants 27
of 30 (21, 26 and 29 set aside) and 19 of 20 in control logic, with
survivors 2, 10, 16 and control 91, lines 1,289 of 1,291 (99.85%) and
branches 581 of 584 (99.49%). The new frames cover no line or branch that
the other cases left uncovered. The mutant checks took 8 to 11 minutes a
configuration. Not run here: any chip-level timing or drop with the views,
as for the earlier releases.

``.ci/run`` on a clean clone of commit 1adad52, which holds the release's
code, passed every step in 15 minutes 53 seconds with an empty ``HOME`` and
an empty environment but ``PATH``, ``port-faults`` (1,912 mismatched output
beats on the fault copy) and ``port-faults-bad`` among them. The commit
after it, the release, adds only run record 38 and the README's lines on
the port fault runs.
