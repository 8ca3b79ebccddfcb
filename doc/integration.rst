Tauranga-DRE integration
========================

Tauranga-DRE is delivered as one hard macro, ``tauranga_dre``, of
259.20 x 131.76 um in ASAP7. It has one clock, ``clk``, at 1.0 GHz in mode
``func`` and 100 MHz in scan shift, one asynchronous reset, three AXI4-Stream
ports on the south edge that abut the stream switch, eight scan chains on the
west edge, and its supply pins on M9. The figures on this page are those of
run 15, the whole sign-off of release 1.2: the layout of release 1.1 (run 13,
commit e4d09c8) with the metal fix that adds ``CFG_IGNORED`` to the trailer.
The views of release 1.2 are in ``build/cfg_ignored/views/``, and those of
the 1.1 base in ``build/views/``. What the block does at its ports is in the
interface description, and its floorplan, power grid and clock tree are
derived in the specification.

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
     - SS (0.63 V, 100 C), ``func``
     - the routed netlist with its parasitics and the functional constraints
       without the input driver, in a session with only this corner loaded
   * - Timing model
     - ``tauranga_dre_ff.lib``
     - FF (0.77 V, 0 C), ``func``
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
     - ``tauranga_dre_func.sdc``
     - ``func``
     - the functional constraints with every port budget resolved to a
       number (see `Port timing`_)
   * - Constraints
     - ``tauranga_dre_shift.sdc``
     - ``shift``
     - the scan shift constraints, resolved the same way

``make check-views`` reads every view back in sessions of its own. It holds
the abstract to the die and the pin plan, the GDS to its top cell, layers and
pin labels, the netlist to the abstract's pins, and the timing models to the
netlist with its parasitics, port by port at SS and FF in both modes. A
model may read at most 0.5 ps more slack than the netlist at any port, and at
most 4 ps less. It also times each resolved SDC against the mode's own
constraints, and writes the port table ``tauranga_dre_ports.txt`` beside the
views. ``make check-views-bad`` shows that the check rejects an abstract with
one pin moved and one renamed, and a FF model whose hold arcs at
``s_equ_tvalid`` are 3 ps short.

The timing models contain the clock tree and the wires to the pins. Their
arcs leave out the derates of the constraints, so the top must apply its 5%
to the block's cell, as the resolved SDC does. The input driver is left out
as well, since the arcs take an ideal ramp at each pin and the top brings its
own drivers. The models
cover mode ``func``, in which ``scan_en`` is held at 0 and has no arc. A model
of mode ``shift`` would differ only in the ``rst_n`` arc and by under 0.5 ps,
so the top times scan shift with these. The models' area attribute
(18,037.6 um2) is not the footprint, which is the abstract's
259.20 x 131.76 um.

A model lumps the net behind each input pin into the pin's capacitance, and
its arcs count the net's wire delay once more, so data and clock arrive late
in it. That is safe for setup, but in release 1.1 the FF model read the hold
of ``s_ana_tlast``, whose first cell is 55 um from its pin, 2.3 ps higher than
the netlist. From release 1.2 the views are written with the early wire delay
of every input net set to zero. Hold arcs, and the early clock of setup arcs
and clock-to-output, then err short, and the models read 0.1 to 2.4 ps less
slack than the netlist at every port, the most at ``s_ana_tlast``.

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
The output stage sits over the ``m_out`` pins, so an output pin carries at
most 3.0 fF of the block's own wire (``m_out_tdata[12]``; 23.0 fF in release
1.0), which the timing models include.

Port timing
-----------

The constraints assume that the stream switch drives every input through a
``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF. Each budget is the
time that the stream switch takes outside the block, as an input or output
delay, and the minimum delay is 0 everywhere.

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
     - at most 1,000 to the first synchronizer stage, no hold check
     - held at 1
   * - ``scan_en``
     - held at 0
     - held at 1

The budgets count from the clock at the block's registers, not from the edge
at the ``clk`` pin. The block's own constraints take the arrival at one
reference register, which the sign-off SDC helper picks near the registers'
mean arrival once the tree is built. The resolved SDCs of the views count
every delay from the edge at ``clk`` instead. Each adds that register's
arrival to an input delay, or takes it off an output delay, as the timer uses
it for the check that the bound serves. An input ``-max`` takes the late
arrival at SS and an input ``-min`` the early one at FF. An output ``-max``
takes the early arrival at SS and an output ``-min`` the late one at FF. The
header of each resolved SDC gives the register and its arrivals.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register
     - Early, late arrival (ps)
   * - SS
     - ``u_equalizer.u_interp.top_slope[16]``
     - 258.39, 302.10
   * - FF
     - ``u_config.g_pending[9].slope_register[11]``
     - 150.30, 174.76

For example, the ``s_ana`` inputs get ``-max`` 450 + 302.10 = 752.10 ps and
``-min`` 0 + 150.30 = 150.30 ps, and the ``m_out`` outputs get ``-max``
500 - 258.39 = 241.61 ps and ``-min`` 0 - 174.76 = -174.76 ps.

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
     - SS
     - FF
   * - Insertion from ``clk`` (models, with the switch's driver and 5%
       derates)
     - 207.5 to 297.3 ps
     - 120.6 to 175.9 ps
   * - Registers' mean arrival (sign-off)
     - 282.1 ps
     - 163.9 ps
   * - Registers, earliest to latest (own clock check)
     - 261.9 to 289.0 ps
     - 153.8 to 171.7 ps
   * - Port registers around the mean (sign-off)
     - 16.7 ps
     - 9.2 ps
   * - Minimum period (models)
     - 952.3 ps
     - 601.1 ps
   * - Minimum pulse width, high and low, 20 ps transition (models)
     - 133.7, 126.7 ps
     - 62.2, 70.7 ps
   * - ``clk`` pin capacitance (models)
     - 2.36 fF
     - 2.51 fF

Port arcs
^^^^^^^^^

The table is the port table that ``make check-views`` writes. It times the
two models as one cell with ``tauranga_dre_func.sdc``, with the switch's
driver on every input (``clk`` included), 4 fF on every output and the 5%
derates on the cell, as a top would. Setup is timed at SS against the
``-max`` budgets and hold at FF against the ``-min`` budgets. The arc is the
model's setup or hold time at the pin, or its clock-to-output time, on the
worst path of the group, counted from the edge at ``clk``.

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
     - up to 9.2
     - setup -68.0
     - 273.5
     - hold 136.1
     - 13.7
   * - 37 ``s_equ`` inputs
     - 450
     - up to 2.3
     - setup 118.5
     - 100.9
     - hold 115.6
     - 23.4
   * - ``m_out_tready``
     - 550
     - 4.7
     - setup 42.3
     - 68.0
     - hold 118.5
     - 26.4
   * - 8 ``scan_in``
     - 450
     - up to 0.8
     - setup -69.5
     - 292.2
     - hold 118.1
     - 20.8
   * - ``s_ana_tready``
     - 550
     -
     - out 495.4
     - 173.9
     - out 234.4
     - 55.2
   * - ``s_equ_tready``
     - 550
     -
     - out 509.0
     - 160.3
     - out 237.2
     - 57.9
   * - 30 ``m_out`` outputs
     - 500
     -
     - out 563.4
     - 155.9
     - out 217.5
     - 38.3
   * - 8 ``scan_out``
     - 500
     -
     - out 490.5
     - 228.8
     - out 216.2
     - 36.9

An input meets setup when its ``-max`` delay, the setup arc and the 30 ps
uncertainty fit in the period, and it holds when its ``-min`` delay exceeds
the hold arc and the 8 ps uncertainty. The table's slacks come from timing
the models with the switch's driver and the derates, so they are not that
sum of the columns.

The netlist with its parasitics reads every group 0.2 to 2.0 ps more slack
than the models, the most at the long ``s_ana`` nets (hold 15.4 against
13.7 ps), since the models count the input nets' wire delay late. With the block's
own constraints, the outputs read 6 to 28 ps better, since the timer credits
the clock path that the launch register shares with the reference register,
and a number cannot carry that. Sign-off's timer reads hold +12.9 ps on an
internal path, and no port path below it. We budget with the table.

The metal fix of release 1.2 touched no port path: the netlist's port
slacks are those of release 1.1 within 0.1 ps. The models' figures moved by
up to 3.9 ps against 1.1 (the ``s_ana`` hold, 13.7 against 17.6 ps), since
they are now written so as never to read more than the netlist.

Release 1.1 against release 1.0: ``m_out_tready`` gained 11.5 ps of setup
slack at SS (68.2 against 56.7 ps) and the ``m_out`` outputs 22.2 ps (155.9
against 133.7 ps), since the output stage sits over their pins. The
``s_equ`` inputs lost 24.2 ps of setup slack (101.2 against 125.4 ps) and the
``s_ana`` inputs 27.2 ps: their registers are clocked up to 18 ps ahead of
the mean at SS (see the specification, section Input port registers).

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
at most 1,000 ps, which has 632.3 ps of slack at SS. The chip may drive it
from any clock or none. In ``shift`` it must be held at 1, because the
synchronizer flops are on no chain.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge.
Every flop but the two synchronizer stages and the idle spare flops is on
one of them, 13,398 in release 1.2, whose metal fix put its three new
registers on chains 1, 3 and 4. The flops have
only an inverting scan output, so a chain of odd length delivers the data of
``scan_in`` inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
     - Flops
     - Data at ``scan_out``
   * - 0
     - 9.132
     - 11.532
     - 1,674
     - true
   * - 1
     - 13.932
     - 16.332
     - 1,675
     - inverted
   * - 2
     - 18.732
     - 21.132
     - 1,675
     - inverted
   * - 3
     - 23.532
     - 25.932
     - 1,675
     - inverted
   * - 4
     - 66.252
     - 68.652
     - 1,675
     - inverted
   * - 5
     - 71.052
     - 73.452
     - 1,675
     - inverted
   * - 6
     - 75.852
     - 78.252
     - 1,674
     - true
   * - 7
     - 80.652
     - 83.052
     - 1,675
     - inverted

``scan_en`` is at y 6.732 um, below the chains. In ``shift`` it is 1, ``clk``
runs at 100 MHz, every clock gate is transparent and ``rst_n`` is held at 1.
In ``func`` it is 0. The block is timed with ``scan_en`` constant within each
mode, so the delay of its scan-enable tree (four levels of ``BUFx4`` to
13,515 loads) is not given. The chip must switch ``scan_en`` with ``clk``
stopped, or allow for that tree in its own test timing. In run 13 the shift
mode had 4,124.2 ps of setup slack at SS and 12.9 ps of hold slack at FF. The flops of a chain follow the clock tree,
so their order changes with every layout, while the lengths and ends stay.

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
the 16 um pads are centred at x = 12.16 + 43.2 i (i = 0 to 5) and
y = 11.0 + 43.2 j (j = 0 to 2), and each touches its strap at three points
5.4 um apart, 54 points in all. For ``VSS`` the pads are centred at
x = 33.76 + 43.2 i and y = 32.6 + 43.2 j, and each touches two straps at three
points, 108 points in all. The chip must feed the block at least as densely.

The block's share of the chip's drop budget is 3% of the supply on each rail,
from these feed points to any cell or SRAM pin. Run 13 measured 2.03%
(14.2 mV of 0.7 V) on ``VSS`` and 1.68% (11.7 mV) on ``VDD``, both at the
even bin SRAM, with 74.6 mW at TT under the workload. Of that, 10.9 mW is in
the standard cells and 63.6 mW in the SRAMs, which is their power under the
workload plus the 3 mW per SRAM that the drop target assumes. Leakage is
1.32 mW. The drop of the chip's grid and bumps down to the feed points adds
to the block's and belongs to the chip's share. If the chip feeds the block
at other points, the block's drop must be analysed again with them.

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

The base layers hold 675 spare cells in 75 islands, one island
on each point of a 14.04 um checkerboard over the logic (specification,
section Spare cells). They are in the GDS and in the netlist, so the
netlist, the layout and LVS agree as delivered. An island at lattice point
(i, j) holds cells named ``spare_II_JJ_TYPE_K`` (``spare_07_02_nand2x1_1``,
for example), with its inputs on the nets ``spare_II_JJ_low_gates`` and
``spare_II_JJ_low_flop`` from the tie cells ``spare_II_JJ_tie_gates`` and
``spare_II_JJ_tie_flop``. No timing arc passes through a spare, so the
timing models do not change with them, and the abstract already covers
them.

A fix made in metal alone keeps every cell, fill and tap where it is and
changes only V1 and the layers above it. It goes this way.

#. Synthesize the changed RTL and find, register by register, the logic
   that differs from the released netlist.
#. Write the change in the cells of the spare mix: an inversion, a gate, a
   mux of ``AO22x1`` and ``INVx2``, an AND-OR, a buffer or a register.
#. Take the spares from the islands nearest the logic that changes. The
   spare report (``make check-spares``) lists the islands by region, and the
   DEF gives each cell's place. Every logic cell has each spare type within
   25.1 um, counted along the axes.
#. In the released routed database, take the chosen spares' inputs off the
   tie net, connect their inputs and outputs to the design's nets, and
   route again only the nets whose pins changed. A spare flop takes a leaf
   net of the clock tree on ``CLK``, and ``scan_en`` and a hop of a chain on
   ``SE`` and ``SI`` if it is to be scanned. A spare that stays unused keeps
   its tie.
#. Sign off the fix with the limits of this block and a frozen table that
   holds the base layers and the placement to the released layout.

The ECO stage of our own flow (``flow/eco.tcl``) repairs timing with new
and resized cells, which changes the base layers, and serves layout closure
only, not a metal fix.

Release 1.2 is the first such fix, scripted in eco/cfg_ignored/fix.tcl
(specification, section Metal fix of release 1.2). It sets T0 bit 22,
``CFG_IGNORED``, in the trailer of every frame whose settings an accepted
write to an unlisted configuration address would have reached. With
``NUM_SEGMENTS`` = 31 that includes ``SEG_START[31]``, ``SEG_SLOPE[31]`` and
``SEG_OFFSET[31]`` (0x5F, 0x9F and 0xDF), so firmware written for 32 segments
can now see that the last one was lost. Software that read bit 22 as 0 must
take it as a status flag from release 1.2 on. It took 27 of the 675
spares: 23 gates, three ``SDFHx1`` for the new registers and one ``BUFx4``
for hold, from 11 islands in the south of the core between the analysis
receiver and the trailer register. The list of spares taken is
``build/cfg_ignored/spares_taken.tsv``. The idle spares keep their ties, and
each type still has 71 to 74 idle cells (142 ``INVx2``). Logic now lies up
to 28.5 um from an idle spare of each type, since the fix used some of the
islands near it.

Known weaknesses
----------------

No chip-level timing or drop analysis has been run with these views.

* Hold at FF has 12.9 ps of margin in sign-off, on an internal path of the
  configuration registers. The specification (section Hold margin) gives
  why we aim above 10 ps.
* SRAM timing, power and drop are estimates from typical-only views.
* Each resolved SDC is exact for one corner per bound, as its header says.
  The ``-max`` delays carry the arrival at SS and the ``-min`` delays the
  arrival at FF, so at the other corner a bound is off by the difference in
  arrival, 108 to 127 ps. In this block setup binds at SS and hold at FF,
  where the bounds are exact.
* The timing models' arcs leave out the derates. The top must apply 5% on
  the block's cell, or the clock-to-output times read about 5% short, and
  the SRAMs' further 5% is in no view.
* The timing models read up to 2.4 ps less setup and 1.7 ps less hold than
  the netlist at the long ``s_ana`` input nets, which is the cost of keeping
  them from reading more. With input drivers slower than the switch's
  ``BUFx2`` (a ``HB1xp67`` with 150 ps slews was tried) the SS model read up
  to 0.5 ps more, from the interpolation of its tables.
* The ``rst_n`` arc of the models is optimistic by about the clock latency,
  since the bound on ``rst_n`` leaves the latency out and the arc counts it
  (881.3 ps of slack in the model, 632.3 ps in the netlist at SS). The netlist
  figure is the one to read.
* The abstract obstructs M8 and M9 over the whole block, so the chip cannot
  run its own grid or any wire across it on those layers.
* The clock tree of release 1.1 is about 40 ps later and has 26.6 ps of skew
  at SS, against 15.9 ps in release 1.0 (specification, section Clock tree).
  The input port registers are clocked up to 18 ps ahead of the mean at SS.
* The scan flops end mostly RVT after repair (12,930 of the 13,395 of the
  1.1 base, whose three new LVT registers the fix adds; 349
  LVT, 116 SLVT), though synthesis maps them to LVT to match the LVT clock
  tree, and the 120 clock gates are RVT cells inside that tree. Their delays
  track the tree's buffers less closely across corners.
* Logic in the channels beside the SRAMs lies up to 25.1 um from the nearest
  spare of a type, where the island pitch plans for about 15 um.
* The delay of the scan-enable tree is not timed.
* Four mutants of the default draw survive (3, 10, 91 and 101), and two of
  the draw with seed 2 (24 and 91), as the run record "Run 10: start timing
  and the fold's second lane" describes. No port-level test is known that
  catches seed-2 mutant 24.
