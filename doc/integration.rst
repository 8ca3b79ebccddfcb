Tauranga-DRE integration
========================

Tauranga-DRE is delivered as one hard macro, ``tauranga_dre``, of
259.20 x 131.76 um in ASAP7. It has one clock, ``clk``, at 1.0 GHz in mode
``func`` and 100 MHz in scan shift, one asynchronous reset, three AXI4-Stream
ports on the south edge that abut the stream switch, eight scan chains on the
west edge, and its supply pins on M9. The figures on this page are those of
run 11, the whole sign-off of the layout of commit 63d58b5, which passed. What
the block does at its ports is in the interface description, and its
floorplan, power grid and clock tree are derived in the specification.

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
     - the routed netlist with scan chains, clock tree and repair buffers,
       without tap and fill cells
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
netlist with its parasitics, port group by port group. It also times each
resolved SDC against the mode's own constraints, and writes the port table
``tauranga_dre_ports.txt`` beside the views. ``make check-views-bad`` shows
that the check rejects an abstract with one pin moved and one renamed.

The timing models contain the clock tree and the wires to the pins. Their
arcs leave out the derates of the constraints, so the top must apply its 5%
to the block's cell, as the resolved SDC does. The input driver is left out too,
since it would count into every arc, and the top adds its own. The models
cover mode ``func``, in which ``scan_en`` is held at 0 and has no arc. A model
of mode ``shift`` would differ only in the ``rst_n`` arc and by under 0.5 ps,
so the top times scan shift with these. The models' area attribute
(17,951.3 um2) is not the footprint, which is the abstract's
259.20 x 131.76 um.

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
Those of 18 of the 30 ``m_out`` outputs sit beside the output register, up to
143 um from their pins, so an output pin carries up to 23.0 fF of the block's
own wire (``m_out_tdata[18]``), which the timing models include.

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
     - ``u_config.g_slot[0].seg_slope[206]``
     - 220.36, 262.62
   * - FF
     - ``u_boxfilter.g_word[3].lanes[1][11]``
     - 134.24, 157.03

For example, the ``s_ana`` inputs get ``-max`` 450 + 262.62 = 712.62 ps and
``-min`` 0 + 134.24 = 134.24 ps, and the ``m_out`` outputs get ``-max``
500 - 220.36 = 279.64 ps and ``-min`` 0 - 157.03 = -157.03 ps.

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
     - 160.6 to 257.6 ps
     - 100.4 to 157.7 ps
   * - Registers' mean arrival (sign-off)
     - 241.3 ps
     - 145.8 ps
   * - Registers, earliest to latest (own clock check)
     - 233.6 to 249.9 ps
     - 138.1 to 153.1 ps
   * - Port registers around the mean (sign-off)
     - 7.3 ps
     - 4.8 ps
   * - Minimum period (models)
     - 984.4 ps
     - 625.4 ps
   * - Minimum pulse width, high and low, 20 ps transition (models)
     - 129.0, 116.5 ps
     - 60.4, 67.1 ps
   * - ``clk`` pin capacitance (models)
     - 2.44 fF
     - 2.90 fF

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
     - up to 9.5
     - setup -40.9
     - 301.0
     - hold 111.3
     - 15.2
   * - 37 ``s_equ`` inputs
     - 450
     - up to 8.7
     - setup 131.8
     - 125.4
     - hold 105.4
     - 17.6
   * - ``m_out_tready``
     - 550
     - 4.1
     - setup 91.8
     - 56.7
     - hold 96.9
     - 30.5
   * - 8 ``scan_in``
     - 450
     - up to 0.9
     - setup -18.7
     - 279.9
     - hold 104.4
     - 17.9
   * - ``s_ana_tready``
     - 550
     -
     - out 469.0
     - 162.0
     - out 212.8
     - 51.4
   * - ``s_equ_tready``
     - 550
     -
     - out 503.2
     - 127.7
     - out 231.5
     - 70.2
   * - 30 ``m_out`` outputs
     - 500
     -
     - out 547.3
     - 133.7
     - out 219.3
     - 58.0
   * - 8 ``scan_out``
     - 500
     -
     - out 494.9
     - 186.1
     - out 193.2
     - 31.9

An input meets setup when its ``-max`` delay, the setup arc and the 30 ps
uncertainty fit in the period. For the ``s_equ`` inputs that leaves
1,000 - 712.6 - 131.8 - 30 = 125.6 ps, which the table gives as 125.4 ps. An
input holds when its ``-min`` delay exceeds the hold arc and the 8 ps
uncertainty, for the ``s_ana`` inputs by 134.2 - 111.3 - 8 = 14.9 ps (15.2 ps
in the table).

The netlist with its parasitics gives the same slacks within 0.7 ps. With
the block's own constraints, the outputs read 6 to 18 ps better, since the
timer credits the clock path that the launch register shares with the
reference register, and a number cannot carry that. Sign-off's timer reads
the inputs within 5 ps of the table (hold +14.7 ps on ``s_ana_tuser[1]``) and
the outputs 20 to 50 ps higher (setup +175.7 ps on ``s_equ_tready``, hold
+52.9 ps on ``scan_out[5]``). We budget with the table.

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
at most 1,000 ps, which has 630.6 ps of slack at SS. The chip may drive it
from any clock or none. In ``shift`` it must be held at 1, because the
synchronizer flops are on no chain.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge.
Every flop but the two synchronizer stages is on one of them. The flops have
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
     - 1,674
     - true
   * - 2
     - 18.732
     - 21.132
     - 1,675
     - inverted
   * - 3
     - 23.532
     - 25.932
     - 1,674
     - true
   * - 4
     - 66.252
     - 68.652
     - 1,674
     - true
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
stopped, or allow for that tree in its own test timing. In run 11 the shift
mode had 4,109.2 ps of setup slack at SS and 14.7 ps of hold slack at FF, with
15.4 ps on the tightest scan hop. The flops of a chain follow the clock tree,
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
from these feed points to any cell or SRAM pin. Run 11 measured 2.03%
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

Known weaknesses
----------------

No chip-level timing or drop analysis has been run with these views.

* Hold at FF has 14.7 ps of margin in sign-off, on the ``s_ana`` inputs. The
  specification (section Hold margin) gives why we aim above 10 ps.
* SRAM timing, power and drop are estimates from typical-only views.
* Each resolved SDC is exact for one corner per bound, as its header says.
  The ``-max`` delays carry the arrival at SS and the ``-min`` delays the
  arrival at FF, so at the other corner a bound is off by the difference in
  arrival, 86 to 106 ps. In this block setup binds at SS and hold at FF,
  where the bounds are exact.
* The timing models' arcs leave out the derates. The top must apply 5% on
  the block's cell, or the clock-to-output times read about 5% short, and
  the SRAMs' further 5% is in no view.
* The ``rst_n`` arc of the models is optimistic by about the clock latency,
  since the bound on ``rst_n`` leaves the latency out and the arc counts it
  (837.1 ps of slack in the model, 627.3 ps in the netlist at SS). The netlist
  figure is the one to read.
* The abstract obstructs M8 and M9 over the whole block, so the chip cannot
  run its own grid or any wire across it on those layers.
* The output FIFO, the output register and the buffers of 18 ``m_out``
  outputs sit mid-die, at y 31 to 84 and 50 to 110 um west of the ``m_out``
  pins, so ``m_out_tready`` and the ``m_out`` outputs run long wires inside
  the block. ``m_out_tready`` has the least setup slack of any port, 56.7 ps
  at SS in the port table.
* The flops end mostly RVT after repair (13,198 of the 13,395 scan flops),
  though synthesis maps them to LVT to match the LVT clock tree, and the 120
  clock gates are RVT cells inside that tree. Their delays track the tree's
  buffers less closely across corners.
* The delay of the scan-enable tree is not timed.
* Four mutants of the default draw survive (3, 10, 91 and 101), and two of
  the draw with seed 2 (24 and 91), as the run record "Run 10: start timing
  and the fold's second lane" describes. No port-level test is known that
  catches seed-2 mutant 24.
