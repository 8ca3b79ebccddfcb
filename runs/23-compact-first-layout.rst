Run 23: first layouts of the compact outline
============================================

Run 23 took the frozen netlist through the compact outline of
``flow/outlines/compact.toml`` (core 233.28 x 116.64 um, die 237.60 x
120.96 um) with the flow of release 2.0 otherwise unchanged: scan flops,
clock gates, 5% OCV, 30 ps setup uncertainty, the 75 ps repair margin and
hold repaired 12 ps past its uncertainty, all at 909 ps. It ran on the
working tree between commits 2a7dc9f and 313057c, in ``build/compact/``, on
8 threads, and each layout took about three minutes from the floorplan to
the final database. Release 2.0's figures are those of its layout (run 20),
rebuilt unchanged in the same tree (routed DEF 64ffa8f6f9ae).

Spare islands at placement
--------------------------

The 2.0 lattice at the compact outline's pitch left logic 18 to 19 um from a
spare of each type (13 um lattice, 98 islands): 335 logic cells lay more
than 14 um from the nearest ``NOR2x1``, 90 of them in the corner under the
first pyramid SRAM and most of the rest in the channels and along the
SRAMs' south edges. The spare script now adds islands where logic lies
farther than a cover from every island, at the middle of the logic it
would serve. Placed trials, the worst type's farthest logic cell:

.. list-table::
   :header-rows: 1

   * - Lattice pitch, cover (um)
     - Islands
     - Farthest logic from a spare of a type
   * - 13, none
     - 98
     - 18.0 to 18.9 um
   * - 13, 13
     - 123
     - 13.4 to 13.9 um
   * - 12.5, 12.5
     - 137
     - 12.7 to 14.3 um (fails)
   * - 12, 12
     - 152
     - 12.3 to 13.0 um
   * - 13, 12.5
     - 168
     - 12.4 to 13.7 um
   * - 14.04, 12.5
     - 169
     - 12.3 to 13.7 um
   * - 13, 12
     - 180
     - 12.0 to 12.3 um

A cover below the pitch adds islands all over the interior, so the pitch and
the cover go together. We took 12 um and 12 um, which keeps 1 um for the
cells that move after placement with 28 fewer islands than a 13 um lattice
under a 12 um cover.

Global route and the output stage's fence
-----------------------------------------

The first global route overflowed one gcell edge by one track, at
(199, 32.5) um, with the tightest area at 119% of what detailed routing can
fill, and the flow stopped before detailed routing as it must. The output stage's fence, sized at 0.45 density, was 26.46 um tall and took
all but 6 um of the 32.64 um of rows under the background SRAMs, so the
interpolation lanes and the ``s_equ`` receiver crowded the strip between the
fence's top and the SRAMs' south edge. At 0.6 the fence is 19.98 um tall
(183.74 to 233.45 um across, the same 588.1 um2), and that layout routed
without overflow.

Channels
--------

The floorplan check now prints the room in front of each SRAM's pin edge and
the logic cells placed there, along the SRAM's height. On the first compact
placement every pin edge kept its channel's width, which the check holds to
at least 8.6 um, and rows beside the narrowed channels were taken:

.. list-table::
   :header-rows: 1

   * - Channel (pin edges)
     - Release 2.0: width, cells
     - Compact: width, cells
   * - bins (both bin files)
     - 18.36 um, 1,352
     - 18.36 um, 1,615
   * - pyramid (both pyramid SRAMs)
     - 18.36 um, 1,497
     - 13.01 um, 1,093
   * - fold (recursive histograms)
     - 18.36 um, 3,564
     - 12.66 um, 2,650
   * - box (box-filter rows)
     - 18.36 um, 692
     - 8.63 um, 248
   * - slot 0 (both slot 0 SRAMs)
     - 18.36 um, 2,364
     - 18.36 um, 4,163
   * - slot 1 (both slot 1 SRAMs)
     - 18.36 um, 865
     - 18.36 um, 3,963

Each count covers the rectangle in front of the pin edge, as wide as the
room and as tall as the SRAM, so the fold count also takes in logic below
the pyramid SRAM, where the rectangle leaves the channel. The slot channels hold about twice release 2.0's
logic, since 10.8 um less height is left under the background SRAMs.

The first layout
----------------

With the fence at 0.6 the layout closed timing but failed two budgets: the
clock tree and the drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 20)
     - First compact layout
   * - Utilization after placement (cells and macros)
     - 55.6%
     - 66.8%
   * - Cells placed, after the tree, at global route
     - 49,967, 51,069, 51,184
     - 50,833, 52,497, 52,557
   * - SLVT placed, after the tree, at global route
     - 2.9%, 5.5%, 7.6%
     - 3.9%, 5.6%, 7.1%
   * - Global route overflow
     - 0
     - 0 (1 edge with the fence at 0.45)
   * - Clock tree depth, insertion at SS after the tree (mean)
     - 5 to 7, 270.6 ps
     - 7 to 9, 350.7 ps
   * - Insertion in the final layout (own check, mean and latest)
     - 251.1 and 260.6 ps
     - 323.9 and 338.3 ps (limit 272 ps)
   * - Setup at SS, final, worst group
     - +79.1 ps (``m_out_tready``)
     - +59.5 ps (``m_out_tready``)
   * - Static drop at 1.1 GHz, ``VDD`` and ``VSS``
     - 1.78% and 2.16%
     - 3.44% and 1.30% (limit 3%)

Setup by group at SS and 909 ps (ps, worst endpoint of each group; the
register groups by unit)::

    group                               2.0 place  compact place  2.0 grt  compact grt  2.0 final  compact final
    registers u_ana_rx                      166.9          189.8    220.1        210.5      212.0          214.9
    registers u_boxfilter                    40.1           44.8    102.5         94.9      104.1           97.2
    registers u_config                      218.0          252.8    271.8        247.9      252.1          246.0
    registers u_equalizer.u_bg_store        181.3          208.0    213.4        189.7      169.7          170.1
    registers u_equalizer.u_curve            19.5           29.5     85.5         93.1       91.3           92.7
    registers u_equalizer.u_equ_rx          136.8          162.0    187.8        177.9      189.0          182.5
    registers u_equalizer.u_interp           29.0           32.9     91.5         96.6       91.1           99.3
    registers u_equalizer.u_out_tx           97.3          165.3    178.6        201.3      178.5          187.9
    registers u_equalizer.u_window           25.7           31.3    106.2         92.9       99.3           96.1
    registers u_hist_bin                    136.2          163.4    200.6        194.8      189.9          187.2
    registers u_hist_fold                    70.5           68.2    111.2         93.1      113.5           92.6
    registers u_pyramid                      47.3           78.1    113.6        104.5      112.8          100.6
    m_out_tready into the output stage       41.0           56.8     76.3         94.3       79.1           59.5
    s_equ inputs                            111.1          153.2     92.6        109.0       91.5          105.0
    s_ana inputs                            297.2          280.3    219.2        196.9      208.5          195.1
    m_out outputs                           175.9          172.8    136.2        141.1      140.0          140.1
    s_ana_tready, s_equ_tready              123.3          154.8    134.3        112.2      141.6          117.2

Placement is ideal-clocked and repaired for setup alone, so the datapath
groups start under the margin there in both outlines; every group but
``m_out_tready`` ended above 75 ps. The denser placement gave shorter wires
and no group lost at placement or global route. ``m_out_tready`` lost
35 ps between global route and the final layout to a hold buffer that the
post-route ECO put on its trunk behind the input buffer (run 24).

Causes
------

Clock tree. The tree builder aimed at 70 ps of slew at SS, as in release
2.0, and on this placement took two levels more (648 buffers, depth 7 to 9,
against 563 and 5 to 7). Tree-only trials on the same placement, insertion
at SS after the tree:

.. list-table::
   :header-rows: 1

   * - Tree options
     - Depth
     - Buffers
     - Mean, latest (ps)
     - Skew (ps)
   * - slew 70 (release 2.0's)
     - 7 to 9
     - 648
     - 350.7, 362.8
     - 20.8
   * - slew 70, longest way 80 um between cells
     - 6 to 8
     - 654
     - 317.3, 325.9
     - 16.6
   * - slew 70, clusters of 24 sinks
     - 6 to 8
     - 795
     - 292.3, 301.0
     - 18.6
   * - slew 70, clusters of 24 sinks within 40 um
     - 5 to 7
     - 840
     - 254.3, 267.9
     - 26.7
   * - slew 75
     - 6 to 8
     - 588
     - 261.7, 273.1
     - 20.6
   * - slew 80
     - 5 to 7
     - 616
     - 275.8, 285.0
     - 17.0

The builder picks its levels itself, and its result moved by 30 ps and more
with small changes of the placement (a cluster diameter of 40 um alone gave
325.8 ps on a later placement). We took the slew aim of 75 ps, the smallest
change that removed the extra levels, into the outline's settings; the
clock pins' slew at TT stays under sign-off's 60 ps limit (run 24).

Drop. The worst point was the even bin SRAM on ``VDD`` (24.1 mV at
(6.34, 38.54) um). Of the chip's bumps, 18 ``VSS`` and 10 ``VDD`` pads land
on the compact die. ``VSS`` took the array with a column between the bin
files, as planned, and dropped 1.30%. Each ``VDD`` pad lay over one
``VDD`` strap of the 10.8 um mesh, 30 feed points in all, and ``VDD``
dropped 3.44%. The plan's fix is half the M8 and M9 pitch, which puts three
straps of each rail under every pad (run 24).

Sign-off's drop check needs extracted wires, so it could not run on the
placed design itself::

    ERROR ir           0 of 1 items passed, 228 s
            error run: extraction found no routed net

It ran on the first routed layout instead, which has the same grid and
feed points, before the floorplan was fixed.

What was not run: sign-off's other checks on these layouts, and the drop at
1.0 GHz.
