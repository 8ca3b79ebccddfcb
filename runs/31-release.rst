Run 31: release 2.3
===================

Release 2.3 is commit ca91979. We cloned it into an empty folder beside the
project, so that sign-off's lock check finds the locked limits and bench,
with ``build/`` a link to an empty cache folder, and ran ``make signoff``
there with an empty environment but ``PATH``. From this release on
``make signoff`` applies the release bars (``--release``), so the one run
gives the release verdicts. Every stage was rebuilt from the RTL: synthesis
at 909 ps, both layouts from the floorplan to the views, the whole sign-off
of the four configurations, and each layout's own checks. It took 50 minutes
53 seconds on 8 threads. Both routed DEFs equal run 30's (SHA-256
8981f8e382bb... for release 2.0's outline, 7d60eab7711c... for the compact
one), so every layout figure of run 30 holds for the release.

The verdicts::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tauranga_dre_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each configuration's record check compared its figures with
``runs/signoff.csv`` of run 30 and passed (18 of 18), and the lock check
found the 11 locked files unchanged. Every own check of both layouts passed
with its rejection test: floorplan, Vt, clock (with the SRAM pins' lead and
edge), spares placed and final, the views' read-back at both grades and in
``shift``, scan shift of every chain of each routed netlist, the base layers,
release 2.0's floorplan record and the four-state runs. The list is in
``runs/reports/31-release-verdict.txt``. Power on the workload is 51.765 and
53.784 mW (release 2.0's outline, 1.0 and 1.1 GHz) and 51.750 and 53.767 mW
(compact), setup +185.9, +94.9, +175.2 and +84.2 ps at SS, and hold +12.2 ps
at FF in every configuration.

``.ci/run`` on a clean clone of commit 5f98777, which holds the release's
RTL, flow and checks before its documents, passed every step in 25 minutes
40 seconds with an empty ``HOME``, while sign-off's record runs used the
machine beside it. It ran ``gate-closed`` and ``check-gate-open`` for the
first time.

Two mutants of run 30 were emulated afterwards in a copy of the RTL that was
not committed: with the bin files' read-gate register tied open (mutant 17)
``make check-gate-open`` failed on both read pins, open without an access in
66,960 cycles, and with the write-gate register tied open (control mutant 95
of the seed-2 draw) on both write pins, 66,829 cycles. Mutant 18, the write
gate's clock inverted, is still seen by no test.
