Run 28: power of release 2.2's layouts, before the SRAM clock gates
===================================================================

Power was the one budget that no release had worked on. This run measures
where it goes in both routed layouts of release 2.2, release 2.0's (DEF
64ffa8f6f9ae...) and the compact one (741a0d7e112d...), at both grades, and
how often each SRAM clock pin is actually used. Nothing was rebuilt. The
power figures are read from the outputs of run 26's four ``--record``
sign-off runs, all SIGNOFF PASS, at the typical corner in ``func`` on
``+case=workload`` (329,617 cycles at 1.0 and at 0.909 ns). The tools are
those of commit e89396a. The whole report is
``runs/reports/28-power-before.txt``.

Power by group
--------------

The SRAMs dominate, and nearly all of their typical-view power is charged at
their clock pins::

                                         2.0 layout, 64ffa8f6f9ae     compact, 741a0d7e112d
    group                                1.0 GHz      1.1 GHz         1.0 GHz      1.1 GHz
    total                                 74.596       78.873          74.780       79.076
    internal                              39.633       43.553          39.699       43.625
    clock                                  2.783        3.058           2.909        3.197
    macro                                 63.645       66.845          63.649       66.849
    SRAM typical views (instances.tsv)    33.645       36.845          33.649       36.849
    SRAM share of the total               45.1 %       46.7 %          45.0 %       46.6 %

Macro power holds the 3 mW per SRAM that the limits give for the drop
analysis (30 mW) and the SRAMs' typical views. The views charge 1.345 pJ at
every rising and every falling edge of an SRAM clock pin, with no condition
on the chip enable, so each single-port SRAM draws 2.690 mW of internal
power at 1.0 GHz and each bin file 5.380 mW (two pins), whatever its
accesses. The level-1 line buffer, accessed in 19.9% of the cycles, draws
2.698 mW, and the box-filter rows, accessed in 0.16%, 2.690 mW. The 12 pins
account for 32.3 of the 33.65 mW. The standard cells draw the other
10.95 mW, and the unit table of the report puts the most power in
``u_equalizer`` (16.2 mW, 11.3 mW of it in its four background SRAMs).

Accesses at the SRAM clock pins
-------------------------------

``make sram-access`` binds counters into the RTL's SRAM wrappers and counts,
at every rising edge of the workload run, the chip enable of each
single-port SRAM and the read and write enables of each bin file. It counts
329,617 edges, as many as sign-off's workload has cycles, and the run at
0.909 ns gives the same counts. They come from the RTL, so they hold for both
layouts. The second background slot and the odd bin file, equal to the
first, are left out here::

    pin                                                            strobe     accesses   share %
    u_pyramid.u_level1_ram.u_macro/clk                             ce            65536     19.88
    u_pyramid.u_shared_ram.u_macro/clk                             ce            22016      6.68
    u_boxfilter.u_row_ram.u_macro/clk                              ce              512      0.16
    u_hist_fold.u_histogram.u_macro/clk                            ce              768      0.23
    u_equalizer.u_bg_store.g_slot[0].g_row[0].u_sram.u_macro/clk   ce             6160      1.87
    u_equalizer.u_bg_store.g_slot[0].g_row[1].u_sram.u_macro/clk   ce             8210      2.49
    u_hist_bin_even.u_sram.u_macro/rclk                            read_en      262656     79.69
    u_hist_bin_even.u_sram.u_macro/wclk                            write_en     262787     79.72
    all 12 pins                                                                1168458     29.54

Every pin sees all 329,617 edges today, against 29.5% of the pin-cycles in
use. The four bin-file pins take 1,050,886 of the accesses, so they will
set most of what remains once the pins are gated.

Hold buffers
------------

``make hold-trace`` classed the hold buffers of each routed layout at FF on
extracted wires, with area and power from the same sign-off runs::

    2.0 layout, DEF 64ffa8f6f9ae                         buffers  area um2  uW 1.0 GHz
    functional                                               316     24.99        5.7
      capture on an SRAM hang                                161     13.52        2.2
      launch and capture behind different gates              100      7.29        0.3
    total                                                    849     68.89       85.1

    compact layout, DEF 741a0d7e112d                     buffers  area um2  uW 1.0 GHz
    functional                                               989     73.32        1.4
      launch and capture behind different gates              959     70.84        0.2
    total                                                   1720    131.02       88.1

The functional hold buffers cost area and spare reach, not power. The 959 of
the compact layout sit on configuration copies that switch once a frame and
draw 0.2 uW between them. They matter to release 2.3 because its new
netlist gives both layouts new base layers, so they are fixed at their cause
rather than inserted again.

What followed
-------------

The SRAM clock pins are gated by their accesses in release 2.3 (commit
4845dc1, the specification, sections "SRAM clocks" and "RTL freeze"). If each pin
saw only the edges of its accesses, the SRAMs' internal power would scale
with the shares above. That is an estimate from the per-edge energy, not a
sign-off figure:

.. list-table::
   :header-rows: 1

   * - SRAM typical-view power on the workload
     - 1.0 GHz
     - 1.1 GHz
   * - Release 2.2, release 2.0's layout (run 26)
     - 33.65 mW
     - 36.85 mW
   * - Estimate with every pin clocked only when accessed
     - about 10.9 mW
     - about 11.8 mW
   * - Release 2.3's aim, half of release 2.2's
     - 16.8 mW
     - 18.4 mW

Each 1,000 cycles that a gate is open beyond its accesses add about 8.2 uW
at 1.0 GHz, so a look-ahead of one cycle costs little.

Commands
--------

The hold trace comes first, since the power report reads its buffer table.
``POWER_SIGNOFF`` names the output folder of one of run 26's sign-off runs,
of the layout that ``OUTLINE`` selects::

    make hold-trace
    make OUTLINE=compact hold-trace
    make power-report POWER_SIGNOFF=<output of tauranga_dre>
    make power-report POWER_SIGNOFF=<output of tauranga_dre_1100>
    make OUTLINE=compact power-report POWER_SIGNOFF=<output of tauranga_dre_compact>
    make OUTLINE=compact power-report POWER_SIGNOFF=<output of tauranga_dre_compact_1100>
    make sram-access
    make sram-access SRAM_ACCESS_RUN="+case=workload +period_ns=0.909"

Not checked: the unit rows rest on connectivity for the cells that synthesis
named by number (a cell goes to the unit of all its loads, else of its
driver). The pin counts come from the RTL run, not from sign-off's
gate-level activity, which gives toggle rates and high time but no counts at
the clock edges.
