Tauranga-DRE design review
==========================

The plan was reviewed against the requirements by reviewers who had no part
in it and worked concrete cases through it. A second reading of the plan added
cases S1 to S3. The plan of release 2.0, which adds the 1.1 GHz speed grade,
was reviewed by one reviewer given the requirements, the plan and the
project's records, and that review added R12 to R16. The plan of the
compact derivative of release 2.1 was reviewed the same way, which added R17
to R20, and so was the plan of release 2.2, which times every port and
models it, and added R21 to R24. The plan of release 2.3, which gates the
SRAM clocks and fixes the hold buffers at their cause, added R25 and R26.
Each row gives the
failing case, its severity, the fix that is now in place (in the
specification unless the row names another document), and the bench run
(``+case=...``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Equalization of frame ``n`` waited for fold ``n`` and used its window,
       and with one stream raced with fold ``n + 1``.
     - high
     - The stream's current window is copied into the slot at the analysis
       start. Equalization waits only for the background.
     - ``streams``, ``workload``
   * - R2
     - A registered ``m_out_tready`` sends a beat twice or halves the rate.
     - high
     - ``m_out_tready`` drives the output register's load and the FIFO read
       through one buffered net inside its 550 ps budget.
     - ``workload``; ``stalls`` with ``ready=toggle``, ``random``, ``hold``
   * - R3
     - Beats of a back-to-back frame queued behind the trailer, and a stall
       left a FIFO backlog, so latency grew.
     - high
     - ``s_equ_tready`` drops after a frame's last beat for the trailer, and
       after any output stall until the FIFO drains.
     - ``stalls`` (all three), latency check in every run
   * - R4
     - The first fold after reset filtered against unknown SRAM contents.
     - high
     - A valid flag per stream, cleared by reset, makes the first fold load
       directly. The window is the full range until then.
     - ``reset`` with ``reset=mid`` (four minimum-length resets a run);
       gate-level runs from random states and
       all ones
   * - R5
     - Stacked SRAMs needed 176 um of the 125 um west edge.
     - high
     - Bin SRAMs as a mirrored pair above the I/O strip, pyramid SRAMs side by
       side on the north edge.
     - floorplan script and the floorplan check in CI
   * - R6
     - Running sums of 5 rows a pass did not fit the 128x64 SRAM.
     - medium
     - Each pass sums 4 stored rows and the incoming one.
     - ``geometry`` (12 coarse rows cycle the row store three times, and
       a 64-band frame 16 times)
   * - R7
     - A single-rounded 2x2 average needs 17-bit line buffers.
     - medium
     - Rounded horizontal pair average stored at 16 bits, then a rounded
       vertical average, in the specification and the model.
     - ``geometry`` (odd pair sums at every level)
   * - R8
     - A short or long equalization frame misframed every later one.
     - medium
     - ``s_equ_tuser[0]`` closes an open frame, extra beats are dropped, both
       are flagged, and the frame store is flushed with the reset.
     - ``errors``
   * - R9
     - ``NUM_SEGMENTS`` set after the outline moved utilization to 58%.
     - medium
     - The outline is derived from the synthesis at the chosen value, and
       again at RTL freeze.
     - floorplan check (utilization) at first placement
   * - R10
     - Nothing held SLVT to 28%.
     - medium
     - Synthesis maps LVT and RVT only. SLVT enters by swaps, and a script
       counts it at every stage.
     - floorplan check (SLVT share) in CI
   * - R11
     - Consecutive pixels in one bin SRAM word relied on the macro's
       read-during-write behaviour.
     - medium
     - The whole written word is forwarded on a word match.
     - ``bins``, with an SRAM model that returns unknown data on that
       collision
   * - S1
     - Frame ``n`` on ``s_equ`` one line short: the start of ``n + 1`` was
       accepted at once, with no cycle for the trailer and no final
       background, so all of ``n + 1`` left late.
     - high
     - After every line end ``s_equ_tready`` is low until the waiting beat has
       been seen. A start then closes the frame, the trailer is sent, and the
       start is accepted once its background is final. A start inside a line
       is not a start.
     - ``errors``, latency check
   * - S2
     - A short analysis frame had no defined end and could hang both streams
       or misalign later frames.
     - high
     - A start closes the open analysis frame, which is finished from its
       complete bands and flagged. Beats outside a frame are dropped.
     - ``errors``
   * - S3
     - It was not stated whether a configuration packet applies to its
       ``tid``'s stream or to the next frame of any stream.
     - medium
     - ``tid`` is ignored on configuration beats. Settings apply from the next
       frame of any stream and persist.
     - ``config``
   * - R12
     - The plan let the latency grow from 16 to 18 cycles. A chip that swaps
       release 1.2 for 2.0 with its overlay mixer set for 16 would draw every
       overlay late, while the bench (constant, at most 18) passed.
     - high
     - The latency stays exactly 16 at both grades, locked as min = max = 16
       in the 1.1 GHz limits.
     - the locked latency goal and the bench's constant-latency check, in the
       sign-off of both grades (run 20)
   * - R13
     - The bench runs at 1.0 ns, and sign-off's power check needs the
       workload's clock within 1% of the mode's period, so power failed at
       909 ps and its drop went unmeasured.
     - high
     - The 1.1 GHz configuration runs its own workload at 909 ps. The design
       description stays at 1.0 ns.
     - power and IR drop passing in the sign-off of both grades (run 20:
       74.60 and 78.87 mW, 2.03% and 2.16%)
   * - R14
     - The lock now holds the 1.1 GHz limits and the release 1.2 bench, so an
       older release's commit fails its lock check beside it.
     - medium
     - The README says how an older release is signed off again, with only
       its own locked limits beside it.
     - recorded rebuild of 38a1478 (run 21)
   * - R15
     - Port budgets as shares of 909 ps assumed a faster stream switch. With
       its fixed delays ``m_out_tready`` stood at about -23 ps, while sign-off
       at the shares passed.
     - medium
     - The budgets stay at 450, 500 and 550 ps in both grades' limits, and
       one ``func`` SDC takes the period as a variable.
     - sign-off's port and slack checks of ``tauranga_dre_1100``, and the
       views' port table of each grade (run 20)
   * - R16
     - The starting gap left out the flow's setup margin. At 909 ps the worst
       path needed about 66 ps, not 36, and dropping the margin left no room
       for a spare gate.
     - medium
     - The margin is derived again (75 ps, specification, section Setup
       margin), and the levers were judged against the gap plus the margin.
     - placed and routed timing reports against the margin (runs 17 to 20)
   * - R17
     - The chip's bumps keep a 43.2 um pitch per rail, so at most 28 pads land
       on the derivative's die against 36. With the arrays of release 2.0,
       10 ``VSS`` pads carry 11.3 mA each at 1.1 GHz against 6.26 mA, and
       the measured 2.16% scales to about 3.2%, over the 3% limit.
     - high
     - ``VSS`` takes the array of 18 pads, with a column in the bins channel,
       and ``VDD`` the array of 10 (``flow/outlines/compact.toml``,
       ``signoff/tauranga_dre_compact.feed.toml``). With one ``VDD`` strap
       under each pad the first compact layout still dropped 3.44% on
       ``VDD`` (run 23), so the M8 and M9 pitch is halved to 5.4 um, which
       puts three straps of its rail under every pad. M5 to M7 keep theirs.
       The integration notes give the feed points.
     - sign-off's ``ir`` check of both derivative configurations (1.89% on
       ``VDD`` and 1.04% on ``VSS`` at 1.1 GHz, run 24)
   * - R18
     - Channels narrowed to their track need alone left no rows beside the
       SRAMs (the box channel 4.31 um wide), while the box filter's logic is
       planned in front of its SRAM and the check asked 5 um in front of
       every pin edge.
     - medium
     - Each narrowed channel is its track need plus the two 2.16 um row
       halos (pyramid 13.01, fold 12.66, box 8.63 um), which leaves 28.50 um
       between the SRAM groups. The check asks 8.6 um in front of every pin
       edge, by the same rule.
     - the floorplan check of the compact placement in CI, which also counts
       the logic cells in front of every pin edge (371 in front of the box
       filter's SRAM in run 24)
   * - R19
     - With only the outline changed, the floorplan script stops on its own
       rules, and sizing the channels from pin counts for every outline would
       move the 2.0 SRAMs and break the base layers of a metal fix on
       release 2.0.
     - medium
     - One settings file per outline holds every figure that follows from
       it, ``OUTLINE`` picks the file, and the 2.0 file keeps release 2.0's
       values.
     - the CI comparison of the 2.0 placed design's macros, pins and grid
       with its record, and the release run's routed DEF of the 2.0 layout
       equal to release 2.0's
   * - R20
     - The 2.0 lattice of 14.04 um reaches about its pitch before the spread
       of an island, over the 14 um that the 75 ps margin covers, and on the
       compact floorplan it left logic about 21 um from a spare in the slot
       channels.
     - low
     - The islands keep their cell types on a 12 um lattice, and islands
       are added where logic lies more than 12 um from every island. The
       spare check holds every logic cell within 14 um of a spare of each
       type.
     - the spare check of the compact placement and final layout in CI and
       ``make signoff`` (12.1 to 13.0 um in run 24)
   * - R21
     - With its case analysis gone, the ``shift`` model has setup and hold
       arcs on ``scan_en`` that the ``func`` model, written with ``scan_en``
       at 0, lacks. The model merge refused them, so the views of both
       layouts could not be written.
     - high
     - The merge carries over every timing group that only the ``shift``
       model has, with its table template under a name of its own, and says
       how many (two on ``scan_en`` in each layout). The read-back holds
       ``scan_en`` among the budgeted ports (integration notes).
     - the views of both layouts read back at both grades and in ``shift``
       with ``scan_en`` in the port table (run 26), and the read-back's
       rejection of a model without the ``scan_en`` arcs
   * - R22
     - Once free in ``shift``, ``scan_en`` matched no sign-off port entry
       with an input budget, so the ``sdc`` check of all four configurations
       would fail.
     - medium
     - The shared sign-off settings give ``scan_en`` a ``shift`` entry of
       0 to 45% of the period. The locked limits are unchanged.
     - the ``sdc`` and ``slack`` checks of all four configurations (runs 26
       and 27)
   * - R23
     - The scan-enable tree is kept as built after stitching, so repair has
       no hold lever on it, and no report gave hold at its loads.
     - medium
     - Before the constraints changed, one timer run on each routed layout
       read setup at SS and hold at FF at all 13,518 loads with ``scan_en``
       free in ``shift`` (``make port-report``). The worst hold is +110.5 ps
       in release 2.0's layout and +111.1 ps in the derivative, so no ECO
       was needed and both routed DEFs stay.
     - the report excerpts in run 26, and sign-off's hold check in
       ``shift`` (run 27)
   * - R24
     - An ``rst_n`` arc written from the bound as data delay plus setup was
       expected to land about 30 ps below the netlist, if the 30 ps setup
       uncertainty made up the difference between the gap and the mean
       insertion.
     - medium
     - Measured first (run 26): the netlist's bound takes the data delay and
       the synchronizer's setup time (12.1 ps at SS) and no uncertainty. The
       gap is the synchronizer's early clock arrival as the model sees it,
       without the driving cell, and not the registers' mean arrival. The
       arc is now measured on the bound itself at every transition of its
       table (integration notes).
     - the read-back's ``rst_n`` row in both layouts at both grades (0.2 and
       0.4 ps below the netlist, run 26), and its rejection of a model whose
       ``rst_n`` arc counts the latency
   * - R25
     - The plan put the wrapper's ``ICGx2``, an RVT cell that repair cannot
       resize, in place of the ``BUFx12f`` beside each SRAM. Into the 25 fF
       clock pin it takes about 110 ps at SS and 47 ps at FF against the
       buffer's 35 and 18 ps, and nine of the ten SRAMs already come 10 to
       40 ps behind their aim. At FF their lead would fall to about -4 to
       +11 ps against 58 ps of input hold with the uncertainty, and about
       1,199 SRAM inputs would need delay cells.
     - high
     - The SRAM gates are ``ICGx8DC_ASAP7_75t_L`` (about 37 ps at SS and
       19 ps at FF into 25.5 fF) through the wrapper ``dre_clock_gate_x8``
       (commit 4845dc1). Each is placed beside its pin where the
       ``BUFx12f`` stood and hung on a tap through a ``BUFx8``, aiming at
       the 75 ps lead as before. The 161 SRAM-input hold buffers of release
       2.0's layout stay unless another lever gives those SRAMs an earlier
       clock.
     - the clock report's lead and edge at every SRAM clock pin at SS and
       FF in both layouts, and the hold buffers by group (run 30)
   * - R26
     - Release 2.0's outline kept the ECO's hold-repair setup guard at 0,
       because its layout had to rebuild unchanged. Rebuilt from the new
       netlist, its ``m_out_tready`` group at +79.1 ps needs 25 to 30 ps of
       hold delay at FF, and in four of seven trial layouts (runs 18 and 19)
       repair put that delay on the trunk and left the group 20 to 35 ps
       under the 75 ps margin.
     - medium
     - Release 2.0's outline takes the derivative's 75 ps setup guard in
       the ECO's hold repair, and its spare rule (a spare of each type
       within 14 um of every logic cell). The derivative's ``s_equ_tvalid``
       endpoint at +73.6 ps is closed or listed again with its figure.
     - the setup report by group at 909 ps in both layouts, held against
       the 75 ps margin (run 30)
