Run 26: every port timed and modelled
=====================================

Up to release 2.1 ``scan_en`` was a case constant in both modes, so nothing
bounded its tree of about 1,090 buffers, and the timing models read about
the clock latency more slack at ``rst_n`` than the netlist. This run times
``scan_en`` in ``shift`` and writes the ``rst_n`` arc from the netlist's own
bound, on the routed layouts of runs 20 and 24, which did not change. It ran
in the working tree from commit 214db21 to b2bc89e, on 8 threads.

First measurements
------------------

Before any constraint changed, ``make port-report`` timed each routed layout
once with the ``shift`` constraints of 214db21, its case analysis on
``scan_en`` replaced by the budget of ``scan_in`` (0 to 4,500 ps from the
mean arrival). It reads setup at SS and hold at FF at every one of the
13,518 ``scan_en`` loads, and the tree's delay from the pin. The whole
report is ``runs/reports/26-port-report.txt``::

    == release 2.0 layout
    load                     count  tree late (min/max) tree early (min/max)      setup       hold
    clock gate SE              120          171.2/211.6          149.2/184.2     5136.8      167.4   (FF)
    SDFH SE                  13398          167.8/233.7          146.3/203.4     5181.3      110.5   (FF)
    clock gate SE              120          328.5/388.7          285.4/336.9     4858.1      330.7   (SS)
    SDFH SE                  13398          325.4/411.8          282.3/357.6     4958.6      219.6   (SS)
    == compact layout
    SDFH SE                  13398          172.8/269.1          149.4/232.9     5146.0      111.1   (FF)
    clock gate SE              120          341.2/405.1          293.3/348.1     4821.2      334.9   (SS)

The worst hold at FF is +110.5 ps in release 2.0's layout and +111.1 ps in
the compact one, far above the +10 ps aim, so no ECO was needed and both
routed DEFs stay. The tree was built and repaired with ``scan_en`` free at
the functional period with a zero budget, and a budget counted from the mean
arrival gives it the tree's own delay (146 ps and more at FF) against the
registers' spread. The window at the pins follows from the same figures:
``scan_en`` must be stable 368.6 ps before a ``clk`` edge and 33.4 ps after
it in release 2.0's layout, and 416.2 and 24.9 ps in the compact one.

The same report takes the ``rst_n`` bound apart at SS in ``func`` at
909 ps, on release 2.0's layout::

    0.000  275.595 v input external delay
   28.928  304.523 v input58/Y (BUFx2_ASAP7_75t_R)
   25.986  330.509 ^ _081126_/Y (INVx1_ASAP7_75t_R)
    0.737  331.246 ^ u_reset_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
  909.000  909.000   max_delay
  -12.123  896.877   library setup time
           565.631   slack (MET)

The bound takes the data delay (55.7 ps) and the first stage's setup time
(12.1 ps) and no uncertainty, so the 30 ps that the design review suspected
(R24) plays no part. The model's written arc was the same data delay and
setup time less the clock latency at that stage as the model sees it:
early, without the switch's driving cell, 211.9 ps by the report (225.5 ps
with it), and 217.6 ps in the model at the slew that the driving cell gives
the ``clk`` pin. That, and not the registers' mean arrival of 252.4 ps, is
the gap. The difference to the mean is the stage's early against its
middle arrival (21 ps of derate), the driving cell (13.6 ps) and the stage
lying 6 ps before the mean. The compact layout gives 44.2 ps of data delay,
7.2 ps of setup time and 209.5 ps of early latency without the driving cell.

What changed
------------

* ``constraints/shift.sdc`` gives ``scan_en`` the budget of ``scan_in``,
  ``-max`` 4,500 and ``-min`` 0 from the mean arrival, and says what the mode
  times. ``func`` keeps ``scan_en`` at 0 and the flow's constraints are
  unchanged. ``signoff/tauranga_dre.common.toml`` has a ``scan_en`` entry for
  ``shift`` with ``input_pct = [0, 45]`` (R22).
* The model merge carries over each timing group that only the ``shift``
  model has, with its table template renamed, and says how many: the setup
  and hold groups of ``scan_en``, two in each layout and corner (R21).
* The session that writes each ``func`` model measures the ``rst_n`` arc on
  the bound itself, at each of the eight clock and eight data transitions of
  an 8 x 8 table, as the data delay plus what the bound takes at the first
  stage. The merge puts that table in place of the written arc (R24). Its
  rows do not vary with the ``clk`` transition, as the bound leaves the clock
  path out.
* The read-back holds ``rst_n`` and ``scan_en`` like every other port, and
  ``make check-views-bad`` shows that it rejects the SS model merged without
  the measured arc (``rst_n`` optimistic by 217.65 ps in release 2.0's layout,
  213.21 ps in the compact one) and a FF model with the ``scan_en`` timing
  groups taken out (timed in only one of netlist and model).

The measured arc's own guard, that the bound's part at the first stage lies
between 0 and 100 ps, stopped the compact layout's first views: a setup time
there is -6.5 ps at one corner of the table. The guard now stands at -50 ps,
which still stops an arc that counts the latency (about -200 ps).

Views and read-back
-------------------

``make views`` and ``make check-views`` passed for both layouts, at both
grades and in ``shift``. The merge reported 336 tables merged (89 points
raised by up to 1.87 ps at FF in release 2.0's layout, 137 by up to
0.02 ps in the compact one) and two groups carried over for each model. The
read-back also allows the timer's tied-pin warning at ``scan_en`` in
``func`` (``tools/timer_warnings.txt``), since the top holds that pin at 0
and the merged model bounds both modes. Every other row of the port tables
equals run 20's and run 24's.

.. list-table::
   :header-rows: 1

   * - Port, mode (model against netlist, SS setup / FF hold)
     - Release 2.0 layout, before
     - Release 2.0 layout, after
     - Compact, before
     - Compact, after
   * - ``rst_n``, ``func_1000``
     - 875.8 / 658.2 ps
     - 658.0 / 658.2 ps
     - 892.0 / 678.8 ps
     - 678.4 / 678.8 ps
   * - ``rst_n``, ``func_1100``
     - 784.8 / 567.2 ps
     - 567.0 / 567.2 ps
     - 801.0 / 587.8 ps
     - 587.4 / 587.8 ps
   * - ``scan_en`` setup, ``shift``
     - not timed
     - 4,858.8 / 4,859.7 ps
     - not timed
     - 4,819.6 / 4,819.7 ps
   * - ``scan_en`` hold, ``shift``
     - not timed
     - 106.2 / 107.7 ps
     - not timed
     - 109.4 / 109.6 ps

Across all ports the models now read 0.2 to 2.1 ps (release 2.0's layout)
and 0.0 to 2.1 ps (compact) less slack than the netlist, within the 0.5 ps
optimism and 4 ps pessimism that the check allows. The port tables are
``runs/reports/26-ports.txt`` and ``runs/reports/26-ports-compact.txt``.

Sign-off
--------

A whole sign-off of ``tauranga_dre`` on the new constraints (15 minutes 8
seconds) passed every check but the record, which failed on two figures::

    fail exceptions: 4, recorded as 5 (within 0.02)
    fail timed_endpoints: 69817, recorded as 56299 (within 1.13e+03)

The case analysis on ``scan_en`` in ``shift`` was one of the five
exceptions, and the endpoints that ``shift`` times now include every scan
flop's scan enable, every clock gate's test enable and the functional data
pins of the capture cycle, 24% more in all. The port skew that sign-off
reports rose from 10.5 to 13.8 ps at SS in release 2.0's layout and from 8.1
to 12.0 ps in the compact one, since every scan flop is now a port register
of ``shift`` (13,398 of them, limit 500 ps in that mode). ``func`` keeps
10.5 and 8.1 ps over its 172. Setup and hold did not move in either mode: the
worst ``shift`` paths are still the stream and chain paths (+4,223.3 ps of
setup at SS, +12.5 ps of hold at FF), and ``scan_en`` lies thousands of
picoseconds above them for setup and about 100 ps above for hold.

``signoff run ... --record`` then ran the whole sign-off of each of the four
configurations and wrote their figures into ``runs/signoff.csv``. Each gave
SIGNOFF PASS with 28 checks passed (the record check is not applicable while
it records), in 12 to 15 minutes each::

    SIGNOFF PASS tauranga_dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tauranga_dre_compact_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ``runs/signoff.csv`` only two figures moved, the same in all four rows:
``exceptions`` from 5 to 4 and ``timed_endpoints`` from 56,299 to 69,817.
Every other figure, setup and hold slack included, equals run 25's.

Not run here: the views' read-back was not repeated with drivers other than
the switch's ``BUFx2``, and no chip-level test timing with the window above.
