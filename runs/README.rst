Runs
====

Every run that decided something, with the commit it ran on. Timing is at the
slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% derates and 30 ps
setup uncertainty; before the clock tree, clocks are ideal. From run 17 on,
the period is the 909 ps of the 1.1 GHz grade, at which the layout is
closed. Cells are placed standard cells without taps and fill. A dash is a
figure that the stage does not give or that the run did not read.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``NUM_SEGMENTS``
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - SLVT
   * - 1 `synthesis sizing <01-synthesis-sizing.rst>`_
     - working copy after b8a7832
     - 16, 32, 48
     - synthesis
     - \+2.1, +5.8, -1.9 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 6,374, 7,424, 8,425
     - 40,266, 45,720, 50,453
     - 0%
   * - 2 `first placements <02-first-placement.rst>`_
     - working copy before 9ef4390
     - 32
     - placement
     - +24.9
     - 0
     - \-
     - \-
     - \-
     - \-
     - 48,633
     - 3.0%
   * - 3 `sizing by placement <03-sizing.rst>`_
     - 9ef4390
     - 32
     - placement
     - +28.4
     - 0
     - \-
     - \-
     - \-
     - 8,635
     - 48,247
     - 3.8%
   * - 4 `sizing by placement <03-sizing.rst>`_
     - 9ef4390
     - 31
     - placement
     - +25.9
     - 0
     - \-
     - \-
     - \-
     - 8,539
     - 48,105
     - 4.1%
   * - 5 `sizing by placement <03-sizing.rst>`_
     - 9ef4390
     - 30
     - placement
     - +32.4
     - 0
     - \-
     - \-
     - \-
     - 8,467
     - 47,466
     - 4.3%
   * - 6 `scan-enable tree kept <06-scan-enable-tree.rst>`_
     - 46c068b
     - 31
     - placement
     - +30.5
     - 0
     - \-
     - \-
     - \-
     - 8,584
     - 48,349
     - 3.7%
   * - 8 `first whole sign-off <08-signoff.rst>`_
     - working copy of the flow after 46c068b (layout 1)
     - 31
     - GDS, whole sign-off FAIL
     - +29.2
     - 0
     - +3.9
     - 0
     - 590
     - 8,890
     - 51,691
     - 2.6%
   * - 9 `whole sign-off <08-signoff.rst>`_
     - db2b662
     - 31
     - GDS, SIGNOFF PASS
     - +32.0
     - 0
     - +4.0
     - 0
     - 0
     - 8,990
     - 52,924
     - 3.1%
   * - 10 `mutants and start timing <10-mutants.rst>`__
     - 63d58b5
     - 31
     - function groups only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 11, attempt 1 `chains in clock order <11-hold-closure.rst>`__
     - da43713
     - 31
     - GDS, sign-off slack
     - +23.6
     - 0
     - +4.4
     - 0
     - \-
     - 8,781
     - 50,117
     - 2.9%
   * - 11, attempt 2 `hold margin 18 ps <11-hold-closure.rst>`__
     - flow of 875273a without the ECO stage
     - 31
     - GDS, sign-off slack
     - +20.2
     - 0
     - +11.0
     - 0
     - \-
     - 8,801
     - 50,337
     - 2.9%
   * - 11, attempt 3 `ECO on run 9's layout <11-hold-closure.rst>`__
     - ECO stage of 875273a at a 12 ps margin, layout of db2b662
     - 31
     - GDS, sign-off slack and layout checks
     - +32.0
     - 0
     - +10.9
     - 0
     - 0
     - \-
     - 53,080
     - 3.1%
   * - 11 `whole sign-off <11-hold-closure.rst>`__
     - 63d58b5
     - 31
     - GDS, SIGNOFF PASS
     - +20.2
     - 0
     - +14.7
     - 0
     - 0
     - 8,801
     - 50,337
     - 2.9%
   * - 12 `release 1.0 <12-release.rst>`__
     - 21a2742, clean clone
     - 31
     - GDS, SIGNOFF PASS, ``--release`` PASS
     - +20.2
     - 0
     - +14.7
     - 0
     - 0
     - 8,801
     - 50,337
     - 2.9%
   * - 13, attempts 1 to 8 `spares and interfaces <13-spares-and-interfaces.rst>`__
     - working copies between 1d81ca4 and e4d09c8
     - 31
     - GDS, flow's report (attempt 1 whole sign-off PASS)
     - +17.5 to +55.6
     - 0
     - +14.0 to +15.3
     - 0
     - \-
     - \-
     - 51,358 to 54,045
     - 2.4 to 3.6%
   * - 13 `spares and interfaces <13-spares-and-interfaces.rst>`__
     - e4d09c8 (view check of 3eac08f)
     - 31
     - GDS, SIGNOFF PASS
     - +55.3
     - 0
     - +12.9
     - 0
     - 0
     - 8,887.5
     - 51,275
     - 2.9%
   * - 14 `release 1.1 <14-release.rst>`__
     - 244be4e, clean clone
     - 31
     - GDS, SIGNOFF PASS, ``--release`` PASS
     - +55.3
     - 0
     - +12.9
     - 0
     - 0
     - 8,887.5
     - 51,275
     - 2.9%
   * - 15 `metal fix <15-metal-fix.rst>`__
     - 6644f09
     - 31
     - metal fix on run 13's layout, GDS, SIGNOFF PASS (base and fix)
     - +55.3
     - 0
     - +12.9
     - 0
     - 0
     - 8,887.5
     - 51,275
     - 2.9%
   * - 16 `release 1.2 <16-release.rst>`__
     - 38a1478, clean clone
     - 31
     - GDS, SIGNOFF PASS and ``--release`` PASS, base and fix
     - +55.3
     - 0
     - +12.9
     - 0
     - 0
     - 8,887.5
     - 51,275
     - 2.9%
   * - 17 `first layout at 909 ps <17-first-layout-909.rst>`__
     - 50a65db
     - 31
     - GDS and views; sign-off's slack and clock checks
     - +53.4
     - 0
     - +13.6
     - 0
     - \-
     - 9,000.8
     - 52,475
     - 4.5%
   * - 18 `taps, fence, margin <18-taps-fence-margin.rst>`__
     - 50a65db, one setting changed in each of five trials
     - 31
     - GDS and views; sign-off's slack and clock checks
     - +51.2 to +80.9
     - 0
     - +13.0 to +13.5
     - \-
     - \-
     - 8,959.6 to 9,029.9
     - 52,010 to 52,616
     - 4.6 to 7.1%
   * - 19 `hold buffers <19-hold-buffers.rst>`__
     - four trials on run 18's trial e; the third is f192924
     - 31
     - GDS and views; sign-off's slack and clock checks
     - -148.4 to +82.3
     - \-
     - +11.6 to +12.5
     - \-
     - \-
     - 8,891.0 to 9,564.0
     - 51,195 to 58,132
     - 5.3 to 9.3%
   * - 20 `release 2.0 layout <20-release-layout.rst>`__
     - e77dd77 (views 5c851b0)
     - 31
     - GDS, whole sign-off of both grades, figures recorded
     - +82.3 (+173.3 at 1.0 ns)
     - 0
     - +12.5
     - 0
     - 0
     - 8,903.1
     - 51,338
     - 7.6%
   * - 21 `release 1.2 again <21-release-1.2-again.rst>`__
     - 38a1478, clean clone beside its own limits
     - 31
     - GDS, SIGNOFF PASS (base and fix)
     - +55.3 (at 1.0 ns)
     - 0
     - +12.9
     - 0
     - 0
     - 8,887.5
     - 51,275
     - 2.9%
   * - 22 `release 2.0 <22-release.rst>`__
     - e18799c, clean clone
     - 31
     - GDS, SIGNOFF PASS and ``--release`` PASS at both grades
     - +82.3 (+173.3 at 1.0 ns)
     - 0
     - +12.5
     - 0
     - 0
     - 8,903.1
     - 51,338
     - 7.6%
   * - 23 `first compact layouts <23-compact-first-layout.rst>`__
     - working tree between 2a7dc9f and 313057c
     - 31
     - GDS of the compact outline, drop check
     - +59.5
     - 0
     - \-
     - 1 edge, then 0
     - \-
     - 9,048.2
     - 52,717
     - 7.1%
   * - 24 `compact layout closed <24-compact-closure.rst>`__
     - 313057c
     - 31
     - GDS of the compact outline, whole sign-off at both grades, figures recorded
     - +78.0 (at 909 ps)
     - 0
     - +11.5
     - 0
     - 0
     - 9,065.0
     - 52,966
     - 6.9%
   * - 25 `release 2.1 <25-release.rst>`__
     - 82759df, clean clone
     - 31
     - both layouts' GDS, SIGNOFF PASS and ``--release`` PASS for all four configurations
     - +82.3 and +78.0 (at 909 ps)
     - 0
     - +12.5 and +11.5
     - 0
     - 0
     - 8,903.1 and 9,065.0
     - 51,338 and 52,966
     - 7.6% and 6.9%
   * - 26 `every port timed <26-every-port-timed.rst>`__
     - 214db21 to b2bc89e, working tree
     - 31
     - ``scan_en`` loads of both routed layouts timed, views written again with the measured ``rst_n`` arc and read back, whole sign-off of the four configurations recorded
     - +82.3 and +78.0 (at 909 ps)
     - 0
     - +12.5 and +11.5
     - 0
     - 0
     - 8,903.1 and 9,065.0
     - 51,338 and 52,966
     - 7.6% and 6.9%
   * - 27 `release 2.2 <27-release.rst>`__
     - c3deef0, clean clone
     - 31
     - both layouts' GDS, SIGNOFF PASS and ``--release`` PASS for all four configurations
     - +82.3 and +78.0 (at 909 ps)
     - 0
     - +12.5 and +11.5
     - 0
     - 0
     - 8,903.1 and 9,065.0
     - 51,338 and 52,966
     - 7.6% and 6.9%
   * - 28 `power before the SRAM gates <28-power-before.rst>`__
     - e89396a, on run 26's routed layouts and sign-off outputs
     - 31
     - power by group, unit and SRAM of both layouts at both grades, SRAM clock pin accesses on the workload, hold buffers by cause
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 29 `configuration copies held by the clock tree <29-config-gate-taps.rst>`__
     - 1abc342 and 1ab327c, on release 2.2's netlist
     - 31
     - both layouts routed, sign-off's slack and clocks only
     - +91.9 and +72.3 (at 909 ps)
     - 0
     - +10.9 and +6.5
     - 0
     - 0
     - 8,940.0 and 8,986.2
     - 51,180 and 51,818
     - 11.1% and 7.3%
   * - 30 `release 2.3 layouts <30-release-2.3-layouts.rst>`__
     - 5f98777
     - 31
     - both layouts rebuilt with gated SRAM clocks, GDS and views read back, whole sign-off of the four configurations recorded
     - +94.9 and +84.2 (at 909 ps)
     - 0
     - +12.2 and +12.2
     - 0
     - 0
     - 9,019.0 and 9,082.5
     - 52,283 and 52,874
     - 5.6% and 7.6%
   * - 31 `release 2.3 <31-release.rst>`__
     - ca91979, clean clone
     - 31
     - both layouts' GDS, SIGNOFF PASS with the release bars for all four configurations
     - +94.9 and +84.2 (at 909 ps)
     - 0
     - +12.2 and +12.2
     - 0
     - 0
     - 9,019.0 and 9,082.5
     - 52,283 and 52,874
     - 5.6% and 7.6%
   * - 32 `hand-off figures <32-hand-off-figures.rst>`__
     - dfba931, on run 31's layouts
     - 31
     - Vt mix with and without spares, power without the assumed SRAM part, throughput against the biplane load; the model merge on bad pairs
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,019.0 and 9,082.5
     - 52,283 and 52,874
     - 5.6% and 7.6%
   * - 33 `whole frames <33-whole-frames.rst>`__
     - 924c073, clean clone; RTL of ca91979
     - 31
     - whole 2,048 x 2,048 frames against the model in the simulator and in Verilator, every beat equal; a 64-band frame in the bench's ``geometry`` case
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 34 `SRAM clock checks <34-sram-clock-checks.rst>`__
     - 5bf211f, clean clones and its working tree
     - 31
     - synthesis (netlist byte-equal to release 2.3's); RTL clock checks with each assertion failing once; both mutant draws
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 46,018 (synthesis)
     - \-
   * - 35 `release 2.4 <35-release.rst>`__
     - 5bf211f, clean clone
     - 31
     - both layouts' GDS, equal to run 30's; SIGNOFF PASS with the release bars for all four configurations
     - +94.9 and +84.2 (at 909 ps)
     - 0
     - +12.2 and +12.2
     - 0
     - 0
     - 9,019.0 and 9,082.5
     - 52,283 and 52,874
     - 5.6% and 7.6%
   * - 36 `reset on a chain <36-reset-on-chain.rst>`__
     - 99b7b47 (flow of abec8a9)
     - 31
     - both layouts rebuilt with the synchronizer's second stage a scan flop, scan capture test before and after, whole sign-off of the four configurations recorded
     - +96.2 and +86.3 (at 909 ps)
     - 0
     - +11.8 and +12.2
     - 0
     - 0
     - 8,997.8 and 9,046.5
     - 51,877 and 52,710
     - 8.0% and 6.7%
   * - 37 `release 2.5 <37-release.rst>`__
     - 907c012, clean clone
     - 31
     - both layouts' GDS, equal to run 36's; SIGNOFF PASS with the release bars for all four configurations
     - +96.2 and +86.3 (at 909 ps)
     - 0
     - +11.8 and +12.2
     - 0
     - 0
     - 8,997.8 and 9,046.5
     - 51,877 and 52,710
     - 8.0% and 6.7%
   * - 38 `closed at once <38-closed-at-once.rst>`__
     - 5285f6e (working tree), 1adad52
     - 31
     - bench in the simulator on the RTL and on a copy with the fold copy's enable inverted, on the cases before and after the errors case's new frames; port fault target and its rejection
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 39 `release 2.6 <39-release.rst>`__
     - 47917d4, clean clone
     - 31
     - both layouts' GDS, equal to run 36's; SIGNOFF PASS with the release bars for all four configurations, the errors case's new frames in the bench
     - +96.2 and +86.3 (at 909 ps)
     - 0
     - +11.8 and +12.2
     - 0
     - 0
     - 8,997.8 and 9,046.5
     - 51,877 and 52,710
     - 8.0% and 6.7%
