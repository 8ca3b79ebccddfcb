Run 11: hold margin at its cause, the post-route ECO, and the worst paths
=========================================================================

Run 9 (commit db2b662) signed off with hold of +4.0 ps at FF in both modes
and 4,182 hold buffers. A block's hold usually reads 4 to 6 ps worse once it
is timed inside its top, so we aimed at +10 ps in both modes with fewer
buffers, and kept setup met at SS. Three changes got there, each judged on
its own layout, and the whole sign-off of the result is run 11.

Where the hold buffers were
---------------------------

``make path-report`` (``flow/path_report.tcl``) lists the 20 worst hold paths
of a layout at FF in each mode, with sign-off's extracted parasitics, and
classes every hold buffer by the far ends of its chain. On run 9's layout
the two modes give the same list, because the scan flop's hold check on
``SI`` holds in both. Thirteen of the 20 are input ports into ``u_ana_rx``
and seven are scan hops from ``QN`` to ``SI``::

    slack    startpoint                          endpoint
         3.2 s_ana_tlast                         u_ana_rx.input_last$_DFF_P_/D
         4.3 s_ana_tvalid                        u_ana_rx.input_valid$_SDFF_PP0_/D
         6.4 scan_in[0]                          u_ana_rx.input_data[20]$_DFF_P_/SI
         7.2 u_boxfilter.hold_value[3]$_DFFE_PP_/QN  u_boxfilter.sample[8]$_DFFE_PP_/SI

    hold buffers by class
      port            190
      into SRAM        17
      from SRAM         0
      scan hop       3609
      functional      366
      total          4182

Two causes stand out. The chains were stitched by location after global
placement, before the tree existed, so 1,417 of their hops captured later
than they launched, and each such hop needed a few buffers to make up the
difference. The input ports count from the registers' mean clock arrival
with a minimum delay of 0, while the ``u_ana_rx`` input registers hang on a
late leaf, 22.7 ps after that reference at FF. Their hold buffers were
sized at global route to a 10 ps margin, and detailed routing took 12 ps of
it back: the flow's own summary read +16.8 ps on the inputs at global route
and +2.9 ps after routing.

Attempt 1: chains in clock order
--------------------------------

``flow/scan_order.tcl`` runs right after the tree is built. Each chain keeps
its flops and its ends, so the lengths (1,674 or 1,675) and the pins stay as
they were, and the synchronizer flops stay off the chains. Inside a chain the
flops are grouped by the leaf net that clocks them, the groups run east along
the lower half of the band and back west along the upper half, and inside a
group the flops follow in falling clock arrival. A hop inside a group then
never captures later than it launches::

    [INFO FLW-0941] Scan chains re-ordered by clock leaf: 1674 1674 1675 1674 1674 1675 1674 1675 flops,
      hops capturing later than launching 1417 before and 293 after, 0 buffers removed.

Hold buffers fell to 1,363 and those on scan hops from 3,609 to 461. The
worst hold did not move (+4.4 ps), since it was never a scan hop: the first
ten endpoints under 12 ps were all ``s_ana`` inputs.

Attempt 2: hold margin of 18 ps
-------------------------------

With the hops cheap, the flow's hold margin at the tree and at global route
went from 10 to 18 ps past the SDC's 8 ps uncertainty. Less the 12 ps that
routing took from the inputs, that leaves about 6 ps in the flow's own
final timing, and the rest is left to the ECO stage on the extracted wires.
Sign-off read +11.0 ps already, and the buffers inserted at the tree and at
global route were 922 and 437, against 358 and 781 at 10 ps.

Attempt 3: the ECO stage
------------------------

The ECO stage (``flow/eco.tcl``, make target ``eco``, run by ``finish``)
reads the routed and filled layout, extracts it, times both corners with
``constraints/flow.sdc``, and counts setup, hold, slew, capacitance and
fanout violations against its margins in ``flow/config.mk``. It repairs
design rules, then setup, then hold, legalizes only new and changed cells,
destroys the wires of the nets whose pins changed, routes them again, fills,
and writes the database that finish reads. It fails if a class ends worse
than it began or the route leaves a violation, and prints "ECO: nothing to
repair" when every count is 0. On run 9's layout, at a 12 ps hold margin::

    ECO: before, setup 0, hold 153, slew 0, capacitance 0, fanout 0
    ECO: before, worst slack setup +22.3 ps at SS, setup +228.4 ps at FF, hold +31.0 ps at SS, hold +5.6 ps at FF
    ECO: 156 cells added, 326 nets to route again
    ECO: after, setup 0, hold 0, slew 0, capacitance 0, fanout 0
    ECO: after, worst slack setup +22.3 ps at SS, setup +228.4 ps at FF, hold +33.7 ps at SS, hold +12.1 ps at FF
    ECO: run time 12 s

Sign-off then read hold at FF of +10.9 ps (from +4.0) and setup unchanged at
+32.0 ps, and its placement, routing, DRC, LVS, equivalence and clock checks
passed on the repaired layout. Its own timing reads hold 1 to 2 ps above
sign-off's, so the stage now works to 14 ps.

Run 11 has all three. The ECO found one endpoint under 14 ps and mended it by
resizing, with no cell added::

    ECO: before, setup 0, hold 1, slew 0, capacitance 0, fanout 0
    ECO: before, worst slack setup +15.6 ps at SS, setup +226.9 ps at FF, hold +43.6 ps at SS, hold +12.4 ps at FF
    ECO: 0 cells added, 2 nets to route again
    ECO: after, worst slack setup +15.6 ps at SS, setup +226.9 ps at FF, hold +43.6 ps at SS, hold +15.0 ps at FF

Sign-off of run 11 gave SIGNOFF PASS with hold at +14.7 ps in both modes.
The worst hold paths are still the ``s_ana`` inputs (+14.7 ps on
``s_ana_tuser[1]``), then scan hops between leaf groups and one path into
an SRAM (``runs/reports/11-hold-func-ff.txt`` and ``11-hold-shift-ff.txt``).

Before and after
----------------

Hold and setup are sign-off's; buffer classes are from ``make path-report``;
cells and area from the flow's final report; power and leakage from
sign-off's power check (TT, the workload's activity).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (db2b662)
     - Attempt 1 (da43713)
     - Attempt 2 (margin 18)
     - Run 11 (63d58b5)
   * - Hold WNS at FF, func / shift (ps)
     - +4.0 / +4.0
     - +4.4 / +4.4
     - +11.0 / +11.0
     - +14.7 / +14.7
   * - Setup WNS at SS, func (ps)
     - +32.0
     - +23.6
     - +20.2
     - +20.2
   * - Hold buffers: port, into SRAM, from SRAM, scan hop, functional
     - 190, 17, 0, 3,609, 366
     - 191, 17, 0, 461, 694
     - 207, 17, 0, 599, 760
     - 207, 17, 0, 599, 760
   * - Hold buffers, total
     - 4,182
     - 1,363
     - 1,583
     - 1,583
   * - Placed cells
     - 52,924
     - 50,117
     - 50,337
     - 50,337
   * - Cell area (um2)
     - 8,990.3
     - 8,781.4
     - 8,801.3
     - 8,801.3
   * - Leakage (mW)
     - 1.321
     - 1.319
     - 1.319
     - 1.319
   * - Total power (mW)
     - 74.53
     - 74.55
     - 74.56
     - 74.56

Attempt 2 is the flow of commit 875273a without its ECO stage. Functional
hold buffers rose from 366 to 694 with the reorder, and we have not found
why. Setup lost 12 ps from run 9 to attempt 1 with no change to the data
paths; the timing repair after the tree works on changed chain nets and
lands differently. We did not chase it, since the worst paths below are
bound by their logic.

Worst setup paths
-----------------

The clock is limited by the equalizer's arithmetic
(``runs/reports/11-setup-func-ss.txt``)::

    u_equalizer.u_interp.bottom_slope[0] -> u_equalizer.u_interp.g_lane[0].bottom_3[17]   +20.2 ps
    u_equalizer.u_interp.bottom_slope[0] -> u_equalizer.u_interp.g_lane[0].bottom_3[21]   +20.7 ps
    u_equalizer.u_curve_odd.slope_8[8]   -> u_equalizer.u_curve_odd.product_high[23]      +34.6 ps
    u_equalizer.u_curve_odd.slope_8[8]   -> u_equalizer.u_curve_odd.product_high[22]      +36.0 ps
    u_equalizer.u_interp.fy_4[1]         -> u_equalizer.u_interp.bg_lane[1][9]            +38.0 ps

The interpolator (``dre_interp``) sits in the south-east of the core, under
the slot-1 background SRAMs (most of its cells between x 132 and 239 um and
y 4 and 66 um), and the curve units lie west of it along the south strip.
Wire is not what limits them: the worst path spends 911 ps from clock to
``D``, nearly all of it in 21 cells, and its pin-to-pin wire delays are under
2 ps each. Of those 911 ps, 131 ps is the launching flop (an ``SDFHx1`` in
RVT that drives 11 loads), 61 ps the inverter after it (fanout 14), and the
rest a carry-save reduction of the slope times the weight, about 19 full
adders, majority and AND-OR gates of 35 to 55 ps each. The curve path is the
same kind: the slope times the position inside a segment.

What we would try next to gain setup margin, in order of cost: a stronger or
LVT launching flop for the slope and weight registers, which repair does not
pick today because the dont-use list bars every scan flop but the swapped
``SDFHx1``; a duplicate of those registers for each lane, which halves the fanout
at the root of the reduction; and a radix-4 recoding of the multipliers, or
a pipeline stage between the reduction and the final adder. The last two
change the RTL, which is frozen, and the latency that the specification
states would move with a new stage.

Still open
----------

* The input hold margin rests on buffers. The ``u_ana_rx`` input registers
  are clocked 22.7 ps after the reference at FF because their leaf hangs
  under another leaf; moving them onto an early tap, as the SRAMs are, was
  not tried.
* The ECO repaired something real only on run 9's layout (156 buffers). On
  run 11 it had one endpoint to mend.
* The stage reads hold 1 to 2 ps above sign-off, because it times both
  corners in one session and its port-budget reference differs from
  sign-off's one-corner sessions.
* A failed detailed route with DRT-1231 makes the stage route every signal
  net again; that path was exercised only with the error forced.
