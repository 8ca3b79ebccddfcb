Run 19: functional hold buffers traced to their cause
=====================================================

Release 1.1 ended with 937 functional hold buffers and run 17 with 1,025,
and neither count had been traced. ``flow/hold_trace.tcl`` (``make
hold-trace``) follows every chain of functional hold buffers to the launch
and capture registers of the hold paths through it, takes both clock paths
back to the port, names the last cell they share and the cells of each
branch below it (buffers, clock gates, the SRAM hangs), and gives the data
delay and the slack the path would have without its buffers. It then groups
the chains by cause, by clock gate pair and by unit pair. We ran it on run
17's database after the tree (placement parasitics) and on its final
layout (extracted), and read each stage's repair log.

Diagnosis
---------

Most of the buffers were not there for skew::

    by cause (run 17, final layout)             chains buffers  skew  nominal  hold  data  without
    launch and capture behind different gates      652     654  16.3      2.1  15.5  46.9     15.3
    capture on an SRAM hang                        180     228 -13.0    -24.9  58.0  57.3     12.9
    launch gated, capture free                      53      53  22.0      6.3  16.6  59.3     21.1

(median ps over each chain's worst path; "without" is the hold slack
without the chain's buffers, against a repair margin of 12 ps). By the
numbering of the buffers, 224 of the 1,025 came from the repair after
placement, 23 from the repair after the tree and 778 from the repair at
global routing.

- The repair at global routing found 101 ends under its margin and
  inserted 1,035 hold buffers, while its worst end stayed at +9.3 ps for
  about 20 passes. It also pads ends that meet the margin narrowly: 833 of
  the 972 functional chains of the final layout held by 12 ps without their
  buffers. Most are the copies from the configuration's pending set into a
  frame slot (652 chains), whose registers sit behind different clock gates
  with a nominal skew of 2.1 ps and 10 ps of derate on the unshared part of
  their clock paths. The post-route ECO has mended only the ends that miss
  since release 1.0; the repairs after the tree and at global routing did
  not.
- The repair after placement works with ideal clocks. It saw the SRAMs'
  50 ps input hold without the early SRAM clock that the tree stage gives
  them, and padded 86 SRAM inputs with 270 buffers, about two a path. No
  later stage removes them.

Attempts
--------

Each trial starts from trial e of run 18 (no taps, margin 75 ps), adds the
changes named, and runs the whole flow from the floorplan on. Sign-off's
slack and clock checks ran on each at 909 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port, into SRAM, from SRAM, scan hop, functional (total)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - Before: no taps, margin 75 ps (run 18, trial e)
     - 268, 46, 0, 522, 655 (1,491)
     - +51.2
     - +13.0
     - 52,130
     - 5.2%
   * - A, and the SRAM clock pins given a 75 ps lead as ideal latency before the tree
     - 221, 0, 3,137, 629, 3,018 (7,005)
     - -148.4
     - +12.4
     - 58,132
     - 9.3%
   * - A: repairs after the tree and at global routing mend only ends that miss
     - 217, 41, 0, 389, 325 (972)
     - +47.3
     - +11.6
     - 51,597
     - 5.3%
   * - A and C: the repair after placement mends setup alone
     - 199, 3, 0, 331, 316 (849)
     - +82.3
     - +12.5
     - 51,338
     - 7.6%
   * - A, C and up to six SRAMs on a tap (three before)
     - 205, 3, 0, 342, 212 (762)
     - +52.4
     - +12.3
     - 51,195
     - 6.5%

The ideal-latency attempt failed. The lead is about 75 ps at SS but only 25
to 40 ps at FF, so with 75 ps at both corners the repair after placement saw
hold misses on every path out of the SRAMs and padded 3,137 of them, and
setup on those paths fell to -148 ps. It was taken back.

With A and C the functional buffers fell from 655 to 316 and the total from
1,491 to 849, setup rose to +82.3 ps and SLVT to 7.6%. Of the 316 left, the
trace puts 161 on SRAM inputs through one gate (the path report's classes
count only buffers that drive an SRAM pin directly), 100 on pending-to-slot
copies and the rest on a few tens of ordinary register pairs. The SRAMs are
clocked up to 40 ps later than their 75 ps aim at SS (nine of the ten by
10 to 40 ps, on placement parasitics), because few early
taps lie near them. Letting a tap serve six SRAMs took 104 more functional
buffers away (56 on SRAM inputs, 52 on configuration copies), but setup fell to +52.4 ps, 23 ps short of the margin, on
``m_out_tready`` into the equalization receiver's state, whose path carried
two hold buffers (38.0 and 31.9 ps at SS). That trial was not taken.

Outcome
-------

Commit f192924 (with the option in e77dd77) takes A and C:
``flow/place_repair.tcl`` limits the repair after placement to setup, and
``tools/repair_options.tcl`` gives the repairs after the tree and at global
routing the option that ECO already had. The layout of that commit is trial
A and C, byte for byte, and is the layout of release 2.0 (run 20).

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Port
     - Into SRAM
     - From SRAM
     - Scan hop
     - Functional
     - Total
   * - Release 1.1 (run 13)
     - 196
     - 25
     - 0
     - 510
     - 937
     - 1,668
   * - Run 17
     - 195
     - 41
     - 0
     - 538
     - 1,025
     - 1,799
   * - Before the fix (run 18, trial e)
     - 268
     - 46
     - 0
     - 522
     - 655
     - 1,491
   * - Release 2.0 (commit e77dd77)
     - 199
     - 3
     - 0
     - 331
     - 316
     - 849

What stays open: the ``m_out_tready`` group met the 75 ps margin in this
layout (+79.1 ps on the extracted layout), but in four of the seven trial
layouts of runs 18 and 19 hold padding on its trunk, a ``BUFx2`` right
behind the pin at about 38 ps at SS, held it 20 to 35 ps below the margin.
The remaining SRAM-input buffers need an earlier SRAM clock, which the
taps near the SRAMs do not give; the copy buffers need the configuration's
gates on one branch. Neither was tried further.
