Run 18: input-register taps, output-stage fence and setup margin at 909 ps
==========================================================================

Release 1.1 added two structures that the release 2.0 plan decides again
from the 909 ps layout: the input registers of ``s_ana`` and ``s_equ`` on
clock taps of their own, and the fence that holds the output stage over the
``m_out`` pins. The setup repair margin was also derived again, as 75 ps
past the uncertainty (specification, Setup margin). Each was judged in a
layout trial of its own against run 17, with one setting changed from
commit 50a65db and everything else equal. Every trial ran to the hand-off
views, and sign-off's slack and clock checks were run on each at 909 ps
(``signoff run signoff/tauranga_dre_1100.toml --only clocks,slack``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Insertion, mean (ps)
     - Skew (ps)
     - Port skew SS, FF (ps)
     - ``s_ana``, ``s_equ``, ``m_out_tready`` setup (ps)
     - Hold buffers
     - SLVT
   * - Run 17: taps, fence, 30 ps
     - +53.4
     - +13.6
     - 252.4
     - 26.5
     - 13.3, 6.8
     - +171.8, +86.9, +56.3
     - 1,799
     - 4.5%
   * - a: no taps
     - +61.9
     - +13.2
     - 243.8
     - 18.8
     - 7.6, 6.4
     - +196.5, +74.6, +55.8
     - 1,414
     - 4.6%
   * - b: no fence
     - +56.4
     - +13.5
     - 258.3
     - 24.0
     - 13.2, 6.8
     - +198.7, +91.6, +58.4
     - 1,712
     - 6.1%
   * - c: margin 75 ps
     - +80.9
     - +13.0
     - 252.2
     - 26.1
     - 13.6, 6.8
     - +172.6, +113.3, +82.3
     - 1,944
     - 5.2%
   * - d: no taps, no fence
     - +52.4
     - +13.1
     - 304.2
     - 21.5
     - 13.2, 10.9
     - not run
     - 2,039
     - 7.1%
   * - e: no taps, margin 75 ps
     - +51.2
     - +13.0
     - 243.6
     - 18.8
     - 6.8, 5.7
     - +187.9, +100.0, +44.6
     - 1,491
     - 5.2%

Setup and hold are sign-off's worst slack in ``func`` at 909 ps,
insertion, skew and port skew are sign-off's clock figures at SS, the
group slacks come from ``make gap-report`` on the extracted layout, and the
hold buffers from ``make path-report``.

Input-register taps
-------------------

Without the taps the input registers hang on the tree's own leaves, and they
came within -3.0 to +4.9 ps of the registers' mean at FF. Sign-off's port
skew fell from 13.3 to 7.6 ps at SS, the tree's insertion from 252.4 to
243.8 ps and its skew from 26.5 to 18.8 ps, and setup rose by 8.5 ps. The
``s_ana`` inputs gained 25 ps of setup and the ``s_equ`` inputs lost 12 ps,
both far above the margin. Port hold buffers rose from 195 to 263, and the
functional ones fell from 1,025 to 595. The taps go.

Output-stage fence
------------------

Without the fence the placer still put the output registers near their pins
(17.9 um on average against 23.0 um with it), but the tree came out 6 ps
later, the ``m_out`` outputs lost 18 ps, repair swapped 1.6% more of the
cells to SLVT, and the hold buffers changed little. With the taps gone as
well (trial d) the tree builder reached 304 ps at SS, which fails our own
272 ps limit, and SLVT rose to 7.1%. The fence stays. The 40 ps that it cost
the tree in release 1.1 is not seen here: with it the tree is 6 ps earlier.

Setup margin
------------

At 75 ps the register paths came out 87 to 92 ps above the uncertainty in
every trial, for 141 more cells and 0.7 points more SLVT than at 30 ps
(trial c against run 17). The limit is ``m_out_tready``. In trial e its
worst path, into an output register, carries two hold buffers, a
``BUFx2`` on the trunk right behind the pin (38.8 ps at SS) and one at the
register's D pin (25.5 ps), both put there by the hold repair after the
tree or at global routing. That group stayed at +44.6 ps, 30 ps short of the
margin. Run 19 traces the hold buffers to their cause.

Decisions
---------

The taps were removed from the flow (``flow/pre_cts.tcl``,
``flow/post_cts.tcl``), the fence kept, and ``REPAIR_SETUP_MARGIN`` set to
75 in commit f192924. What failed or went unchecked: trial d had no group
report, and no trial ran the whole sign-off.
