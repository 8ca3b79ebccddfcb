Run 15: the CFG_IGNORED metal fix
=================================

Release 1.2 reports configuration writes to unlisted addresses in the
trailer (T0 bit 22, ``CFG_IGNORED``), and makes the change in the metal
layers of the 1.1 layout alone. The specification gives the rule (section
Output and trailer), the reason (section RTL freeze) and the way the fix is
made (section Metal fix of release 1.2). This run is ``make signoff`` on
commit 6644f09 with 8 threads, with the documents of the release being
written meanwhile: it rebuilt the 1.1 layout from rtl/ and the frozen flow,
ran the fix on it, and signed off both, each with its own configuration.

Base
----

The base is the layout of release 1.1, rebuilt from the committed RTL and
scripts. Its routed DEF equals run 13's (SHA-256 4a327ad732de...). rtl/,
model/, tb/ and tests/ stay at 1.1: the RTL change and the tests' change are
two patches in eco/cfg_ignored/, which make applies to a copy in
``build/cfg_ignored/src``. The copy is synthesized only for the equivalence
checks. Sign-off's configuration of the base, signoff/tauranga_dre.toml,
judges the base layout with the 1.1 bench as before. The fix has its own,
signoff/tauranga_dre_cfg_ignored.toml, with the same locked limits.

Bench and tests
---------------

The model computes the flag from the order of ``s_ana``: an unlisted write
sets it, and the next start beat hands it to its frame and clears it. The
new generated case ``ignored`` runs 13 frames of 64 x 32 with writes to 0x06,
0x3F, 0x5F, 0x9F, 0xDF and 0xFF, alone and among writes to listed registers
(0x05 and 0x5E among them): in mid-frame, queued behind a start that waits,
just before a frame's last beat, between frames and inside a frame that a
start closes early. Frames 5 and 7 see no write at all, and frame 2 sees
listed writes only, one of them with 0x06 in bits 31 to 24. The flag is set
in frames 1, 3, 4, 6, 8, 10 and 11. The bench already compared every output
beat in full, trailers included. The mid-run resets of the reset runs now
include one that falls between an unlisted write and the next start beat,
so that the checked case starts with that write pending.

On the 1.1 RTL the case fails, and on the 1.2 RTL it passes::

    1.1 RTL  ignored: output: 13364 of 13364 beats received, 7 mismatched, 0 extra
             checks: 7 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 0 start timing, 0 run errors
             BENCH FAIL   (first: output beat 2052 expected tdata 400001, got 000001)
    1.2 RTL  ignored: output: 13364 of 13364 beats received, 0 mismatched, 0 extra
             BENCH PASS

The seven mismatches are the T0 beats of the seven flagged frames. The
``config`` case fails on the 1.1 RTL too, on one T0 beat, since it writes an
unlisted address. The fix's sign-off configuration holds this as a fault:
it plants the 1.1 RTL in a copy of the project, and the bench must fail.

The bins case's large frame is now 2048 x 256, with even pixels in bins 2
and 4 and odd pixels in bins 1 and 3, so that each of the four lanes of the
histogram SRAM word (bin mod 4) gets 2**17 counts. The second fold of that
stream reads 99.9% as its high percentile, where a lost bit 17 of the prior
moves the percentile by about 100 counts. On scratch copies of the RTL with
bit 17 of the prior forced to 0 in one lane, the new bins run failed with
565 or 566 mismatches for each of the four lanes. With the 1.1 bench and
cases the lane 0 and lane 3 faults passed.

Sign-off draws no mutant in the new lines, so 65 mutants of sign-off's kinds
were made by hand in the new logic (``config_unlisted``, ``ignored_pending``,
the slots' ``cfg_ignored`` and trailer bits 22 and 23) and each was run
through the 12 bench runs. 64 are caught, several only by the ``ignored``
case and the lost reset only by the reset runs. The one left inverts bit 0
of the address in ``config_addr[5:0] > 5``, which changes no result, since 5
is odd and bit 0 never moves an address across the bound. Line and branch
coverage of the new logic is 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 13)
     - 1.2 (this run)
   * - Mutants caught, default draw
     - 28 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
   * - Mutants caught, seed 2 (separate run)
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
   * - Hand-made mutants of the new logic
     - \-
     - 64 of 65 (the 65th equivalent)
   * - Line coverage
     - 99.84%
     - 99.84% (1,243 of 1,245)
   * - Branch coverage
     - 99.28%
     - 99.29% (556 of 560)

The survivors are those of 1.1 (3, 10, 91 and 101, and 24 and 91 of seed 2),
as the run record "Run 10: start timing and the fold's second lane"
describes. The bench's 12 runs are at sign-off's limit, so the seed-1 run of
``+case=reset +reset=mid`` gave way to ``+case=ignored +reset=mid``. The
bins run now holds 269,426 analysis beats, 90% of the bench's limit of
300,000 a case.

The fix
-------

eco/cfg_ignored/fix.tcl reads the routed 1.1 database, maps the 23 gates of
the fix's logic and its three registers onto idle spares, joins them to the
base, and routes the touched nets, in 17 s of the router's time. The 26 spares come from 11
islands and lie 4.0 to 25.5 um (mean 10.1 um) from the places
that their signals ask for. The farthest are the two ``NOR2x1`` and the
``NAND2x1`` of the address decode, since the islands next to the beat
register hold one of each. The fix adds 434.2 um of wire in 27 nets of its
own, and sign-off counts 66 nets routed again, the tie nets and the joined
base nets included.

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Leaf net (distance)
     - Clock at SS, late (ps)
     - Chain, ahead of
   * - ``u_config.ignored_pending``
     - ``spare_10_02_sdfhx1_1``
     - ``clknet_leaf_60_clk`` (3.6 um)
     - 300.2; launched by ``frame_start`` at 295.3
     - ``u_config.g_pending[1].start_register[2]`` (303.7)
   * - ``u_config.g_slot[0].cfg_ignored``
     - ``spare_11_01_sdfhx1_1``
     - ``clknet_leaf_139_clk`` (0.5 um)
     - 303.8; launched by ``ignored_pending`` at 300.2
     - ``u_equalizer.u_curve_odd.offset_9[14]`` (303.8)
   * - ``u_config.g_slot[1].cfg_ignored``
     - ``spare_11_03_sdfhx1_1``
     - ``clknet_leaf_68_clk`` (1.3 um)
     - 296.1; launched by ``ignored_pending`` at 300.2
     - ``u_equalizer.u_curve_even.bg_7[11]`` (296.5)

T0 bit 22 is clocked at 307.6 ps and launched from ``cfg_ignored`` of slot 1
at 296.1 ps, which is its worst hold path at FF (55.6 ps). The three chains
that took a register grew from 1,674 to 1,675 flops (chains 1, 3 and 4), and
the shift simulation passes through all eight.

After the first route one endpoint had less than the 14 ps hold margin at
FF: ``SI`` of ``u_config.g_pending[1].start_register[2]``, the flop behind
``ignored_pending`` in its chain, at 3.6 ps, since the new register drives it
straight from 0.5 um away and is clocked 2.8 ps earlier. The fix put the
island's ``BUFx4`` (1.4 um away) ahead of it, and the second round found
every endpoint above the margin: 18.6 ps there.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``ignored_pending`` ``D``, ``SI``
     - 458.0, 744.4
     - 32.7, 46.4
   * - slot 0 ``cfg_ignored`` ``D``, ``SI``
     - 471.2, 841.0
     - 35.0, 29.2
   * - slot 1 ``cfg_ignored`` ``D``, ``SI``
     - 515.6, 843.2
     - 33.1, 28.0
   * - ``SI`` of the three flops behind them
     - 791.6, 814.8, 863.1
     - 18.6, 35.3, 17.8
   * - ``trailer_word[22]`` ``D``
     - 387.9
     - 55.6

Hold is the same in both modes, and setup in mode ``shift`` has the period
of 10 ns (9,387.9 ps at the worst). The table is ``make fix-paths``, which
times each mode and corner in a session of its own, as sign-off does
(excerpt in runs/reports/15-fix-paths.txt).

Checks
------

``make signoff`` ran sign-off on the 1.1 base with its own configuration
and then on the fixed layout with signoff/tauranga_dre_cfg_ignored.toml, and
the project's own checks of each. It took 37 minutes 53 seconds on 8
threads, the fix stage with its final reports and GDS merge under a minute
of that. The verdict
lines are in runs/reports/15-signoff-verdict.txt::

    SIGNOFF PASS tauranga_dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    (own checks of the base: floorplan, Vt, clock, spares and their bad input, views and their three bad
    inputs, scan shift, four-state of RTL and netlist: all PASS)
    PASS  frozen       10 of 10 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 85 s
    PASS  record       18 of 18 items passed, 0 s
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
    FOURSTATE FAIL

Sign-off's ``frozen`` check compared the fixed layout with the base's DEF:
the base layers, the placement, the clock tree (spare flops apart), ports,
pins, pin order and outline are unchanged, and M8 and M9 carry the same
shapes. Its figures are the fix's own goals: 0 cells added, removed, resized
or moved, and 66 nets routed again. Its ``equiv`` check proved the fixed
netlist equal to the resynthesized 1.2 RTL, and ``rtl`` compared it with the
1.2 RTL (405 of 41,443 points on random runs, as in 1.1). The ``faults``
check planted the 1.1 RTL in a copy, and the bench failed there.

The project's own base-layer check (excerpt in
runs/reports/15-base-layers.txt) found all 135,115 components of the base in
the fixed DEF with the same master, status, place and orientation, and an
empty XOR on each of the 17 GDS layers below M1 that hold shapes, 20 layers
being empty in both. Its bad copies failed: one cell moved by a site and one
resized in the DEF, one instance moved in the GDS (non-empty XOR on 13
layers). The spare check with the fix's list (excerpt in
runs/reports/15-spares.txt) found the 27 spares wired and the 648 others
idle, tied and in place.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Release 1.2 (run 15)
   * - Setup at SS, worst
     - +55.3 ps
     - +55.3 ps
   * - Hold at FF, worst, ``func`` and ``shift``
     - +12.9 ps
     - +12.9 ps
   * - The fix's paths: setup at SS, hold at FF
     - \-
     - +387.9 ps, +17.8 ps
   * - Cells (spares and ties included)
     - 51,275
     - 51,275, the same instances; 27 spares now in use
   * - Spares idle: ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``, ``AOI21x1``, ``OAI21x1``, ``BUFx4``, ``SDFHx1``
     - 150, 75, 75, 75, 75, 75, 75, 75
     - 142, 72, 71, 73, 72, 72, 74, 72
   * - Farthest logic from an idle spare of each type
     - 23.2 to 25.1 um
     - 27.6 to 28.5 um
   * - Power at TT on the workload, leakage
     - 74.56 mW, 1.32 mW
     - 74.57 mW, 1.32 mW
   * - Vt mix
     - LVT 14.1%, RVT 83.0%, SLVT 2.9%
     - the same
   * - Scan chains
     - 1,674 (0, 1, 3, 4, 6), 1,675 (2, 5, 7)
     - 1,674 (0, 6), 1,675 (1 to 5, 7)
   * - Clock insertion at SS, skew, port skew
     - 282.1 ps, 26.6 ps, 16.7 ps
     - 282.2 ps, 26.6 ps, 16.7 ps
   * - Wire length
     - 331,862 um
     - 332,525 um
   * - Port table, netlist: ``s_ana`` setup SS / hold FF
     - 274.4 / 15.3 ps
     - 274.4 / 15.4 ps
   * - Port table, netlist: ``s_equ``, ``m_out_tready``, ``m_out``
     - 101.3 / 23.6, 68.6 / 27.0, 156.6 / 38.5 ps
     - 101.4 / 23.6, 68.6 / 27.1, 156.6 / 38.5 ps
   * - Port table, models: ``s_ana`` setup SS / hold FF
     - 273.8 / 17.6 ps (hold 2.3 ps above the netlist)
     - 273.5 / 13.7 ps (0.9 and 1.7 ps below)

The 1.1 column of the port table is the 1.1 layout's netlist as the new
read-back times it (the run-13 table gave the group worst of the models).
The fix adds 663 um of wire in all: its own 434 um and the detours of the
nets routed again.

The last own check, the four-state bench on the routed netlist of the fix,
failed: ``scan_out`` comes there from chain flops that no reset reaches, so
it is unknown in mode ``func`` by design (1,599 cycles), while every other
control output was known. The base runs that bench on the RTL and on the
synthesized netlist only, and the fix's rule now does the same with the
patched RTL and its synthesis, which passed in a separate run and in the
clean-clone run of release 1.2 (run 16).

What failed or went unchecked
-----------------------------

* The first equivalence run of the fixed netlist against the patched RTL
  ended undecided after 841 s: the three spare flops that hold the new
  registers had no partner among the synthesis hints. The equivalence job
  now names them as the registers they hold, in its own copy of the
  netlist, and the proof takes about 20 s.
* The first read-back of the fixed layout's views failed on ``scan_in`` in
  shift, 5242 against 5243 ps: the timer's JSON gives four digits, which is
  1 ps at 5 ns. The check now reads the slacks from the text reports.
* The fix pads hold with a whole ``BUFx4``. One endpoint needed it.
* The layout picture of the README marks the fix's spares, but not its
  wires.
* Releases 1.0 and 1.1 were not rebuilt again in this run. Their commits
  are unchanged, and run 14 rebuilt both.
