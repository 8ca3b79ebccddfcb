Run 35: release 2.4
===================

Release 2.4 is commit 5bf211f. It adds the SRAM clock checks of run 34 to
the RTL, and the clock fault runs and their rejection test to CI. We cloned
it into an empty folder beside the project, with ``build/`` a link to an
empty cache folder, and ran ``make signoff`` there with an empty
environment but ``PATH``. Every stage was rebuilt from the RTL: synthesis at
909 ps, both layouts from the floorplan to the views, the whole sign-off of
the four configurations with the release bars, and each layout's own checks.
It took 56 minutes 52 seconds on 8 threads, while a sign-off mutant run of
seed 2 (run 34) used four more cores in its first minutes.

The verdicts::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist is byte-equal to release 2.3's (SHA-256
d810104752a0...), and both routed DEFs equal run 30's (8981f8e382bb... for
release 2.0's outline, 7d60eab7711c... for the compact one), so every
layout figure of run 30 holds for release 2.4: setup +185.9, +94.9, +175.2
and +84.2 ps at SS, hold +12.2 ps at FF in every configuration, and power
on the workload 51.765, 53.784, 51.750 and 53.767 mW, as each
configuration's record check found (18 of 18 figures within their
tolerance of ``runs/signoff.csv``). The lock check found the 11 locked files
unchanged. Every own check of both layouts passed with its rejection test,
as in run 31 (``runs/reports/35-release-verdict.txt``).

The function groups give the same figures in all four configurations:
mutants 27 of 30 (3 set aside) and 19 of 20 in control logic, with
survivors 2, 10, 16 and control 91, lines 1,289 of 1,291 (99.85%) and
branches 581 of 584 (99.49%). Run 34 explains the moved draw and why
survivor 16, a bin file's read gate held open, is not counted as caught.

``.ci/run`` on a clean clone of commit 107f7d4, which holds the release's
code and its documents, passed every step in 12 minutes 26 seconds with an
empty ``HOME`` and an empty environment but ``PATH``, the clock fault runs
and their rejection test among them. The commits after 107f7d4 change only
documents. Not run here: any chip-level timing or drop with the views, as
for release 2.3.
