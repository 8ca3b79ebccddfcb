Tauranga-DRE integration
========================

Tauranga-DRE is delivered as one hard macro, ``tauranga_dre``, of
259.20 x 131.76 um in ASAP7. It has one clock, ``clk``, at 1.0 GHz or
1.1 GHz in mode ``func``, by speed grade, and at 100 MHz in scan shift, one
asynchronous reset, three AXI4-Stream ports on the south edge that abut the
stream switch, eight scan chains on the west edge, and its supply pins on M9.
Release 2.0 is one layout (commit e77dd77), closed at 909 ps and signed off
at both grades in run 20, and its views are in ``build/views/``. Release 2.1
adds a compact derivative, a second layout of the same netlist on a die of
237.60 x 120.96 um (see `Compact derivative`_). Release 2.3 gates every
SRAM clock by its accesses, which takes the power on the workload from
74.60 to 51.76 mW at 1.0 GHz, and rebuilds both layouts from that netlist
on the same outlines, pins and grid (run 30). Release 2.4 adds simulation
checks of every SRAM clock pin to the RTL and keeps release 2.3's netlist
byte for byte, and with it both layouts and their views (runs 34 and 35).
Release 2.5 puts the reset synchronizer's second stage on a scan chain, a
change of the layout flow alone, and rebuilds both layouts from release
2.3's netlist on the same outlines, pins and grid (run 36). Nothing changes
at the ports. Release 2.6 adds a bench case, a frame closed at once by the
next start, and keeps release 2.5's netlist, layouts and views (runs 38 and
39).
What the block does at its ports is in the interface description, and its
floorplan, power grid and clock tree are derived in the specification.

The figures below are those of release 2.5's layouts, which release 2.6
keeps, from their sign-off, flow reports and views in run 36. A figure that
run 36 did not measure keeps the run of an earlier release that did (runs
20 to 35) or of release 1.2 (run 15, the layout of release 1.1 with its
metal fix), and says so.
Each layout's views carry their own reference and arrivals in the resolved
SDCs' headers and in the port table.

Speed grades
------------

A chip takes either grade from one hand-off. The GDS, the LEF, the netlist,
the SPEF and the pair of Liberty models are the same for both grades, since
the models hold no period. Each grade has its own functional SDC,
``tauranga_dre_func_1000.sdc`` or ``tauranga_dre_func_1100.sdc``, and
``tauranga_dre_shift.sdc`` serves scan shift at both. The two functional SDCs
differ only in the period (1,000 or 909 ps) and in the bound on ``rst_n``,
which is one period. The port budgets, the uncertainty, the derates and the
stream switch's drive and load are the same in both. The equalization latency
is 16 cycles at both grades, so a chip can change grade, or replace release
1.2, without moving its overlay mixer's offset. ``tauranga_dre_ports.txt``
holds a port table for each grade and for scan shift (``func_1000``,
``func_1100`` and ``shift``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Functional SDC
     - Period
     - Setup at SS (run 36)
     - Power on the workload at TT
     - Static IR drop, ``VDD`` and ``VSS``
   * - 1.0 GHz
     - ``tauranga_dre_func_1000.sdc``
     - 1,000 ps
     - +187.2 ps
     - 51.82 mW
     - 1.45% and 1.75%
   * - 1.1 GHz
     - ``tauranga_dre_func_1100.sdc``
     - 909 ps
     - +96.2 ps
     - 53.85 mW
     - 1.54% and 1.85%

Hold at FF is +11.8 ps at both grades, in ``func`` and ``shift`` (run 36).

The block takes two pixels a cycle on each pass at both grades. On whole
frames (run 33: after one configuration packet, two 2,048 x 2,048 frames of
each of the four streams, interleaved by frame, offered without idle cycles,
each returned once its analysis ends, the output never stalled) every output
beat equals the model's, and every pixel beat leaves 16 cycles after it is
taken. From the third frame on, a frame takes 2,099,224 cycles on each pass,
start to start, and the equalization pass spends a cycle after each line and
24 more at the frame's end. Over the eight frames that is 1,998.5 and 1,998.0
pixels per 1,000 cycles, or 1.998 Gpixel/s on each pass at 1.0 GHz and 2.198
Gpixel/s at 1.1 GHz, against the 1.007 Gpixel/s that each pass needs for a
biplane lab's four 2,048 x 2,048 streams at 60 frames/s: 1.985 times that load
at 1.0 GHz and 2.18 times at 1.1 GHz. At 1.0 GHz a frame takes 2.1 ms of the
4.17 ms that one of the four streams' frames may take. The passes run side by
side, each frame's equalization beside the next frame's analysis, as that load
needs. The bench's ``workload`` case, with 2,048 x 64 frames whose ends weigh
32 times more, gives 1,992 and 1,989 pixels per 1,000 cycles (run 30), and the
locked throughput goal reads that figure. The bench counts the analysis pass
from the first pixel beat offered on ``s_ana`` to the last beat accepted
there, and the equalization pass from the first beat offered on ``s_equ`` to
the last transfer on ``m_out``.

Views
-----

``make views`` builds the hand-off views from the finished layout.

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 46

   * - View
     - File
     - Corner, mode
     - Built from
   * - Layout
     - ``tauranga_dre.gds``
     - all
     - the routed layout merged with the standard cells' layouts, with the
       SRAMs as references only
   * - Abstract
     - ``tauranga_dre.lef``
     - all
     - the routed layout: size, pins, and obstructions on M1 to M9 over the
       whole block
   * - Timing model
     - ``tauranga_dre_ss.lib``
     - SS (0.63 V, 100 C), ``func``, both grades
     - the routed netlist with its parasitics and the functional constraints
       without the input driver, in a session with only this corner loaded
   * - Timing model
     - ``tauranga_dre_ff.lib``
     - FF (0.77 V, 0 C), ``func``, both grades
     - the same at the fast corner
   * - Netlist
     - ``tauranga_dre.v``
     - all
     - the routed netlist with scan chains, clock tree, repair buffers and
       spare cells, without tap and fill cells
   * - Parasitics
     - ``tauranga_dre.spef``
     - one set for every corner
     - extraction of the routed layout
   * - Constraints
     - ``tauranga_dre_func_1000.sdc``
     - ``func``, 1.0 GHz
     - the functional constraints at 1,000 ps with every port budget
       resolved to a number (see `Port timing`_)
   * - Constraints
     - ``tauranga_dre_func_1100.sdc``
     - ``func``, 1.1 GHz
     - the same at 909 ps
   * - Constraints
     - ``tauranga_dre_shift.sdc``
     - ``shift``
     - the scan test constraints (shift and capture at 100 MHz, ``scan_en``
       timed), resolved the same way

``make check-views`` reads every view back in sessions of its own. It holds
the abstract to the die and the pin plan, the GDS to its top cell, layers and
pin labels, the netlist to the abstract's pins, and the timing models to the
netlist with its parasitics, port by port at SS and FF in both modes, with
``rst_n`` and ``scan_en`` among the ports. A model may read at most 0.5 ps
more slack than the netlist at any port, and at most 4 ps less. It also times each resolved SDC against the mode's own
constraints at its grade's period, and writes the port table
``tauranga_dre_ports.txt`` beside the views, with a table for ``func_1000``,
``func_1100`` and ``shift``. ``make check-views-bad`` shows that the check
rejects an abstract with one pin moved and one renamed, a FF model whose
hold arcs at ``s_equ_tvalid`` are 3 ps short, an SS model whose ``rst_n``
arc counts the clock latency as the timer writes it, and a FF model without
the ``scan_en`` arcs.

The timing models contain the clock tree and the wires to the pins. Their
arcs leave out the derates of the constraints, so the top must apply its 5%
to the block's cell, as the resolved SDC does. The input driver is left out
as well, since the arcs take an ideal ramp at each pin and the top brings its
own drivers. Each model is written twice, in ``func`` (``scan_en`` held
at 0, with no arc) and in ``shift`` (``scan_en`` timed), and keeps at every
point the larger setup and hold constraint of the two, since the timer picks
a cell's state-dependent arc by the case analysis: on the layout of release
2.0 the model written in ``func`` alone read 1.6 ps more hold at
``m_out_tready`` than the netlist does in ``shift`` (run 20). The setup and
hold arcs of ``scan_en`` come from the ``shift`` model alone. The delay arcs
are those of ``func``, so the top times both modes with this pair. The
models hold no period, so the same pair serves both grades. The merge
(``flow/merge_models.py``) refuses two models whose tables differ in
template, own indices or size, a constraint table in one model only within
a timing group of both, a ``shift`` pin that ``func`` lacks, and a measured
``rst_n`` arc that does not fit, and a model without table templates;
``make check-merge-models`` (in CI) shows each refusal on small model pairs
(run 32). Three of those refusals were added in run 32, two of them after
the cases showed that the merge took such pairs silently; release 2.3's
models merge to the same bytes with them.

The ``rst_n`` arc is not the one that the timer writes. The bound on
``rst_n`` is a ``set_max_delay -ignore_clock_latency`` of one period, which a
Liberty setup arc cannot carry, and the written arc counts the clock latency
at the synchronizer instead. Up to release 2.1 the model therefore read
217.6 ps more slack at ``rst_n`` than the netlist in release 2.0's layout
(875.8 against 658.2 ps at SS at 1,000 ps) and 213.2 ps more in the compact
one. From release 2.2 the arc is measured on the bound itself in the session
that writes each model, at every clock and data transition of its table: the
data delay from the pin to the synchronizer's first stage plus the setup
time that the bound takes there, with no latency and no uncertainty, since
the bound carries neither (run 26). In release 2.5 the model reads 0.2 ps
less than the netlist in both layouts (run 36). The models' area attribute
is not the footprint, which is the abstract's 259.20 x 131.76 um.

A model lumps the net behind each input pin into the pin's capacitance, and
its arcs count the net's wire delay once more, so data and clock arrive late
in it. That is safe for setup, but in release 1.1 the FF model read the hold
of ``s_ana_tlast``, whose first cell is 55 um from its pin, 2.3 ps higher than
the netlist. From release 1.2 the views are written with the early wire delay
of every input net set to zero. Hold arcs, and the early clock of setup arcs
and clock-to-output, then err short. In release 1.2 the models read 0.1 to
2.4 ps less slack than the netlist at every port, the most at
``s_ana_tlast`` (run 15).

Pins and the stream switch
--------------------------

The three streams are on the south edge, on M5, west to east in the port order
of the stream switch: the analysis group, then ``clk`` and ``rst_n`` at the
middle of the edge, then the equalization and output groups. The scan pins
are on the west edge on M4. The specification's pin plan (section Pin plan)
lists the order, the positions and the pitches. Every stream pin is
0.024 x 0.192 um at the die edge.

The stream switch abuts the south edge with its ports in the same order, so
the wires between the two never cross. The block's pins lie 3.248 um apart in
the analysis group and 1.815 um apart in the equalization and output groups.
Where the switch's pins lie at another pitch, the chip's routing fans between
the two edges in order. Every port has a buffer of its own inside the block.
The output stage is fenced over the ``m_out`` pins, as in release 1.1, so the
outputs' own wires are short. In release 1.2 an output pin carried at most
3.0 fF of the block's own wire (``m_out_tdata[12]``; 23.0 fF in release 1.0),
which the timing models include.

Port timing
-----------

The constraints assume that the stream switch drives every input through a
``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF. Each budget is the
time that the stream switch takes outside the block, as an input or output
delay, and the minimum delay is 0 everywhere. The budgets are the same at
both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``s_ana_*`` and ``s_equ_*`` inputs
     - 450
     - 4,500
   * - ``s_ana_tready``, ``s_equ_tready``
     - 550
     - 5,500
   * - ``m_out_*`` outputs
     - 500
     - 5,000
   * - ``m_out_tready``
     - 550
     - 5,500
   * - ``scan_in``
     - 450 (idle)
     - 4,500
   * - ``scan_out``
     - 500 (idle)
     - 5,000
   * - ``rst_n``
     - at most one period (1,000 or 909) to the first synchronizer stage, no
       hold check
     - held at 1
   * - ``scan_en``
     - held at 0
     - 4,500

The budgets count from the clock at the block's registers, not from the edge
at the ``clk`` pin. The block's own constraints take the arrival at one
reference register, which the sign-off SDC helper picks near the registers'
mean arrival once the tree is built. The resolved SDCs of the views count
every delay from the edge at ``clk`` instead. Each adds that register's
arrival to an input delay, or takes it off an output delay, as the timer uses
it for the check that the bound serves. An input ``-max`` takes the late
arrival at SS and an input ``-min`` the early one at FF. An output ``-max``
takes the early arrival at SS and an output ``-min`` the late one at FF. The
header of each resolved SDC gives the register and its arrivals. The two
functional SDCs of one layout share one reference, since the layout is one.
The table gives that reference for release 2.5's layout of release 2.0's
outline (run 36). A new layout picks its own, so a chip must take the SDCs
of the layout that it places (release 2.3's was
``u_config.g_slot[1].seg_offset[477]`` at SS, 224.27 and 266.00 ps, run 30).

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register
     - Early, late arrival (ps)
   * - SS
     - ``u_config.g_slot[0].seg_offset[85]``
     - 223.10, 267.68
   * - FF
     - ``u_boxfilter.g_word[0].lanes[1][9]``
     - 139.45, 164.33

With that reference the ``s_ana`` inputs get ``-max`` 450 + 267.68 =
717.68 ps and ``-min`` 0 + 139.45 = 139.45 ps, and the ``m_out`` outputs get
``-max`` 500 - 223.10 = 276.90 ps and ``-min`` 0 - 164.33 = -164.33 ps, at
either grade.

The stream switch therefore meets the budgets as written when its own flops
are clocked with the block's registers. The chip's tree must reach the
block's ``clk`` pin earlier than the switch's flops by the block's insertion
delay.

Clock insertion delay
^^^^^^^^^^^^^^^^^^^^^

Seen through the timing models, ``clk`` reaches the block's clock pins over a
range of insertion delays. The low end belongs to the SRAM clock pins, which
are clocked ahead of the registers by design. The top should balance its
tree against the registers' mean arrival, where the budgets count from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5, SS (run 36)
     - Release 2.0, SS (run 20)
     - Release 1.2, SS (run 15)
     - Release 1.2, FF (run 15)
   * - Insertion from ``clk`` (models, with the switch's driver and 5%
       derates)
     - 144.7 to 267.7 ps
     - 179.6 to 269.2 ps
     - 207.5 to 297.3 ps
     - 120.6 to 175.9 ps
   * - Registers' mean arrival (sign-off)
     - 246.2 ps
     - 252.4 ps
     - 282.1 ps
     - 163.9 ps
   * - Registers, earliest to latest (own clock check)
     - 233.0 to 258.5 ps
     - 236.6 to 260.6 ps
     - 261.9 to 289.0 ps
     - 153.8 to 171.7 ps
   * - Port registers around the mean (sign-off)
     - 7.1 ps
     - 10.5 ps
     - 16.7 ps
     - 9.2 ps
   * - Minimum period (models)
     - 819.5 ps
     - 817.9 ps
     - 952.3 ps
     - 601.1 ps
   * - Minimum pulse width, high and low, 20 ps transition (models)
     - 130.9, 131.9 ps
     - 127.3 ps high
     - 133.7, 126.7 ps
     - 62.2, 70.7 ps
   * - ``clk`` pin capacitance (models)
     - 2.44 fF
     - 2.48 fF
     - 2.36 fF
     - 2.51 fF

The clock figures do not depend on the grade. The tree of release 2.0 is
about 30 ps earlier at SS than that of release 1.2, and its input registers
hang on the tree's own leaves (specification, section Input port registers).
Release 2.5's tree is built the same way and comes out 6 ps earlier than
release 2.0's at SS and 0.5 ps later than release 2.3's (245.7 ps, run 30),
so a chip that balanced its tree for an earlier release must balance it
again.

SRAM clocks
^^^^^^^^^^^

From release 2.3 each SRAM clock pin is driven by a clock gate that stands
beside the SRAM and opens only in the cycles in which the SRAM is accessed
(specification, section SRAM clocks). Every gate is transparent while
``scan_en`` is 1, so in a scan test every SRAM is clocked in every cycle as
before, and every gate is open during reset and in the cycle after it. The
gates are hung on taps of the tree chosen to clock each SRAM 75 ps ahead of
the registers' mean at SS, which covers the SRAM inputs' hold at FF. The
table gives the lead and the edge at the SRAM pins (run 36).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's outline
     - Compact derivative
   * - SRAM pins ahead of the registers' mean, SS
     - 44.2 to 95.6 ps
     - 41.4 to 80.2 ps
   * - SRAM pins ahead of the registers' mean, FF
     - 27.2 to 56.3 ps
     - 24.2 to 46.0 ps
   * - Edge at the SRAM pins, SS
     - 33.3 to 34.3 ps
     - 33.3 to 34.3 ps
   * - Edge at the SRAM pins, FF
     - 16.9 to 17.8 ps
     - 16.9 to 17.6 ps

In release 2.0's outline the SRAMs fall up to 30.8 ps short of the 75 ps
lead, the pyramid's shared SRAM and the fold's histogram SRAM the most,
and 43 hold buffers pad their inputs instead (see `Known weaknesses`_). In
the derivative they fall up to 33.6 ps short, the background store's
``g_slot[1].g_row[0]`` SRAM the most, and 16 hold buffers pad their
inputs. The SRAM timing is an estimate in any case (see `SRAMs`_).

From release 2.4 the RTL checks each SRAM clock pin in simulation
(specification, section SRAM clocks): a rise while ``clk`` is low, a rise
without an access, reset, a start of the box filter's row SRAM or
``scan_en``, and an access without a rise each fail with an assertion error
from ``dre_sram_clock_check``. A chip-level simulation of the RTL runs these
checks too. They need nothing from the top but a reset, since they start
after the first rising edge of ``clk`` with the block's reset high, and
``scan_en`` may change at any time. The netlist and views hold no trace of
them.

Port arcs
^^^^^^^^^

The port table that ``make check-views`` writes times the two models as one
cell with a grade's functional SDC, with the switch's driver on every input
(``clk`` included), 4 fF on every output and the 5% derates on the cell, as a
top would. Setup is timed at SS against the ``-max`` budgets and hold at FF
against the ``-min`` budgets. The arc is the model's setup or hold time at
the pin, or its clock-to-output time, on the worst path of the group, counted
from the edge at ``clk``. The table below is the ``func_1000`` table of
release 2.5's layout of release 2.0's outline (run 36), with the ``scan_en``
row of the ``shift`` table, since ``func`` holds ``scan_en`` at 0. For one
pair of models the ``func_1100`` table has the same arcs and hold slacks as
the ``func_1000`` table, and every setup slack 91 ps lower, since only the
period differs.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 14 10 14 10

   * - Ports
     - Budget (ps)
     - Input pin (fF)
     - SS arc (ps)
     - Slack (ps)
     - FF arc (ps)
     - Slack (ps)
   * - 38 ``s_ana`` inputs
     - 450
     - up to 3.8
     - setup -48.1
     - 303.3
     - hold 118.7
     - 13.2
   * - 37 ``s_equ`` inputs
     - 450
     - up to 1.6
     - setup 64.6
     - 189.8
     - hold 114.6
     - 13.4
   * - ``m_out_tready``
     - 550
     - 2.5
     - setup -35.1
     - 184.4
     - hold 113.5
     - 16.5
   * - 8 ``scan_in``
     - 450
     - up to 0.8
     - setup -53.3
     - 309.6
     - hold 113.3
     - 14.2
   * - ``rst_n``
     - one period
     - 0.7
     - on the bound
     - 680.3
     -
     - no check
   * - ``scan_en`` (``shift``)
     - 4,500
     - 2.8
     - setup 366.8
     - 4,831.5
     - hold 16.5
     - 114.1
   * - ``s_ana_tready``
     - 550
     -
     - out 388.4
     - 245.3
     - out 200.0
     - 31.3
   * - ``s_equ_tready``
     - 550
     -
     - out 400.2
     - 233.5
     - out 206.3
     - 37.7
   * - 30 ``m_out`` outputs
     - 500
     -
     - out 433.1
     - 250.6
     - out 190.6
     - 22.0
   * - 8 ``scan_out``
     - 500
     -
     - out 425.6
     - 258.1
     - out 195.3
     - 26.7

An input meets setup when its ``-max`` delay, the setup arc and the 30 ps
uncertainty fit in the period, and it holds when its ``-min`` delay exceeds
the hold arc and the 8 ps uncertainty. The table's slacks come from timing
the models with the switch's driver and the derates, so they are not that
sum of the columns.

The netlist with its parasitics reads every group 0.1 to 0.6 ps more slack
than the models (``rst_n`` 0.2 ps, ``scan_en`` 0.3 and 0.4 ps, run 36),
as much at the outputs as at the long ``s_ana`` nets (the group's setup
303.6 against 303.3 ps, hold 13.6 against 13.2 ps), where the models count
the input nets' wire delay late. With the block's own constraints, the
outputs read 7 to 23 ps better, since the timer credits the clock path that the launch
register shares with the reference register, and a number cannot carry
that. We budget with the port table. Release 2.2's models read 0.2 to
2.1 ps below the netlist (runs 20 and 26).

On the extracted layout of release 2.0's outline, with the block's own
constraints at 909 ps, the port groups keep the setup slack at SS that the
table below gives (run 36, release 2.2's in run 20). At 1.0 GHz each has
91 ps more. Sign-off's hold at FF is +11.8 ps at worst, port paths included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS, 909 ps
     - Release 2.2 (run 20)
   * - ``s_ana`` inputs
     - +209.9 ps
     - +208.5 ps
   * - ``s_equ`` inputs
     - +96.3 ps
     - +91.5 ps
   * - ``m_out_tready``
     - +90.8 ps
     - +79.1 ps
   * - ``m_out`` outputs
     - +176.8 ps
     - +140.0 ps
   * - ``s_ana_tready``, ``s_equ_tready``
     - +160.0 ps
     - +141.6 ps

Reset
-----

``rst_n`` is asynchronous and active low, and passes a two-flop synchronizer
inside the block. It must stay low for at least 4 cycles of a running
``clk``. Registers take the reset at the third rising edge of ``clk`` after
``rst_n`` falls and leave it at the third rising edge after it rises.

While the synchronized reset is active and for 128 cycles after it, in which
the two bin memories are cleared, ``s_ana_tready``, ``s_equ_tready`` and
``m_out_tvalid`` are 0, so no port accepts or offers a transfer. Frames in
flight are abandoned without a trailer, and a beat waiting on ``m_out`` is
lost. The frame store must be flushed together with the block, since frame
numbers restart at 0 (specification, section Clock, reset and modes).

The only timing on ``rst_n`` is its path to the synchronizer's first stage,
at most one period (1,000 ps at 1.0 GHz, 909 ps at 1.1 GHz). In release
2.5's layout of release 2.0's outline it has 680.5 ps of slack at SS at
1,000 ps in the netlist and 680.3 ps in the models, and in the compact
layout 669.9 and 669.8 ps (run 36). The bound counts from the registers'
mean arrival and leaves the clock latency at the synchronizer out, so it
takes the data delay to the first stage and that stage's setup time. The
chip may drive ``rst_n`` from any clock or none. In a scan test it must be
held at 1. The synchronizer's second stage, which drives the synchronized
reset, is on a chain, so the test sets the reset through a scan load and
covers the reset logic. The first stage is on no chain.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge.
Every flop but the synchronizer's first stage and the idle spare flops is on
one of them, and the chains differ in length by at most one flop. The flops
have only an inverting scan output, so a chain of odd length delivers the
data of ``scan_in`` inverted at ``scan_out``. The chains follow the clock tree, so
their order changes with every layout, while the ends stay.
``make scan-shift`` reads each chain's flop count and inverting hops from the
netlist into ``build/scan/chains.txt`` before it shifts through every chain.
It then runs a capture test, in which a scan load of 1 into the flop of the
synchronized reset must reset ``s_ana_tready`` at one capture edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - 9.132
     - 11.532
   * - 1
     - 13.932
     - 16.332
   * - 2
     - 18.732
     - 21.132
   * - 3
     - 23.532
     - 25.932
   * - 4
     - 66.252
     - 68.652
   * - 5
     - 71.052
     - 73.452
   * - 6
     - 75.852
     - 78.252
   * - 7
     - 80.652
     - 83.052

``scan_en`` is at y 6.732 um, below the chains. In a scan test ``clk`` runs
at 100 MHz at both grades and ``rst_n`` is held at 1. While ``scan_en`` is 1
the chains shift and every clock gate is transparent, and while it is 0 the
block captures through its functional paths. In ``func`` it is 0. In release
2.0 the tree is the port's own ``BUFx6f`` and four levels of ``BUFx4`` (1, 4,
64 and 1,024 buffers) to 13,518 loads, the scan enables of the scan flops and
the test enables of the clock gates (run 20). Release 2.3 adds the 12 SRAM
gates and their 12 enable registers, and release 2.5 the synchronizer's
second stage, 13,543 loads in all. In release 2.5's layout repair has sized
the port's ``BUFx6f`` down to a ``BUFx3`` (run 36).

From release 2.2 the ``shift`` constraints time ``scan_en`` as an input with
the budget of ``scan_in``, 4,500 ps, so the tree has a bound in the
hand-off. The table gives the tree and its window in release 2.5's layout of
release 2.0's outline (``make port-report``, run 36). Its port table gives
``scan_en`` +4,831.8 ps of setup at SS and +114.5 ps of hold at FF on the
netlist, against +4,859.7 and +107.7 ps in release 2.2's (run 26). The
window is counted at the pins, with the switch's ``BUFx2`` driving
``scan_en`` and ``clk`` and the uncertainty included: a ``scan_en`` edge
must reach its pin at least the first figure before a rising edge of
``clk`` reaches its own, and no sooner than the second figure after one. The chip may therefore
switch ``scan_en`` with ``clk`` running, as long as its test timing keeps
that window, and need not stop the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Tree delay from the pin to the scan flops
     - 335.1 to 451.1 ps
     - 153.1 to 227.2 ps
   * - Tree delay from the pin to the clock gates
     - 339.2 to 388.1 ps
     - 157.0 to 190.4 ps
   * - Setup slack, worst load
     - +4,829.0 ps
     - +5,127.8 ps
   * - Hold slack, worst load
     - +222.1 ps
     - +116.5 ps
   * - Stable before a ``clk`` edge
     - 400.6 ps
     - 206.9 ps
   * - Stable after a ``clk`` edge
     - 4.8 ps
     - 25.0 ps

In ``shift`` sign-off reads +4,237.2 ps of setup at SS and +11.8 ps of
hold at FF at both grades (run 36), on the stream and chain paths, not on
``scan_en``.

Power
-----

The block's supply pins are its M9 straps, which run from y 2.151 to
129.609 um.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - First centre, x (um)
     - Pitch (um)
     - Width (um)
   * - ``VDD``
     - 23
     - 12.16
     - 10.8
     - 1.6
   * - ``VSS``
     - 24
     - 6.76
     - 10.8
     - 1.6

The chip's grid feeds these straps from above. The drop analysis took ideal
supplies at bump feed points only, on a 43.2 um grid per rail. For ``VDD``
the 16 um pads are centred at x = 12.96 + 43.2 i (i = 0 to 5) and
y = 11.0 + 43.2 j (j = 0 to 2), and each touches the strap under it
(x = 12.16 + 43.2 i) at three points 5.4 um apart, 54 points in all. For
``VSS`` the pads are centred at x = 34.56 + 43.2 i and y = 32.6 + 43.2 j, and
each touches the two straps under it at three points, 108 points in all. The
chip must feed the block at least as densely.

The block's share of the chip's drop budget is 3% of the supply on each rail,
from these feed points to any cell or SRAM pin. The table gives sign-off's
power on the workload at TT, the current that each rail carries at the
0.7 V TT supply (the power over 0.7 V), and the drop, for each layout and
grade of release 2.5 (run 36). The power holds the SRAMs' typical views and
the 3 mW per SRAM that the drop target assumes, 30 mW in all, so 42.9 mA of
each rail's current is that assumption.

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - Power at TT
     - Of it, SRAM typical views
     - Current per rail at 0.7 V
     - Static drop, ``VDD`` and ``VSS``
   * - Release 2.0's outline, 1.0 GHz
     - 51.824 mW
     - 10.867 mW
     - 74.0 mA
     - 1.45% and 1.75%
   * - Release 2.0's outline, 1.1 GHz
     - 53.849 mW
     - 11.815 mW
     - 76.9 mA
     - 1.54% and 1.85%
   * - Compact, 1.0 GHz
     - 51.748 mW
     - 10.868 mW
     - 73.9 mA
     - 1.53% and 0.85%
   * - Compact, 1.1 GHz
     - 53.766 mW
     - 11.815 mW
     - 76.8 mA
     - 1.62% and 0.90%

Of sign-off's figure, the 30 mW assumed for the SRAMs serves the drop
alone; the rest is the estimate from the netlist's activity on the workload
and the SRAMs' typical views (run 36, ``make power-report``):

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - Estimate
     - Registers and logic
     - Clock tree
     - SRAM typical views
     - Leakage, of it SRAMs
   * - Release 2.0's outline, 1.0 GHz
     - 21.824 mW
     - 8.194 mW
     - 2.763 mW
     - 10.867 mW
     - 1.354, 1.289 mW
   * - Release 2.0's outline, 1.1 GHz
     - 23.849 mW
     - 8.999 mW
     - 3.036 mW
     - 11.815 mW
     - 1.354, 1.289 mW
   * - Compact, 1.0 GHz
     - 21.748 mW
     - 8.176 mW
     - 2.705 mW
     - 10.868 mW
     - 1.347, 1.289 mW
   * - Compact, 1.1 GHz
     - 23.766 mW
     - 8.979 mW
     - 2.972 mW
     - 11.815 mW
     - 1.347, 1.289 mW

A chip's power budget should take the estimate, with margin for the SRAMs'
part, and the chip's drop analysis whatever its SRAMs' real views give.
Leakage is at TT, the corner of sign-off's power.

Release 2.2 drew 74.60 mW (106.6 mA a rail) in release 2.0's layout at 1.0
GHz and 78.87 mW (112.7 mA) at 1.1 GHz, with 33.65 and 36.85 mW in the
SRAMs' views, and dropped 2.03% and 2.16% (run 20). The gates at the SRAM
clock pins took most of the SRAMs' power away (specification, section SRAM
clocks). The drop is worst at the bin SRAMs, which draw
8.9 mW of the views' 10.9 mW at 1.0 GHz. The drop of the chip's grid and
bumps down to the feed points adds to the block's and belongs to the chip's
share. If the chip feeds the block at other points, the block's drop must be
analysed again with them.

Routing over the block
----------------------

The chip may route nothing over the block. The abstract obstructs M1 to M9
over the whole footprint, since the block uses M1 to M7 for its signals and
M8 and M9 for its mesh. Signals reach the block only at its pins on the south
and west edges, and the supply reaches the M9 straps from above.

SRAMs
-----

The ten SRAMs are the kit's abstract macros: two ``fakeram_256x64``, five
``fakeram_256x128``, one ``fakeram7_128x64`` and two ``fakeregfile_128x64``.
They have a typical view only, which the block's timing uses at SS and at FF
with a 10% derate, and no layout. Every timing figure on a path into or out of
an SRAM, the SRAMs' power and the drop are therefore estimates.

The GDS holds each SRAM as a reference to an empty cell of its master's name.
The chip's GDS merge must fill those cells with the SRAMs' layouts. Sign-off's
DRC and LVS took the SRAMs as black boxes with their abstract's pins. Once
real SRAM views exist, the block's timing, power and drop must be checked
again with them.

Spare cells and metal fixes
---------------------------

The base layers of release 2.5's layout hold 1,521 spare cells in 169
islands: 96 on the points of a 12 um checkerboard over the logic, and 73
added where logic along the SRAMs and in the channels lay more than 12 um
from every island (specification, sections Spare cells and Spare islands).
They are in the GDS and in the netlist, so the netlist, the layout and LVS
agree as delivered. An island at lattice point (i, j) holds cells named
``spare_II_JJ_TYPE_K`` (``spare_07_02_nand2x1_1``, for example), and the
added islands are numbered from 80 (``spare_80_00_nand2x1_1``). Each island
has its inputs on the nets ``spare_II_JJ_low_gates`` and
``spare_II_JJ_low_flop`` from the tie cells ``spare_II_JJ_tie_gates`` and
``spare_II_JJ_tie_flop``. No timing arc passes through a spare, so the
timing models do not change with them, and the abstract already covers
them. Release 2.2's layout held 675 spares in 75 islands of a 14.04 um
checkerboard.

Release 2.5 is a new base for metal fixes. Its layout flow gave both
layouts new base layers from release 2.3's netlist, so a fix on release
2.5's layouts starts from its own routed databases. A fix on the layouts of
releases 2.3 and 2.4 is made from release 2.4's commit, 5bf211f, from which
make rebuilds them unchanged (run 35), and a fix on a layout of release 2.2
from that release's commit, c3deef0, from which make rebuilds release 2.2's
layouts unchanged (run 27).

A fix made in metal alone keeps every cell, fill and tap where it is and
changes only V1 and the layers above it. It goes this way.

#. Synthesize the changed RTL and find, register by register, the logic
   that differs from the released netlist.
#. Write the change in the cells of the spare mix: an inversion, a gate, a
   mux of ``AO22x1`` and ``INVx2``, an AND-OR, a buffer or a register.
#. Take the spares from the islands nearest the logic that changes. The
   spare report (``make check-spares``) lists the islands by region, and the
   DEF gives each cell's place. In release 2.5 every logic cell has each
   spare type within 14 um, counted along the axes: 12.8 to 13.8 um in
   release 2.0's outline, the farthest west of the box filter's row SRAM at
   (104.0, 114.2) um, and 12.1 to 13.0 um in the derivative (run 36).
   Release 2.2's layout of release 2.0's outline reached 26.5 um (run 20).
#. In the released routed database, take the chosen spares' inputs off the
   tie net, connect their inputs and outputs to the design's nets, and
   route again only the nets whose pins changed. A spare flop takes a leaf
   net of the clock tree on ``CLK``, and ``scan_en`` and a hop of a chain on
   ``SE`` and ``SI`` if it is to be scanned. A spare that stays unused keeps
   its tie.
#. Sign off the fix at each grade with that grade's limits and a frozen
   table that holds the base layers and the placement to the released
   layout, and check the base layers and the spares taken (specification,
   section Metal fixes).

The ECO stage of our own flow (``flow/eco.tcl``) repairs timing with new
and resized cells, which changes the base layers, and serves layout closure
only, not a metal fix.

Release 1.2 was such a fix on the layout of release 1.1. It took 27 of the
675 spares to set T0 bit 22, ``CFG_IGNORED``, in the trailer of every frame
whose settings an accepted write to an unlisted configuration address would
have reached. Release 2.0 has that change in its RTL (specification, section
RTL freeze), so no spare of its layout is in use. With ``NUM_SEGMENTS`` = 31
the unlisted addresses include ``SEG_START[31]``, ``SEG_SLOPE[31]`` and
``SEG_OFFSET[31]`` (0x5F, 0x9F and 0xDF), so firmware written for 32 segments
can see that the last one was lost. Software that read bit 22 as 0 must take
it as a status flag from release 1.2 on.

Compact derivative
------------------

The compact derivative is a second layout of the same netlist as release
2.0's outline, on a die of 237.60 x 120.96 um, 15.8% smaller (specification,
section Compact outline). Its ports, function, port budgets, uncertainty,
derates and mode constraints are those of release 2.0, it runs at either
grade with the same periods, and its equalization latency is exactly 16
cycles at both. Only the footprint, the pin positions, the M8 and M9 mesh
and the feed points change, with the figures that follow from the layout (timing
models, clock insertion, port arcs, power and drop), which its own views and
sign-off runs give. Both layouts are the cell ``tauranga_dre``, so a chip
takes one of them.

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Release 2.0
     - Compact derivative
   * - Die (um)
     - 259.20 x 131.76
     - 237.60 x 120.96
   * - Sign-off, 1.0 GHz and 1.1 GHz
     - ``signoff/tauranga_dre.toml``, ``signoff/tauranga_dre_1100.toml``
     - ``signoff/tauranga_dre_compact.toml``,
       ``signoff/tauranga_dre_compact_1100.toml``
   * - Views, built by
     - ``build/views/``, ``make views``
     - ``build/compact/views/``, ``make OUTLINE=compact views``

The views have the file names of `Views`_ and are read back by
``make OUTLINE=compact check-views`` in the same way. Each resolved SDC
counts from the ``clk`` pin with the derivative's own reference register
and arrivals, which its header gives, so a chip must take the SDCs from the
derivative's views and not from release 2.0's outline. The two functional
SDCs of release 2.5's derivative share this reference (run 36).

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register
     - Early, late arrival (ps)
   * - SS
     - ``u_equalizer.u_interp.request_y[4]``
     - 239.43, 279.51
   * - FF
     - ``u_config.g_slot[1].seg_offset[468]``
     - 145.33, 169.11

With it the ``s_ana`` and ``s_equ`` inputs get ``-max`` 729.51 ps and
``-min`` 145.33 ps, and the ``m_out`` outputs ``-max`` 260.57 ps and
``-min`` -169.11 ps, at either grade.

The streams keep the order of `Pins and the stream switch`_ on the shorter
south edge, at smaller pitches. The stream switch's routing fans to them
without a crossing, as before.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x from, to (um)
     - Pitch (um)
   * - analysis
     - 39
     - 4.140 to 116.796
     - 2.964
   * - ``clk``, ``rst_n``
     - 2
     - 118.284, 119.292
     -
   * - equalization
     - 38
     - 120.780 to 182.076
     - 1.657
   * - output
     - 31
     - 183.756 to 233.436
     - 1.657

Each pin lies on the nearest M5 track, so neighbours are 2.928 or 2.976 um
apart in the analysis group and 1.632 or 1.680 um apart in the others. The
scan pins are on M4 on the west edge, 1.8 um apart, below and above the even
bin SRAM. Chain 3 is split between the two spans.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - 7.932
     - 9.708
   * - 1
     - 11.532
     - 13.308
   * - 2
     - 15.132
     - 16.908
   * - 3
     - 18.732
     - 58.428
   * - 4
     - 60.252
     - 62.028
   * - 5
     - 63.852
     - 65.628
   * - 6
     - 67.452
     - 69.228
   * - 7
     - 71.052
     - 72.828

``scan_en`` is at y 6.108 um. Its tree in the compact layout starts with an
``INVx4`` and three ``INVx6`` that repair put behind the port in place of
the port's own ``BUFx6f``, then four levels of ``BUFx4`` (1, 4, 64 and
1,024 buffers) to the same 13,543 loads as in release 2.0's outline (run
36). Its window is counted as for release 2.0, and the table gives it for
release 2.5's compact layout (run 36).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Tree delay from the pin to the scan flops
     - 360.9 to 477.2 ps
     - 165.7 to 241.3 ps
   * - Tree delay from the pin to the clock gates
     - 362.1 to 454.5 ps
     - 166.7 to 229.6 ps
   * - Setup slack, worst load
     - +4,781.7 ps
     - +5,089.8 ps
   * - Hold slack, worst load
     - +243.6 ps
     - +123.4 ps
   * - Stable before a ``clk`` edge
     - 441.3 ps
     - 243.9 ps
   * - Stable after a ``clk`` edge
     - -6.6 ps
     - 20.2 ps

The negative figure means that at SS a ``scan_en`` edge may reach its pin up
to 6.6 ps before the ``clk`` edge. The FF figure binds.

In ``shift`` release 2.5's derivative has +4,227.3 ps of setup at SS and
+12.2 ps of hold at FF in sign-off (run 36).

The block's supply pins are its M9 straps, which run from y 2.151 to
118.809 um. The derivative's M8 and M9 mesh has half the pitch of release
2.0's, so the two nets alternate every 2.7 um.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - First centre, x (um)
     - Pitch (um)
     - Width (um)
   * - ``VDD``
     - 42
     - 9.46
     - 5.4
     - 1.6
   * - ``VSS``
     - 43
     - 6.76
     - 5.4
     - 1.6

The drop of the derivative is analysed with the feed points of
``signoff/tauranga_dre_compact.feed.toml``, and the chip's bumps must line up
with them. The bump arrays keep the 43.2 um pitch, but on this die the rails
take the opposite arrays to release 2.0, so that ``VSS`` gets the larger set
and a column beside the bin SRAMs. Each pad lies over three straps of its
net and feeds each of them at its centre's y and 5.4 um above and below it.

.. list-table::
   :header-rows: 1

   * - Net
     - 16 um pads centred at (um)
     - Straps under a pad, x (um)
     - Feed points
   * - ``VSS``
     - x = 12.96 + 43.2 i (i = 0 to 5), y = 11.0 + 43.2 j (j = 0 to 2)
     - 6.76, 12.16 and 17.56, + 43.2 i
     - 162 (18 pads)
   * - ``VDD``
     - x = 34.56 + 43.2 i (i = 0 to 4), y = 32.6 + 43.2 j (j = 0, 1)
     - 31.06, 36.46 and 41.86, + 43.2 i
     - 90 (10 pads)

The chip must feed the derivative at least as densely. Its drop, like
release 2.0's, is the block's share of 3% on each rail from these points.

Sign-off ran on release 2.5's compact layout at both grades (run 36), with
the same SRAM estimates as release 2.0's outline. Hold does not depend on the
period, and the clock figures are those of the one tree.

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup at SS
     - Hold at FF
     - Power on the workload at TT
     - Static drop, ``VDD`` and ``VSS``
   * - 1.0 GHz
     - +177.3 ps
     - +12.2 ps
     - 51.75 mW
     - 1.53% and 0.85%
   * - 1.1 GHz
     - +86.3 ps
     - +12.2 ps
     - 53.77 mW
     - 1.62% and 0.90%

.. list-table::
   :header-rows: 1

   * - Clock figure (sign-off, run 36)
     - SS
     - TT
     - FF
   * - Registers' mean insertion from ``clk``
     - 259.7 ps
     - 194.6 ps
     - 157.9 ps
   * - Port registers around the mean
     - 6.8 ps
     - 5.0 ps
     - 4.6 ps

The registers' mean arrives 13.5 ps later than in release 2.0's outline
at SS (246.2 ps), and 17 ps later than in release 2.2's compact layout
(242.6 ps, run 24), so a chip that balanced its tree for either must balance
it again. Release 2.5's compact views were read back in run 36 (``make
OUTLINE=compact check-views``) at both grades and in ``shift``: every port's
model slack lies between 0.1 ps above and 2.9 ps below the netlist's, setup
and hold at SS and FF, the most below at the long ``s_ana`` nets (``rst_n``
0.2 ps below, ``scan_en`` 0.0 and 0.2 ps), and the models give the
registers 174.9 to 276.7 ps of insertion at SS and 108.2 to 168.5 ps at FF.
The port table is ``build/compact/views/tauranga_dre_ports.txt``. In
``shift`` it gives ``scan_en`` +4,779.2 ps of setup at SS and +125.1 ps of
hold at FF on the netlist. At 909 ps on the extracted
layout, with the block's own constraints, the port groups keep the setup
slack at SS that the table below gives (run 36). At 1.0 GHz each has 91 ps
more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack at SS, 909 ps
     - Release 2.2 (run 24)
   * - ``s_ana`` inputs
     - +210.8 ps
     - +202.1 ps
   * - ``s_equ`` inputs
     - +100.9 ps
     - +73.6 ps
   * - ``m_out_tready``
     - +88.9 ps
     - +79.6 ps
   * - ``m_out`` outputs
     - +145.0 ps
     - +146.8 ps
   * - ``s_ana_tready``, ``s_equ_tready``
     - +142.5 ps
     - +141.7 ps

The derivative's spare islands keep the cell types and names of `Spare
cells and metal fixes`_. Its 153 islands hold 1,377 spares and 306 tie
cells, and every logic cell has each spare type within 12.1 to 13.0 um,
counted along the axes (run 36). Islands added beyond the lattice, where
logic lay more than 12 um from every island, are numbered from 80
(``spare_80_00_nand2x1_1``, for example).

Known weaknesses
----------------

No chip-level timing or drop analysis has been run with the views of either
layout.

* Hold at FF has +11.8 ps of margin in sign-off at both grades in release
  2.0's outline and +12.2 ps in the derivative (run 36), 1.8 and 2.2 ps
  above the 10 ps that we aim at. The specification (section Hold margin)
  gives why we aim above 10 ps.
* SRAM timing, power and drop are estimates from typical-only views.
* Each resolved SDC is exact for one corner per bound, as its header says.
  The ``-max`` delays carry the arrival at SS and the ``-min`` delays the
  arrival at FF, so at the other corner a bound is off by the difference in
  arrival (84 to 103 ps in release 2.0's outline and 94 to 110 ps in the
  derivative, run 36). In this block setup binds at SS and hold at FF,
  where the bounds are exact.
* The timing models' arcs leave out the derates. The top must apply 5% on
  the block's cell, or the clock-to-output times read about 5% short, and
  the SRAMs' further 5% is in no view.
* The timing models read up to 2.9 ps less slack than the netlist at the
  long ``s_ana`` input nets in the derivative, and up to 0.6 ps in release
  2.0's outline (run 36), which is the cost of keeping them from reading
  more in either mode. With input drivers slower than the switch's
  ``BUFx2`` (a ``HB1xp67`` with 150 ps slews was tried in release 1.2) the
  SS model read up to 0.5 ps more, from the interpolation of its tables.
* The abstract obstructs M8 and M9 over the whole block, so the chip cannot
  run its own grid or any wire across it on those layers.
* In release 2.0's outline the SRAMs are clocked 44.2 to 95.6 ps ahead of
  the registers' mean at SS, up to 30.8 ps short of their 75 ps lead, since
  few taps near them come early enough (run 36). 43 functional hold buffers
  pad SRAM inputs one gate before the pin, 40 of them at the level-1 SRAM.
  The path report counts them as functional, since it classes only buffers
  that drive an SRAM pin directly. The rest of the layout's 132 functional
  hold buffers are 62 on configuration copies from the pending set into a
  frame slot, 12 between pyramid levels, 14 behind input ports and 1 on
  another pair.
* The derivative keeps 640 functional hold buffers (run 36), where we aimed
  at 60. 611 sit on configuration copies from the pending set into a frame
  slot. The two clock paths of every copy part two or three levels below the
  root, and although the branches arrive nearly together, the derate on the
  tree below the split counts against hold at FF, so 733 of the 2,976 copies
  would hold by less than the repair's 12 ps without a buffer. Taps of their
  own beside the slot gates, the best of three fixes tried, held every copy
  on release 2.2's netlist but on release 2.3's left 470 copies padded and
  the latest register at 277.1 ps, over our 272 ps limit, so they are not
  used (run 29). Of the other buffers 2 sit between pyramid levels, 10
  behind input ports, 16 on SRAM inputs and 1 on another pair. They cost
  area and spare reach, not power.
* The derivative's latest register is clocked at 267.8 ps at SS, 4.2 ps
  under our 272 ps limit (run 36).
* Repair swapped cells to SLVT to hold the 75 ps margin at 909 ps: 8.0% of
  the cells in release 2.0's outline and 6.7% in the derivative (run
  36), against 2.9% in release 1.2. Leakage is 1.354 and 1.347 mW. The Vt
  mix is 18.8% LVT, 73.2% RVT and 8.0% SLVT of 51,877 cells in release
  2.0's outline and 20.3%, 73.0% and 6.7% of 52,710 in the derivative,
  spare cells included (all LVT); without them 15.8%, 75.9% and 8.3% of
  50,018 cells, and 17.7%, 75.4% and 6.9% of 51,027 (run 36).
* The 120 unit clock gates are RVT cells inside an LVT clock tree, and
  repair leaves most scan flops RVT, though synthesis maps them to LVT. Of
  the 13,411 scan flops, 12,713 are RVT, 472 LVT and 226 SLVT in release
  2.0's outline, and 12,826, 397 and 188 in the derivative (run 36). Their
  delays track the tree's buffers less closely across corners.
* The simulation model of the SRAM gates' ``ICGx8DC_ASAP7_75t_L`` is the
  kit's RVT model of that gate under the LVT name, since the kit's
  simulation library holds RVT cells alone. The four-state and scan shift
  simulations of the netlist read it.
* The SRAM models leave their read data unknown after an edge without a
  read, so that no unit can rely on the data holding. With the clocks gated
  an idle SRAM sees no edge, and its read data holds the last word read. A
  unit that took its read data a cycle late would now be caught by the
  bench only where the SRAM's gate is open in that cycle.
* Every SRAM gate is open while reset lasts and in the cycle after it, and
  the box filter's gate opens at every row and frame start without decoding
  the new row's set-up. Each costs a cycle or a few of SRAM clock power and
  nothing at the ports (none at row starts on the workload, run 30).
* Mutants 2, 10 and control mutant 91 of the default draw survive, and 26
  and control 91 of the draw with seed 2. They are release 2.2's survivors
  3, 10 and 91, and 24 and 91 of seed 2, with the same changes, and change
  nothing that an input reaches, or only what the specification leaves
  free, as the run records "Run 7: mutant survivors and their tests" and
  "Run 10: start timing and the fold's second lane" describe. No port-level
  test is known that catches seed-2 mutant 26. The fold guards an empty
  window twice, with a divisor of 1 and with the gain saturated for every
  range below 256. Either guard alone gives the same gain there, so no
  output shows a change to only one of them. The ``config`` case reaches the
  empty window and fails with both guards removed.
* Sign-off's mutant check simulates each mutant without the RTL's
  assertions, so the SRAM clock checks of release 2.4 do not count there,
  and a mutant of a bin file's clock gate that changes no output stays a
  survivor in its figures: 16 of the default draw holds the odd bin file's
  read gate open, and control 95 of seed 2 holds its write gate open
  (run 34). Release 2.3's seed-2 mutant 18, its write gate clocked on the
  falling edge, left that draw with release 2.4's RTL. The clock checks
  catch these three changes made by hand in copies of the RTL, and ``make
  clock-faults`` runs them in CI. ``make check-gate-open`` counts the cycles
  in which a gate stands open without an access on the workload.
* The scan-enable tree is kept as built after stitching, so repair cannot
  add delay on it. Its hold at FF is about 115 ps in release 2.0's outline
  (run 36), but a layout that missed it would need an ECO by hand.
* The ``rst_n`` arc serves the bound of the hand-off SDC
  (``set_max_delay -ignore_clock_latency`` of one period). A top that times
  ``rst_n`` as an ordinary input against ``clk`` reads it pessimistic by the
  synchronizer's clock latency inside the block, about 210 ps at SS in
  release 2.0's outline and 225 ps in the derivative (run 36).
* RTL freeze is at commit 2ef4fc2, and the specification (section RTL
  freeze) says what an RTL change needs. Release 2.0 changed the RTL by the
  trailer flag of release 1.2, and release 2.3 by the SRAM clock gates
  (commit 4845dc1), for the power report of release 2.2's layouts (run 28).
  Release 2.4 adds only the SRAM clock checks (commit 6042bab), which
  synthesis removes.
