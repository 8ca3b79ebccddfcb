Tauranga-DRE specification
==========================

Tauranga-DRE is the dynamic-range equalization engine of an interventional
fluoroscopy image processor. Every frame passes through it twice. On the
analysis pass we measure the frame: a five-level pyramid and a two-pass 5x5
box filter give a coarse background of up to 64x64 samples, and a 256-bin
histogram is folded into a recursive histogram of the frame's stream, whose
filtered percentiles set the display window of that stream's next frame. On
the equalization pass the frame store sends the same frame back. We
interpolate the background at every pixel, add a piecewise-linear compression
curve indexed by the background, and map the sum through the display window
to 12 bits. Both passes take two pixels per clock cycle.

The block is hardened in ASAP7 as one flat macro, ``tauranga_dre``, at
1.0 GHz and at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C), two speed
grades from one layout (see `Speed grades`_). From release 2.1 the block
also comes as a compact derivative, a second layout of the same netlist on a
smaller die, for both grades (see `Compact outline`_). The reference model in
``model/`` is bit-exact with this document, and the RTL is bit-exact with the
model. The interface description gives what is seen at the ports and registers,
including every case where two requests meet on one resource.

Ports
-----

All ports are synchronous to ``clk`` except ``rst_n``. Each stream follows
AXI4-Stream: a beat transfers in a cycle in which ``tvalid`` and ``tready``
are both 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Functional clock, 1.0 GHz or 1.1 GHz by speed grade; 100 MHz in
       scan shift.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low, synchronized inside.
   * - ``s_ana_tdata``
     - in
     - 32
     - Analysis stream: two pixels, or a configuration word.
   * - ``s_ana_tvalid``, ``s_ana_tlast``
     - in
     - 1
     - Valid; end of line (pixel beats) or end of packet.
   * - ``s_ana_tuser``
     - in
     - 2
     - Bit 0 start of frame, bit 1 configuration beat.
   * - ``s_ana_tid``
     - in
     - 2
     - Stream of the frame (0 to 3).
   * - ``s_ana_tready``
     - out
     - 1
     - Registered ready.
   * - ``s_equ_tdata``
     - in
     - 32
     - Equalization stream: two pixels.
   * - ``s_equ_tvalid``, ``s_equ_tlast``
     - in
     - 1
     - Valid; end of line.
   * - ``s_equ_tuser``
     - in
     - 1
     - Start of frame.
   * - ``s_equ_tid``
     - in
     - 2
     - Stream of the frame.
   * - ``s_equ_tready``
     - out
     - 1
     - Registered ready.
   * - ``m_out_tdata``
     - out
     - 24
     - Two 12-bit pixels, or a trailer word.
   * - ``m_out_tvalid``, ``m_out_tlast``
     - out
     - 1
     - Valid; end of line, or last trailer beat.
   * - ``m_out_tuser``
     - out
     - 2
     - Bit 0 start of frame, bit 1 trailer beat.
   * - ``m_out_tid``
     - out
     - 2
     - Stream of the frame.
   * - ``m_out_tready``
     - in
     - 1
     - Ready from the stream switch.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains. ``scan_out`` is driven low in the RTL and by the
       chains after scan insertion.

In a pixel beat the even pixel (lower column) is in bits 15 to 0 and the odd
pixel in bits 31 to 16. On ``m_out`` the even output pixel is in bits 11 to 0
and the odd one in bits 23 to 12. Pixels are unsigned.

Clock, reset and modes
----------------------

There is one clock. In mode ``func`` it runs at 1.0 GHz or 1.1 GHz, by speed
grade, with ``scan_en`` at 0. In mode ``shift`` it runs at 100 MHz at both
grades. While ``scan_en`` is 1, every flop but the reset synchronizer's first
stage is on one of eight scan chains and the clock gates are transparent.
While it is 0 in a stuck-at test, the block captures through its functional
paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``rst_n``
     - Timed
   * - ``func``
     - 1,000 or 909 ps
     - held at 0
     - one period to the synchronizer's first stage, no hold check
     - register paths, stream ports, ``rst_n``
   * - ``shift``
     - 10,000 ps
     - input, 0 to 4,500 ps
     - held at 1
     - the chains, ``scan_en`` to every scan flop and clock gate, and the
       capture cycle of a stuck-at test

Up to release 2.1 ``scan_en`` was a case constant in both modes, so no path
from it was timed. From release 2.2 ``shift`` times it as an input. The
tester drives ``scan_en`` as it drives ``scan_in``, so both get 45% of the
shift period as their input budget, counted from the registers' mean clock
arrival like every other budget.

``rst_n`` passes through a two-flop synchronizer, and only its second stage
drives the logic. In a scan test ``rst_n`` is held at 1, and the second stage
is a scan flop, so a scan load sets the synchronized reset for a capture
cycle. The first stage samples the asynchronous pin and is on no chain. The
synchronized reset is applied synchronously to every
control register, so registers take it at the third rising edge of ``clk``
after ``rst_n`` falls, and leave it at the third rising edge after ``rst_n``
rises. A transfer in the cycles before that third edge is accepted as usual
and then abandoned with its frame. ``rst_n`` must stay low for at least
**4 cycles** of a running ``clk``. That covers the two synchronizer stages,
one reset edge for all logic, and one cycle of margin for the first stage to
resolve.

A reset does the following.

* Both input ``tready`` outputs and ``m_out_tvalid`` are 0 while the
  synchronized reset is active and through cycle 128, where cycle 1 follows
  the third rising edge of ``clk`` after ``rst_n`` rises. The two bin memories
  are cleared in that time, and no port accepts a transfer.
* The pending configuration returns to its reset values.
* Every pipeline, FIFO, counter and frame slot is emptied. A frame that was
  open on either input is abandoned, and no trailer is sent for it.
* The per-stream valid flags are cleared. Until its first fold after reset, a
  stream's display window is the full range (low 0, gain 256).
* Frame numbers restart at 0. The frame store is flushed with the block, so no
  frame analysed before a reset is equalized after it. Beats that arrive on
  ``s_equ`` or ``s_ana`` without a start of frame after a reset are dropped.

The contents of the recursive-histogram SRAM and of the background SRAMs are
not cleared. They are never read before they are written.

Speed grades
------------

From release 2.0 a chip can take the block at 1.0 GHz or at 1.1 GHz, and both
grades are one layout. We close it at a ``func`` period of 909 ps and sign the
same GDS off twice, at the 1.0 GHz limits, which are those of releases 1.0 to
1.2, and at the 1.1 GHz limits. The hand-off has one set of views for both
grades and a functional SDC for each.

The period of 1.1 GHz is 1 / 1.1 GHz = 909.09 ps. We round it to the
picosecond, 909 ps, which errs towards the faster clock. Only the period
differs between the grades, so a layout that meets 909 ps meets the 1.0 GHz
grade with 1,000 - 909 = 91 ps more on every path that the period bounds.

The functional constraints take the period from ``FUNC_PERIOD_PS`` (1000 or
909), and the bound on ``rst_n``, one period, follows it. The port budgets
stay at 450 ps on the inputs, 500 ps on the outputs and 550 ps on each
``tready`` at both grades. They stand for the stream switch's clock-to-output,
drive and wires, which are fixed delays and do not shrink with our period
(design review, R15). Budgets taken as shares of the period would have assumed
a faster switch. The uncertainty also stays at 30 ps for setup and 8 ps for
hold. The 91 ps therefore come off the block's own part of every port path,
as the table shows before the setup uncertainty is taken off.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside the block (ps)
     - Time inside at 1.0 GHz (ps)
     - Time inside at 1.1 GHz (ps)
   * - Register to register
     -
     - 1,000
     - 909
   * - ``s_ana`` and ``s_equ`` inputs
     - 450
     - 550
     - 459
   * - ``m_out`` outputs
     - 500
     - 500
     - 409
   * - ``m_out_tready``, ``s_ana_tready``, ``s_equ_tready``
     - 550
     - 450
     - 359

The equalization latency is exactly 16 cycles at both grades, in the stages
of `Latency`_. A chip that replaces an earlier release keeps its overlay
mixer's offset, so the 1.1 GHz limits lock the latency at min = max = 16
(design review, R12). No stage was added, since the layout met 909 ps without
an RTL change (run 17).

The testbench runs at the design description's 1.0 ns for both grades, and
its figures in cycles (latency, pixels per 1,000 cycles) do not depend on the
period. Sign-off's power check needs the workload's clock within 1% of the
mode's period, and 1.0 ns is 10% off 909 ps. The 1.1 GHz configuration
therefore runs the workload again at 909 ps for its power and drop
(``+case=workload +period_ns=0.909``, design review, R13).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func`` period
     - Sign-off configuration
     - Limits
     - Power workload
   * - 1.0 GHz
     - 1,000 ps
     - ``signoff/tauranga_dre.toml``
     - ``signoff/tauranga_dre.limits.toml``
     - the bench's workload at 1.0 ns
   * - 1.1 GHz
     - 909 ps
     - ``signoff/tauranga_dre_1100.toml``
     - ``signoff/tauranga_dre_1100.limits.toml``
     - the workload again at 909 ps

Both configurations take their shared settings from
``signoff/tauranga_dre.common.toml`` and their feed points from
``signoff/tauranga_dre.feed.toml``, and ``make signoff`` runs both on the one
layout. The layout of release 2.0 is commit e77dd77, and run 20 signed it off
at both grades.

.. list-table::
   :header-rows: 1

   * - Release 2.0 (run 20)
     - 1.0 GHz
     - 1.1 GHz
   * - Setup slack at SS, ``func``
     - +173.3 ps
     - +82.3 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +12.5 ps
     - +12.5 ps
   * - Port registers' spread at SS (limit 5% of the period)
     - 10.5 ps (50 ps)
     - 10.5 ps (45.45 ps)
   * - Power on the workload at TT, and in the SRAMs
     - 74.60 mW, 63.65 mW
     - 78.87 mW, 66.85 mW
   * - Static IR drop (limit 3%)
     - 2.03%
     - 2.16%
   * - Latency (cycles)
     - 16
     - 16
   * - Pixels per 1,000 cycles, analysis and equalization
     - 1,992 and 1,989
     - 1,992 and 1,989 (the bench at 1.0 ns)

Against release 1.2 at 1.0 GHz the layout has +173.3 ps of setup slack
instead of +55.3 ps, and draws 74.60 mW instead of 74.57 mW, with 1.349 mW of
leakage instead of 1.32 mW. Repair swapped more cells to SLVT, about 7.6% of
them against 2.9% in release 1.2 (run 20), well inside the 28% ceiling.

Configuration
-------------

Configuration beats arrive on ``s_ana`` with ``s_ana_tuser[1]`` = 1. Each beat
writes one 16-bit register of the pending set:

.. list-table::
   :header-rows: 1

   * - Bits of ``s_ana_tdata``
     - Field
   * - 15 to 0
     - Value
   * - 23 to 16
     - Register address
   * - 31 to 24
     - Ignored

``s_ana_tlast`` ends a packet, but packets have no other meaning: every beat
writes its register when it is accepted. ``s_ana_tuser[0]`` and
``s_ana_tid`` are ignored on configuration beats. The pending set is copied
into the frame slot when the next analysis frame of any stream starts, and
stays in force for every later frame until it is written again. A stream that
needs settings of its own must have them sent before each of its frames.
A write to an address that the table below does not list changes no
register. From release 1.2 the trailer reports it in ``CFG_IGNORED`` (see
`Output and trailer`_). Configuration beats are accepted in the middle of a
frame, and they then apply from the next frame.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Register
     - Reset
     - Meaning
   * - 0x00
     - ``WIDTH``
     - 2048
     - Pixels per line. The block uses ``wb = WIDTH[11:6]`` clamped to 1 to
       32, so the width is ``W = 64 * wb``.
   * - 0x01
     - ``HEIGHT``
     - 2048
     - Lines per frame. The block uses ``hb = HEIGHT[11:5]`` clamped to 1 to
       64, so the height is ``H = 32 * hb``.
   * - 0x02
     - ``HIST_SHIFT``
     - 3
     - Bits 3 to 0: ``kh``, the recursion shift of the histogram.
   * - 0x03
     - ``PCT_SHIFT``
     - 2
     - Bits 3 to 0: ``kp``, the recursion shift of the percentiles.
   * - 0x04
     - ``PCT_LOW``
     - 655
     - ``qlo``, the low percentile as a fraction of 65536 (655 is 1%).
   * - 0x05
     - ``PCT_HIGH``
     - 64881
     - ``qhi``, the high percentile as a fraction of 65536.
   * - 0x40 + i
     - ``SEG_START[i]``
     - 0
     - Start of curve segment ``i``, unsigned.
   * - 0x80 + i
     - ``SEG_SLOPE[i]``
     - 0
     - Slope of segment ``i``, signed, 8 fraction bits.
   * - 0xC0 + i
     - ``SEG_OFFSET[i]``
     - 0
     - Offset of segment ``i``, signed.

``i`` runs from 0 to ``NUM_SEGMENTS - 1``. ``NUM_SEGMENTS`` is a parameter of
the top, planned at 32 and accepted from 16 to 48. Its value is set in
`Sizing`_, at 31, so ``SEG_START[31]``, ``SEG_SLOPE[31]`` and
``SEG_OFFSET[31]`` (0x5F, 0x9F and 0xDF) are unlisted. Firmware written for
32 segments loses the last one, and ``CFG_IGNORED`` shows it. The reset curve has every start, slope and offset at 0, which
adds nothing to the pixel.

The coarse grid of a frame is ``cw = W / 32`` samples across (2 to 64) and
``ch = H / 32`` rows (1 to 64).

Analysis pass
-------------

Frames on ``s_ana``
^^^^^^^^^^^^^^^^^^^

A pixel beat with ``s_ana_tuser[0]`` = 1 starts a frame, and ``s_ana_tid`` on
that beat names its stream. The frame then takes ``W / 2`` beats a line for
``H`` lines, counted by the block. ``s_ana_tlast`` should mark each line's
last beat. When it does not, the frame's ``ANA_LINE`` flag is set, and the
count still rules. The frame ends with its last counted beat.

A start beat closes a frame that is still open. The closed frame is flagged
``ANA_SHORT`` and finished from the bands that it completed (see
`Short frames`_). Pixel beats that arrive while no frame is open are
dropped and counted in the next frame's ``ANA_DROPPED`` field.

The start beat of analysis frame ``n`` (frames are numbered from 0 after
reset) is held in the input skid buffer, with ``s_ana_tready`` low, until all
of the following hold:

* the fold of frame ``n - 1`` is finished,
* the background of frame ``n - 1`` is final,
* the equalization of frame ``n - 2`` has ended, which releases slot
  ``n mod 2``.

Frame ``n`` then takes slot ``n mod 2``. At that moment the pending
configuration and the current window of the frame's stream (low ``L`` and
gain ``G``) are copied into the slot. The frame is equalized with that
configuration and window.

Pyramid
^^^^^^^

The pyramid has five levels. Each level halves both directions, first by a
rounded horizontal pair average stored at 16 bits, then by a rounded vertical
average of two stored pairs::

    hk(r, c) = (s(r, 2c) + s(r, 2c+1) + 1) >> 1
    vk(r, c) = (hk(2r, c) + hk(2r+1, c) + 1) >> 1

Level 1 reads the pixels (``W`` across) and level ``k`` reads level
``k - 1``. Level 5 has ``cw = W / 32`` samples across and ``ch`` rows. These
are the coarse samples ``Q(r, c)``. The horizontal averages of even rows wait
in line buffers for the odd row.

Box filter
^^^^^^^^^^

Two passes of a 5x5 box filter run on the coarse samples. Outside the grid,
coordinates are clamped to the nearest edge sample::

    S(r, c)   = sum over dr, dc in -2..2 of X(clamp(r + dr, 0, ch-1), clamp(c + dc, 0, cw-1))
    box(r, c) = min(65535, (S(r, c) * 41943 + 2**19) >> 20)

A flat input comes out unchanged, because 25 * 41943 = 2**20 - 1. The
first pass reads ``X = Q`` and gives ``Y``, and the second reads ``Y`` and
gives the background ``B``. ``B`` is written into the frame's slot. The
background is final when its last row is written.

Histogram
^^^^^^^^^

Every pixel of every analysis pixel beat of an open frame counts into bin
``pixel[15:8]``. The even pixel counts into the even bin memory and the odd
pixel into the odd one, one update per memory per cycle, with any sequence of
bins. Counts are 32 bits and saturate at ``2**32 - 1``.

Fold
^^^^

When a frame ends, the fold runs for that frame's stream ``s`` with the
frame's ``kh``, ``kp``, ``qlo`` and ``qhi``. The bin memories are cleared as
they are read. With ``rnd(k) = 2**(k-1)`` for ``k`` > 0 and 0 for
``k`` = 0, and ``>>>`` an arithmetic shift:

#. ``h(b) = min(2**32 - 1, even(b) + odd(b))`` for each bin ``b``.
#. If the stream's valid flag is clear, ``Hn(b) = h(b)``. Otherwise
   ``Hn(b) = H(b) + ((h(b) - H(b) + rnd(kh)) >>> kh)``. ``Hn`` replaces ``H``
   in the recursive-histogram SRAM.
#. ``T = min(2**32 - 1, sum of Hn(b))``, ``tlo = (T * qlo + 2**15) >> 16``
   and ``thi = (T * qhi + 2**15) >> 16``.
#. ``blo`` is the smallest bin whose running sum ``Hn(0) + ... + Hn(b)``
   reaches ``tlo``, and ``bhi`` the smallest that reaches ``thi``. A threshold
   of 0 gives bin 0.
#. The new levels are ``plo = 256 * blo`` and ``phi = 256 * bhi + 255``.
#. If the valid flag is clear, ``Plo = plo`` and ``Phi = phi``. Otherwise
   ``Plo += (plo - Plo + rnd(kp)) >>> kp`` and likewise ``Phi``.
#. The window is ``L = Plo`` and, with ``R = Phi - Plo`` if that is positive
   and 1 otherwise, ``G = min(65535, (16773120 + (R >> 1)) // R)``. Note that
   16773120 is 4095 * 4096.
#. The valid flag is set. ``Plo``, ``Phi``, ``L`` and ``G`` are kept per
   stream. ``L`` and ``G`` are the window of the stream's next frame.

The full range at reset is ``L`` = 0 and ``G`` = 256, which is the formula
above for ``Plo`` = 0 and ``Phi`` = 65535.

The window is empty when ``Phi`` is at or below ``Plo``. Swapped percentiles
(``qlo`` above ``qhi``) give one at once, and after they are put back in order
the level filter can still carry it through the next folds. ``R`` is then 1
and ``G`` is 65535, as for every ``R`` below 256, so a pixel comes out as 0 up
to ``L`` and as 4095 from ``L + 256`` up.

Short frames
^^^^^^^^^^^^

A frame closed by a start beat keeps the histogram counts of all its accepted
pixels and folds them as usual. Its background is built from the bands of 32
lines that it completed, ``chs`` of them, as if ``ch`` were ``chs``. A partial
band is discarded. If no band is complete, the background is one row of
zeros (``chs`` is taken as 1 with ``Q`` = 0). The slot records ``chs`` for the
interpolation, and the frame's trailer carries ``ANA_SHORT``.

Equalization pass
-----------------

Frames on ``s_equ``
^^^^^^^^^^^^^^^^^^^

Equalization frames return in analysis order. The ``m``-th start of frame
accepted on ``s_equ`` after reset is matched with analysis frame ``m``, and
uses its slot: its width, height, curve, window and background.

A start of frame is recognised only on the first beat after a line end, or on
a beat while no frame is open. A beat with ``s_equ_tuser[0]`` = 1 inside a
line is taken as an ordinary pixel beat and flags the frame ``EQU_START``.
A recognised start closes a frame that is still open, which is flagged
``EQU_SHORT``. The closed frame ends at once: its trailer is issued and
its slot released before the start waits for its own background, since
that background may depend on the released slot. Beats after the frame's last line and before the next start
are dropped and counted in the next trailer's ``EQU_DROPPED`` field. The
``s_equ_tid`` of the frame's start beat is compared with the analysis frame's
stream, and a difference sets ``EQU_TID``. Line ends are counted, ``W / 2``
beats each, and a ``s_equ_tlast`` that disagrees sets ``EQU_LINE``.

``s_equ_tready`` follows these rules, so that every accepted pixel beat finds
its output cycle free:

* While no frame is open, it is low until a valid beat is seen at the port.
  A start is then accepted once its background is final, the output FIFO is
  empty and the previous trailer has been issued. Any other beat is dropped.
  It is accepted in the cycle after it is seen, unless an output stall holds
  the input.
* After the last beat of every line it is low for at least one cycle, until a
  valid beat is seen at the port. That beat is accepted if it continues the
  frame, and closes the frame if it is a start.
* After the last beat of a frame it is low for four cycles, in which the
  trailer enters the pipeline. A beat dropped after them counts in the next
  frame's trailer, even when it is taken before this trailer leaves
  ``m_out``.
* After any cycle in which ``m_out_tvalid`` was 1 and ``m_out_tready`` 0, it
  is low until the output FIFO and output register are empty.

Interpolation
^^^^^^^^^^^^^

The background sample ``B(i, j)`` stands for the centre of its 32x32 block,
pixel ``(32 i + 15.5, 32 j + 15.5)``. For the pixel at column ``x`` and line
``y`` of the frame we compute, with ``n = cw`` across::

    t  = 2 x - 31
    j0 = 0, fx = 0               if t < 0
    j0 = t >> 6, fx = t & 63     otherwise
    j0 = n - 1, fx = 0           if j0 >= n - 1
    j1 = min(j0 + 1, n - 1)

and likewise ``i0``, ``i1``, ``fy`` from ``y`` with ``n = chs`` (``ch`` for a
complete frame). Then::

    top = B(i0, j0) * (64 - fx) + B(i0, j1) * fx
    bot = B(i1, j0) * (64 - fx) + B(i1, j1) * fx
    bg  = (top * (64 - fy) + bot * fy + 2048) >> 12

``bg`` never exceeds 65535. The two pixels of a beat always share ``j0`` and
``j1``, since ``t`` of the even pixel is 1 modulo 4.

Curve
^^^^^

Segment ``i`` covers backgrounds from its start. The segment used is the
highest ``i`` from 1 to ``NUM_SEGMENTS - 1`` whose start is at most ``bg``,
or segment 0 if there is none. Starts need not be sorted; the rule holds
as written. With ``d = bg - SEG_START[i]`` (17 bits, signed)::

    c  = (SEG_SLOPE[i] * d + 128) >>> 8
    p1 = clamp(p + SEG_OFFSET[i] + c, 0, 65535)

Window
^^^^^^

With the slot's ``L`` and ``G``::

    dl  = max(0, p1 - L)
    out = min(4095, (dl * G + 2048) >> 12)

Latency
^^^^^^^

A pixel beat accepted on ``s_equ`` in cycle ``a`` is transferred on
``m_out`` in cycle ``a + 16`` if ``m_out_tready`` is 1 when it arrives. The
latency is the same for every beat that meets no output stall.

.. list-table::
   :header-rows: 1

   * - Stages
     - Work
     - Cycles
   * - E1
     - input register, frame and line counters
     - 1
   * - E2
     - position, interpolation weights, background fetch
     - 1
   * - E3 to E5
     - bilinear interpolation and rounding
     - 3
   * - E6 to E11
     - curve compare, encode, select, slope multiply in two stages, offset
       and pixel add with saturation
     - 6
   * - E12 to E15
     - window subtract, 16x16 multiply in two stages, round and saturate
     - 4
   * - E16
     - output register
     - 1

The requirements allow 18 cycles. We keep exactly 16 at both speed grades,
so the two stages that the limit leaves are not used (see `Speed grades`_).
The background samples are fetched from the slot
SRAMs by position, ahead of the pixel that needs them, so no SRAM read lies
on the pixel path.

Output and trailer
^^^^^^^^^^^^^^^^^^

Each pixel beat leaves as one beat with ``m_out_tuser[0]`` on the frame's
first beat, ``m_out_tlast`` on each line's last counted beat, and
``m_out_tid`` equal to the ``s_equ_tid`` of the frame's start beat. After the
frame's last beat (or when a start closes it) four trailer beats follow with
``m_out_tuser`` = 2 and the frame's ``m_out_tid``:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 23 to 16
     - Bits 15 to 0
   * - T0
     - flags
     - analysis frame number ``m`` (modulo 65536)
   * - T1
     - 0
     - bits 15 to 8 ``ANA_DROPPED``, bits 7 to 0 ``EQU_DROPPED``
   * - T2
     - 0
     - window low ``L``
   * - T3 (``m_out_tlast`` = 1)
     - 0
     - window gain ``G``

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 16
     - ``EQU_SHORT``
     - a start closed the equalization frame before its last line
   * - 17
     - ``ANA_SHORT``
     - a start closed the analysis frame before its last line
   * - 18
     - ``EQU_TID``
     - ``s_equ_tid`` differs from the analysis frame's stream
   * - 19
     - ``EQU_START``
     - a start of frame inside a line was ignored
   * - 20
     - ``EQU_LINE``
     - ``s_equ_tlast`` disagreed with the counted line end
   * - 21
     - ``ANA_LINE``
     - ``s_ana_tlast`` disagreed with the counted line end
   * - 22
     - ``CFG_IGNORED``
     - a configuration beat with an unlisted address was accepted on
       ``s_ana`` after the start beat of analysis frame ``m - 1`` (after the
       end of reset, for frame 0) and before the start beat of frame ``m``
       (from release 1.2)

Bit 23 is 0. ``CFG_IGNORED`` covers exactly the beats whose writes frame
``m``'s settings would have taken, in the order of ``s_ana``, so it travels
with the frame like ``ANA_DROPPED`` and follows from the order of ``s_ana``
alone. A beat that queues behind a start beat which waits counts for the next
frame, as its write would. A start that closes a frame early is still a start
beat. A reset clears the flag, so only beats after the reset count for frame
0.

The dropped counts saturate at 255. ``ANA_DROPPED`` counts the analysis pixel
beats dropped between the previous analysis frame's end and this frame's
start, and ``EQU_DROPPED`` the equalization beats dropped since the previous
trailer.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Macro
     - Count
     - Contents
   * - ``fakeram_256x64``
     - 2
     - Pyramid line buffers, four 16-bit values a word. The first holds level
       1 (up to 1,024 values). The second holds levels 2 to 5 at word 0
       (level 2, 128 words), 128 (level 3), 192 (level 4) and 224 (level 5,
       both rows: the even row at 224 and the odd row at 240, since a coarse
       row is sent only once its band is complete).
   * - ``fakeram7_128x64``
     - 1
     - Box-filter rows. Word ``64 p + c`` holds the last four rows of column
       ``c`` of pass ``p``.
   * - ``fakeram_256x128``
     - 4
     - Background, two per slot: one for even coarse rows and one for odd.
       Row ``r`` column ``c`` is at word ``8 (r >> 1) + (c >> 3)``, 16-bit
       lane ``c & 7``.
   * - ``fakeram_256x128``
     - 1
     - Recursive histograms. Stream ``s`` bin ``b`` is at word
       ``64 s + (b >> 2)``, 32-bit lane ``b & 3``.
   * - ``fakeregfile_128x64``
     - 2
     - Bin counts of the even and the odd pixels. Bin ``b`` is at word
       ``b >> 1``, 32-bit half ``b & 1``, written under the bit mask.

Every row ``i0`` and ``i0 + 1`` pair used by the interpolation has one even
and one odd row, so each pixel line reads one word from each background SRAM
of its slot at a time.

The bin memory is read and written in every cycle of counting. The read for a
pixel is issued in the cycle its bin is known, the count returns after the
next edge, and the incremented count is written at the edge after that. When
the next pixel of the same memory falls in the same word, its read meets that
write at one edge. The macro's behaviour in that collision is never used: the
written word is forwarded to the next pixel instead, and the half is selected
after the forward multiplexer.

SRAM clocks
^^^^^^^^^^^

From release 2.3 every SRAM clock pin has a clock gate of its own, inside
the SRAM's wrapper. A single-port SRAM has one gate, and a bin file has two,
``u_read_gate`` on ``rclk`` and ``u_write_gate`` on ``wclk``, so there are 12
in all. They are the strong LVT gates of `Clock gates`_, and their test
enable is on ``scan_en`` like that of every other gate, so in ``shift`` every
SRAM is clocked in every cycle as before.

A gate's enable is a register beside it (``gate_open``, or ``read_gate_open``
and ``write_gate_open`` in a bin file), which the unit loads with the SRAM's
accesses of the next cycle. The gate then passes the edge at the end of
every cycle in which the SRAM is accessed. The enable is registered
because the gate is clocked early. Its clock input lies ahead of the SRAM
pin, which itself is clocked 75 ps ahead of the registers' mean (see `SRAM
clock pins`_), so an enable straight from logic would have about 110 ps,
plus the gate's setup time, less than a path between registers. The
wrappers can also take the access strobe itself as the enable
(``ENABLE_AHEAD`` = 0), for a unit whose placed path report shows room at
909 ps with the 75 ps repair margin. No wrapper uses that form in release 2.3.

Reset sets every enable register, so the gates are open while the reset lasts
and in the first cycle after it. The bin memories are cleared from reset on
(see `Clock, reset and modes`_), and the rest of that clear then opens the
write gates like any other write.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - SRAM (instance)
     - Gate
     - Enable, from the unit's accesses of the next cycle
   * - ``u_pyramid.u_level1_ram``
     - one
     - the beat in stage 1, one stage before the beat that issues the
       access: the write at beat 4k+3 of an even line, the read of word k+1
       at beat 4k+1 of an odd line and the read-back of word 0 at beat 5
   * - ``u_pyramid.u_shared_ram``
     - one
     - the next requests of levels 2 to 5 (``mem_request_next``) and of the
       coarse read-back, each against its turn in the next slot of the
       8-cycle rotation
   * - ``u_boxfilter.u_row_ram``
     - one
     - the next step's pass-1 and pass-2 reads and write-backs, and any row
       or frame start
   * - ``u_hist_fold.u_histogram``
     - one
     - the read sequencer's next state (merge and search reads) and the
       merge stage before the write
   * - ``u_equalizer.u_bg_store.g_slot[s].g_row[p].u_sram`` (four)
     - one each
     - the box filter's next write, with its slot and row parity
       (``bg_write_next``, ``bg_write_next_slot``,
       ``bg_write_next_odd_row``), and the interpolation's next read of the
       even or odd row (``read_next_even``, ``read_next_odd``) in the
       frame's next slot (``frame_slot_next``)
   * - ``u_hist_bin_even.u_sram``, ``u_hist_bin_odd.u_sram``
     - read
     - a pixel entering the counter (``count_valid``), or the fold's next
       read (``bin_read_next``)
   * - ``u_hist_bin_even.u_sram``, ``u_hist_bin_odd.u_sram``
     - write
     - a pixel in the request stage, whose update is written next, or the
       fold's next clear (``bin_clear_next``), which after a reset is the
       next word of the clear

Outside reset every gate is open in its SRAM's access cycles only, except
the box filter's. That one opens at every row or frame start without
decoding the new row's set-up, which costs at most one cycle at each start.
Decoding the set-up a cycle ahead put the enable on the longest path in
synthesis.

Put exactly, an SRAM clock pin rises only at a rising edge of ``clk``, and
only at an edge that one of these allows:

* the SRAM is accessed at that edge (its chip enable, or for a bin file's
  read or write clock the read or write enable, is high),
* ``rst`` was high at the edge before, which covers every edge while the
  reset lasts and the first edge after it,
* for ``u_boxfilter.u_row_ram`` only, a row or frame start
  (``start_row`` or ``frame_start``) was high at the edge before,
* ``scan_en`` is high, so in ``shift`` every edge passes.

Every access, in turn, meets a rising edge at its pin.

Each wrapper checks the enable register at every rising edge of ``clk``: an
access with the enable register low fails the simulation with an error from
the wrapper's assertion (``access_with_gate_open``, or
``read_with_gate_open`` and ``write_with_gate_open`` in a bin file). The
rules above are checked on the pin itself, after the gate, by a
``dre_sram_clock_check`` beside each of the 12 clock pins
(``u_clock_check``, or ``u_read_clock_check`` and ``u_write_clock_check`` in
a bin file). It has no output, so synthesis removes it and the netlist is
the same with or without it. The second and third checks start after the
first rising edge of ``clk`` with ``rst`` high, because the enable registers
are unknown until then.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Fails when
   * - ``pin_rise_at_clock_rise``
     - the pin rises while ``clk`` is low. The gate's latch is closed while
       ``clk`` is high, so a rise with ``clk`` high can only come at its
       rising edge.
   * - ``pin_rise_with_access``
     - the pin rises at an edge that none of the rules above allows
   * - ``access_with_pin_rise``
     - an access sees no rise of its pin at its edge, checked half a cycle
       later, at the falling edge of ``clk``

Sizing
------

``NUM_SEGMENTS`` sets the size of the design, since each segment adds a start,
a slope and an offset to the pending set and to both slots, and a compare to
each lane. We synthesized and placed the design at three settings, with the
same outline, and took the one whose placed standard cells (after the scan
swap and repair, without taps and fill) come nearest 48,000:

.. list-table::
   :header-rows: 1

   * - ``NUM_SEGMENTS``
     - Synthesized cells
     - Placed cells
     - Placed cell area (um2)
   * - 30
     - 44,647
     - 47,466
     - 8,467
   * - 31
     - 45,030
     - 48,105
     - 8,539
   * - 32
     - 45,481
     - 48,247
     - 8,635

``NUM_SEGMENTS`` is therefore 31. The runs are recorded in the project's run
table (runs 3 to 5).

Outline
-------

The outline is derived by the floorplan script from the synthesis at
``NUM_SEGMENTS`` = 31: 7,311.6 um2 of standard cells, 976.6 um2 more for the
scan swap (each of 13,397 flops at the area of its scan version), and
9,349.8 um2 of SRAMs, at 54% utilization, give 32,481 um2 of core. At 2:1
with the long side on the south edge, and with the height a multiple of
2.16 um so that rows and the SRAM pins stay on the track grid, the core is
254.88 x 127.44 um (54.3%). A margin of 2.16 um on every side, which keeps
the rows and the grid's straps clear of the pins on the edge, gives a die of
259.20 x 131.76 um, 34,152 um2. The grid has no rings (see Power grid).

RTL freeze
----------

The RTL is frozen at commit 2ef4fc2, its last change, which set
``NUM_SEGMENTS`` to 31. Derived once more from the synthesis of that RTL, the
outline is the one above, and the floorplan script now uses it as a fixed
number. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

Release 2.0 has one RTL change since the freeze, in commit 50a65db. Writes
to unlisted configuration addresses were dropped without a trace, and since
``NUM_SEGMENTS`` is 31, firmware written for the plan's 32 segments lost the
curve's last segment and could not tell. The change adds ``CFG_IGNORED`` to
T0 (bit 22). A flag in the configuration unit is set by an unlisted write and
cleared by each analysis start. Its copy for the frame sits in the header bank
of each frame slot, which is clock-gated and loaded at the same copy as the
rest of the frame's header, and the trailer takes the copy of the frame's
slot into bit 22. Release 1.2 made the same change as a metal fix on the
layout of release 1.1 (see `Metal fixes`_). There the copy was a flop on the
free-running clock with an enable, because the fix built it from spare flops,
which hang on leaf nets of the tree. In a layout synthesized from the RTL that
reason is gone.

The change's failing test is the bench run ``reset_ignored``, which takes the
reset case and then the ignored case, each with its own frames. The 1.1 RTL
fails it with 7 mismatches, the T0 beats of the flagged frames, and the 2.0
RTL passes it. Release 2.0 has no other RTL change, since the layout met
909 ps without one (run 17). The patches and the fix's scripts of release 1.2
are no longer in the tree, and release 1.2 is rebuilt from its commit,
38a1478.

Release 2.3 makes the second change, in commit 4845dc1: a clock gate at every
SRAM clock pin (see `SRAM clocks`_). Its reason is the power report of
release 2.2's two layouts (run record "Run 28: power of release 2.2's
layouts, before the SRAM clock gates", sections "Power by group" and
"Accesses at the SRAM clock pins"). On the workload at 1.0 GHz release 2.0's
layout draws 74.60 mW, and 33.65 mW of it is the SRAMs' typical-view power.
Those views charge 1.345 pJ at every rising and falling edge of each of the
12 SRAM clock pins, whether the SRAM is accessed or not, while the pins are
accessed in 0.16% (the box-filter rows) to 79.7% (the bin files) of the
workload's cycles.

Each SRAM wrapper now holds its gates and their enable registers. To give
the enables the accesses a cycle ahead, the registers that issue the SRAM
accesses were rewritten as a next-state value and a register that loads it,
with the same functions: the fold's read sequencer and bin clear, the
pyramid levels' requests, the coarse read-back's request, the pyramid's
rotation slot and frame width, the box filter's slot, the interpolation's
read enables and the equalization receiver's frame slot. The next-state
values reach the wrappers over new ports between units only.

.. list-table::
   :header-rows: 1

   * - Unit
     - New ports
   * - ``dre_hist_fold``
     - ``bin_read_next``, ``bin_clear_next``
   * - ``dre_hist_bin``
     - ``fold_read_next``, ``clear_next``, ``scan_en``
   * - ``dre_pyramid_level``
     - ``mem_request_next``
   * - ``dre_boxfilter``
     - ``bg_write_next``, ``bg_write_next_slot``, ``bg_write_next_odd_row``
   * - ``dre_interp``
     - ``read_next_even``, ``read_next_odd``
   * - ``dre_equ_rx``
     - ``frame_slot_next``
   * - ``dre_equalizer``
     - ``scan_en`` and the three ``bg_write_next`` ports
   * - ``dre_bg_store``
     - ``rst``, ``scan_en``, the three ``bg_write_next`` ports,
       ``read_slot_next``, ``read_next_even``, ``read_next_odd``
   * - SRAM wrappers
     - ``rst``, ``scan_en``, ``gate_enable`` (``read_gate_enable`` and
       ``write_gate_enable`` in a bin file)

The ports of ``tauranga_dre`` do not change, nor does the equalization
latency of 16 cycles or the throughput, so the interface description is
unchanged. The wrappers' assertion fails the simulation when an access meets
a closed gate, and the bench, which is unchanged, must pass every case on the
RTL and on the gate-level netlist, with equivalence, coverage and the mutant
bars as before. The outline stays as derived at the freeze.

Release 2.4 adds checks to the RTL and nothing to the netlist, in commit
6042bab: the clock checks of `SRAM clocks`_, one ``dre_sram_clock_check``
beside each SRAM clock pin, and the row SRAM wrapper's ``opening`` input,
which carries the box filter's row and frame starts to its check. Its
reason is three mutants of release 2.3's SRAM clock gates that no bench run
caught (run record "Run 30: release 2.3's layouts with gated SRAM clocks",
section "What failed or is weak"): the
odd bin file's read gate held open, its write gate held open, and its write
gate clocked on the falling edge. The checks have no output, so synthesis
removes them, and the synthesized netlist and the equivalence reference are
byte-equal to release 2.3's (run 34). Release 2.4 therefore keeps release
2.3's layouts.

The floorplan inside this outline is derived in `Floorplan`_.

Floorplan
---------

The core holds ten SRAMs and the standard cells, 51,338 of them after the
clock tree, repair and the ECO stage in the layout of release 2.0 (run 20;
51,275 in release 1.1, run 13), with 8,903.1 um2 of cell area at 56.6%
utilization. 825 of the cells are spare and tie cells (see `Spare cells`_).
The outline, SRAM places, pin plan, grid and spare islands of release 2.0 are
those of release 1.1. The south edge holds 110 pins. The floorplan script
places the SRAMs and the pins from the data flow, and the router's
timing-driven placer places every standard cell. Positions below are die
coordinates in um. The core runs from 2.16 to 257.04 across and from 2.16 to
129.60 up.

SRAM placement
^^^^^^^^^^^^^^

Every SRAM has its signal pins on M4 along one edge, spread over its full
height, and blocks only M1 to M4. It faces its logic through R0 (pins on the
west edge) or MY (pins on the east edge) and is never turned by 90 degrees.
The power grid and the signal routes on M5 to M7 pass over it. The position
is the lower-left corner of the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 8 16 16

   * - SRAM
     - Master
     - Position
     - Orient
     - Pins face
     - Unit
   * - Bin counts, even pixels
     - ``fakeregfile_128x64``
     - 2.16, 28.08
     - MY
     - bins channel
     - ``dre_hist_bin``
   * - Bin counts, odd pixels
     - ``fakeregfile_128x64``
     - 28.88, 28.08
     - R0
     - bins channel
     - ``dre_hist_bin``
   * - Pyramid level 1
     - ``fakeram_256x64``
     - 2.16, 87.60
     - MY
     - pyramid channel
     - ``dre_pyramid``
   * - Pyramid levels 2 to 5
     - ``fakeram_256x64``
     - 37.24, 87.60
     - R0
     - pyramid channel
     - ``dre_pyramid``
   * - Recursive histograms
     - ``fakeram_256x128``
     - 72.32, 45.60
     - R0
     - fold channel
     - ``dre_hist_fold``
   * - Box-filter rows
     - ``fakeram7_128x64``
     - 107.40, 108.00
     - R0
     - box channel
     - ``dre_boxfilter``
   * - Background, slot 0, even rows
     - ``fakeram_256x128``
     - 153.44, 45.60
     - MY
     - slot 0 channel
     - ``dre_boxfilter``, ``dre_interp``
   * - Background, slot 0, odd rows
     - ``fakeram_256x128``
     - 188.52, 45.60
     - R0
     - slot 0 channel
     - ``dre_boxfilter``, ``dre_interp``
   * - Background, slot 1, even rows
     - ``fakeram_256x128``
     - 205.24, 45.60
     - MY
     - slot 1 channel
     - ``dre_boxfilter``, ``dre_interp``
   * - Background, slot 1, odd rows
     - ``fakeram_256x128``
     - 240.32, 45.60
     - R0
     - slot 1 channel
     - ``dre_boxfilter``, ``dre_interp``

The bin files are placed first. Each counts one pixel a cycle with a
read-modify-write whose forward path must close in one cycle next to the
macro (see `Histogram`_). They sit as a mirrored pair on the west edge just
above the south strip, with both ``dre_hist_bin`` copies in the channel
between their pin edges. Their pixels come from the analysis input register,
10 to 40 um to the south-east.

The two pyramid SRAMs sit side by side in the north-west corner, flush with
the north edge, and face the pyramid logic in the channel between them.
Stacked on the west edge with the bin files they would need 176 um of its
127.44 um (design review, R5). The recursive-histogram SRAM follows to the
east and faces west to the fold logic, which lies between it and the bin
files. The box-filter SRAM comes next, also facing west. The filter's logic
lies in front of it and in the gap up to the first background SRAM, which the
filter writes.

The four background SRAMs fill the north-east corner and end flush with the
east edge. The even-row and odd-row SRAMs of one slot face one channel,
because every pixel line reads a word from each of them at a time (see
`Memories`_). The slot 0 odd and slot 1 even SRAMs stand back to back. The
interpolation lanes lie under them, with 80% of their registers at x 153 to
237 and y 5 to 61 in run 11.

Every SRAM but the bin files is flush with the north edge. The core height is
a multiple of 2.16 um, so their M4 pins stay on the 0.048 um track grid.
Under the 84 um SRAMs 43.44 um of core is left for logic.

Sizes across the die
^^^^^^^^^^^^^^^^^^^^

The west edge holds, from the bottom, the south strip, the bin files
(33.6 um), a gap and the pyramid SRAMs (42.0 um). The strip and the gap share
the rest evenly::

    strip = gap = (127.44 - 33.6 - 42.0) / 2 = 25.92 um

That is twelve steps of 2.16 um. The gap above the bin files takes part of
the pyramid logic.

Along the north edge, the pyramid pair, the recursive-histogram SRAM and the
box-filter SRAM take 4 x 16.72 + 3 x 18.36 = 121.96 um from the west edge,
with a channel before each of the last three. The background SRAMs take
4 x 16.72 + 2 x 18.36 = 103.60 um from the east edge. That leaves
254.88 - 121.96 - 103.60 = 29.32 um between them, which the placer fills
with the box filter's logic and the output FIFO.

Channels
^^^^^^^^

Each signal pin of an SRAM needs one vertical track in the channel in front
of its pin edge. The vertical layers M3, M5 and M7 have pitches of 0.036,
0.048 and 0.064 um, which give 64.2 tracks per um together. We count on half
of them, 32 tracks per um, since the cells use M3 and the grid takes part of
M5 and M7.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pin edges facing it
     - Signal pins
     - Width needed (um)
   * - bins
     - both bin files
     - 2 x 210
     - 13.12
   * - pyramid
     - both pyramid SRAMs
     - 2 x 139
     - 8.69
   * - fold
     - recursive histograms
     - 267
     - 8.34
   * - box
     - box-filter rows
     - 138
     - 4.31
   * - slot 0
     - both slot 0 SRAMs
     - 2 x 267
     - 16.69
   * - slot 1
     - both slot 1 SRAMs
     - 2 x 267
     - 16.69

All six channels are 18.36 um wide, 1.67 um more than the widest need. The
floorplan script would put a soft placement blockage over any channel
narrower than its pins need, and in this floorplan there is none. Global
routing holds back a quarter of the tracks on M2 to M4 and a tenth on M5 and
M7, but none on M6. Nets between the two background channels cross the
abutting pair on M6, where the grid leaves only one or two tracks a gcell.

Halos and blockages
^^^^^^^^^^^^^^^^^^^

Standard-cell rows end 2.16 um from the sides of every SRAM and 1.08 um from
its top and bottom, so no cell is placed against a pin edge. The power
grid's SRAM connection uses a halo of 0.54 um around each SRAM. There are no
placement blockages, and no routing blockages beyond the SRAMs' own
obstructions on M1 to M4. Placement aims at a density of 60%.

The floorplan check in CI holds the placed design to these rules: every SRAM
in R0 or MY, none within 25 um of the south edge, at least 5 um free in front
of every pin edge, no cell inside a halo, utilization from 50% to 62%, and no
signal above M7. These limits are those of release 2.0's outline, and the
compact derivative has its own (see `Floorplan check limits`_).

Logic against the pins
^^^^^^^^^^^^^^^^^^^^^^

The SRAMs, pins, grid and halos are fixed, and so is one region for global
placement: the output stage is fenced over the ``m_out`` pins. The floorplan
script (``flow/output_region.tcl``) takes the span of the ``m_out`` pins
that the pin plan put on the south edge, 200.6 to 255.0 um, and raises the
fence from the core's south edge. It holds the output stage's 971 registers
(the FIFO, the output register and the pointers) and the 2,221 gates whose
every load is one of them, 590.3 um2, at 0.45 density, which gives a fence
of 54.5 x 24.3 um. The fence is lifted right after global placement, so
that repair and clock buffers may go anywhere. The router's timing-driven
placer places every other standard cell. In run 13 (commit e4d09c8):

.. list-table::
   :header-rows: 1

   * - Logic
     - Registers
     - x (um)
     - y (um)
     - Its pins, x (um)
   * - ``s_ana`` input register
     - 39
     - 18 to 84
     - 3 to 17
     - 4.1 to 127.6
   * - ``s_equ`` input register (pixels)
     - 32
     - 135 to 182
     - 2 to 4
     - 131.6 to 198.8
   * - Window multipliers, both lanes
     - 176
     - 174 to 228
     - 8 to 37
     -
   * - Output FIFO
     - 928
     - 200 to 254
     - 2 to 26
     -
   * - Output register
     - 30
     - 200 to 222
     - 2 to 12
     - 200.6 to 255.0

The input registers of both input streams sit in the south strip against
their pins, and the output stage fills the strip's east end under the
background SRAMs. The window multipliers moved east with it, between the
``s_equ`` pins and the output stage. The registers behind the ``m_out``
outputs lie 22.1 um from their pins on average and 42.9 um at most,
counted along the axes (129.1 and 154.1 um in release 1.0). ``m_out_tready``
reaches the output stage's loads and pointers and the ``s_equ`` receiver's
state, 54.6 um away on average.

Pin plan
--------

All three streams are on the south edge, west to east in the port order of
the abutting stream switch. The pin plan (``flow/pin_plan.txt``) lists that
order, and the pin placement reads it. ``clk`` and ``rst_n`` sit between the
analysis and equalization groups at the middle of the edge, where the clock
tree starts. The pins ahead of ``clk`` fill the west half of the edge evenly,
and those after ``rst_n`` the east half. The analysis stream thus enters
below the histogram, pyramid and fold in the west, and the equalization and
output streams below the interpolation and the background SRAMs in the
east.

.. list-table::
   :header-rows: 1
   :widths: 14 44 8 22 12

   * - Group
     - Ports, in order
     - Pins
     - From, to (um)
     - Pitch (um)
   * - analysis
     - ``s_ana_tdata[0]`` to ``[31]``, ``s_ana_tuser[0:1]``,
       ``s_ana_tid[0:1]``, ``s_ana_tlast``, ``s_ana_tvalid``,
       ``s_ana_tready``
     - 39
     - x 4.140 to 127.596
     - 3.248
   * - clock, reset
     - ``clk``, ``rst_n``
     - 2
     - x 129.084, 130.092
     -
   * - equalization
     - ``s_equ_tdata[0]`` to ``[31]``, ``s_equ_tuser``,
       ``s_equ_tid[0:1]``, ``s_equ_tlast``, ``s_equ_tvalid``,
       ``s_equ_tready``
     - 38
     - x 131.580 to 198.780
     - 1.815
   * - output
     - ``m_out_tdata[0]`` to ``[23]``, ``m_out_tuser[0:1]``,
       ``m_out_tid[0:1]``, ``m_out_tlast``, ``m_out_tvalid``,
       ``m_out_tready``
     - 31
     - x 200.604 to 255.036
     - 1.815
   * - scan (west edge)
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 7
     - 17
     - y 6.732 to 83.052
     - 2.400

Each half of the south edge runs from 2 um inside the core edge to 2 um short
of the middle (129.60 um), which is 123.44 um. The west half has 39 pins and
38 gaps of 3.248 um, the east half 69 pins and 68 gaps of 1.815 um. Every pin
moves to the nearest M5 track (0.048 um pitch), so neighbouring pins lie
3.216 or 3.264 um apart in the west and 1.776 or 1.824 um apart in the east.
The stream pins are 0.024 x 0.192 um on M5 at the die edge. The scan pins are
on M4 on the west edge, where they avoid the two SRAMs flush with it by
2.16 um. The 43.2 um left there is shared by 17 pins at 2.4 um.

Because the block keeps the switch's order, the wires between the two edges
never cross. Where the switch's pins lie at another pitch, the chip's routing
fans between the two edges without a crossing. The floorplan check in CI
holds every stream pin to the south edge in the plan's order.

Power grid
----------

The grid is a set of straps on every layer from M5 up, tied to the row rails
below and to the block's supply pins on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.120
     - 2.7
     - straps, joined to the rails by via stacks and to the SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The two nets alternate on every layer. The rails join the M5 straps through
via stacks, and each layer from M5 up joins the next one through via arrays.
The core straps run over the SRAMs. Each SRAM has M4 supply stripes across
its width, one per net every 0.768 um, and they join every M5 strap of their
net that crosses them.

Current
^^^^^^^

Sign-off's power of run 11 with the workload's activity at TT (0.7 V) is
74.6 mW, of which 10.9 mW is in the standard cells and 63.6 mW in the SRAMs.
The SRAM figure is their typical-view power under the workload (33.6 mW) plus
the 3 mW per SRAM that the drop target assumes, so a bin file is charged
8.52 mW and each other SRAM 5.82 to 5.84 mW. Each rail carries
74.6 / 0.7 = 106.5 mA, of which 90.9 mA serves the SRAMs and 12.2 mA a single
bin file.

The layout of release 2.0 draws 74.60 mW at 1.0 GHz, 63.65 mW of it in the
SRAMs, and 78.87 mW at 1.1 GHz, 66.85 mW of it in the SRAMs (run 20). At
1.1 GHz each rail carries 78.87 / 0.7 = 112.7 mA. With the SRAM clocks
gated, release 2.3's layout of the same outline draws 51.76 mW at 1.0 GHz
and 53.78 mW at 1.1 GHz, 40.87 and 41.81 mW of it in the SRAMs, so each
rail carries 73.9 and 76.8 mA (run 30). A bin file is now charged
7.43 mW at 1.0 GHz.

Drop budget
^^^^^^^^^^^

The limit of 3% of the 0.7 V supply that the drop analysis uses is 21 mV per
rail. We share it out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Layers
     - Budget
     - Estimate at a bin file
   * - Rails
     - M1 and M2, up to the M5 straps
     - 0.2% (1.4 mV)
     - 0.04 mV
   * - Straps
     - M5, M6, M7 and the SRAM joins
     - 1.2% (8.4 mV)
     - 5.3 to 7.3 mV
   * - Mesh
     - M8 and M9, from the feed points
     - 1.6% (11.2 mV)
     - about 10.5 mV
   * - Total
     -
     - 3.0% (21 mV)
     - about 18 mV

Sign-off measured 2.03% (14.2 mV) on VSS and 1.68% (11.7 mV) on VDD in run 11,
both at the even bin file (x 6.34, y 45.0). On the layout of release 2.0 it
measured 2.03% at 1.0 GHz and 2.16% at 1.1 GHz (run 20), and on release
2.3's layout of that outline 1.76% and 1.86% (run 30). The analysis reports
the drop at the cells and SRAMs, not by layer, so the split above is a budget.
The estimates use the sheet resistances that the drop analysis takes (M1
1.268, M2 0.832, M5 0.463, M6 0.38, M7 to M9 0.401 ohm per square, V4 11.8 ohm
a cut). A strap with a uniform load of i per um, fed every L um, drops i r L\
:sup:`2` / 8 midway, with r its resistance per um.

* Rails. The densest logic of run 11 draws 2.25 uW/um2 (the even curve lane
  and the clock root, over a 10.8 um tile), which is 3.21 uA/um2. A rail of
  each net every 0.54 um then carries 1.74 uA per um, and M1 and M2 in
  parallel give 27.9 ohm/um. Between M5 straps 2.7 um apart the rail drops
  0.04 mV (0.18 mV at 5.4 um). The drop analysis agrees. Along a row, the
  cells within one strap pitch differ by at most 0.56 mV at the 99th
  percentile, and by 2.4 mV next to a bin file.
* Straps. The 12.2 mA of a bin file enters its three M5 straps of each net
  through 132 two-cut vias (0.55 mV). It runs along M5 to the M6 straps
  5.4 um apart (0.12 mA/um on 3.86 ohm/um, 1.7 mV), along M6 to the M7 straps
  (1.1 mV), and along one or two M7 straps to the M8 straps 10.8 um apart
  (0.36 mA/um on one strap of 0.74 ohm/um, 2.0 to 3.9 mV).
* Mesh. The M8 and M9 straps of one net act as a sheet of
  0.401 x 10.8 / 1.6 = 2.7 ohm per square. A bump feeds 106.5 / 18 = 5.9 mA
  on average over its 43.2 um tile. A uniformly loaded disc of that area
  (radius 24.4 um), fed over 5.4 um at its centre, drops
  (I R / 2 pi) (ln(24.4 / 5.4) - 1/2) = 2.6 mV. The two bin files put
  24.3 mA, four times that, under one pair of bumps, which gives about
  10.5 mV there.

The estimates add up to more than the measured drop, partly because the mesh
spreads the bin files' current to more than one bump.

Strap pitches
^^^^^^^^^^^^^

The rails alone would allow M5 straps every 5.4 um. The 2.7 um pitch serves
the SRAMs, which join the grid only where an M5 strap crosses their supply
stripes. A bin file, 8.36 um wide, is crossed by three M5 straps of each net
at 2.7 um and by one or two at 5.4 um, which would put up to three times the
current through each join. In run 2 (a working copy before commit
9ef4390), M5 straps every 2.7 um together with the 10.8 um mesh took the
flow's own drop figure from 4.65% to 1.25% on VDD. Those figures used the
timer's default activity with every M9 strap fed, so they are not sign-off's.

M7 straps every 5.4 um replace the via stacks from M5 straight to M8, whose
M6 and M7 pads broke the M6 width and V7 enclosure rules in run 8 (a working
copy after commit 46c068b). With the M7 straps every 10.8 um the drop with
bump feed points was 2.89%, and every 5.4 um it is 2.03% (run 8, layouts 3
and 4, and runs 9 and 11).

Feed points
^^^^^^^^^^^

The drop analysis takes ideal supplies at the feed points that the sign-off
configuration lists in its ``[power]`` table, not along every M9 strap. They
model a bump array on a 43.2 um grid per rail (four M9 pitches), with the VSS
array offset from the VDD array by half a pitch in both directions. Each
16 um pad feeds the M9 straps of its net under it at three points 5.4 um
apart. A VDD pad covers one strap and a VSS pad two, which gives 54 VDD and
108 VSS points. Feeding every M9 strap would understate the drop, since it
gave 2.25% where the bumps gave 2.89% (run 8, layout 3). The centre of the
even bin file lies 22 um from the nearest VSS feed point and 7 um from the
nearest VDD one, so VSS is the worse rail.

Clock tree
----------

The clock enters at the middle of the south edge (x 129.08 um). After
placement the router's tree builder builds one tree from the port to every
register. It is bounded to 25 ps of skew and 70 ps of slew at SS, uses LVT
buffers from ``BUFx4`` to ``BUFx24``, lets a leaf buffer drive at most 64
pins, and routes the upper half of the levels at double spacing. The clock
nets are routed on M4 to M7.

Our own limits are 272 ps of insertion delay and 36 ps of skew at SS.
Releases 1.0 to 1.2 were held to 300 ps and 40 ps at 1.0 ns, which are 30%
and 4% of the period. We take the same shares of the 909 ps at which the
layout is closed, 0.30 x 909 = 272.7 ps and 0.04 x 909 = 36.4 ps, and round
them down. A skew
bound of 25 ps in the builder leaves 11 ps of the 36 ps to routing and
repair. Aiming at 70 ps of slew instead of 60 ps took one level out of the
tree, with the insertion delay falling from 288 to 261 ps and the skew from
20.8 to 15.9 ps (run 8, layouts 2 and 3). In run 13 the tree had 703
buffers, 626 of them at the leaves, and a register was 6 to 8 cells from the
port.

The fence that holds the output stage over the ``m_out`` pins (see `Logic
against the pins`_) stays in release 2.0. In release 1.1 the tree came out
about 40 ps later than in release 1.0, and trial layouts put most of that on
the fence (run 13, attempts 3 and 4). At 909 ps a trial without the fence
found the reverse (run 18, trial b). Without the fence the tree came out
6 ps later, the ``m_out`` outputs lost 18 ps of setup, and repair swapped
1.6 points more of the cells to SLVT. Without the fence and the
input-register taps the builder reached 304 ps, over our 272 ps limit. The
port budgets count from the registers' mean arrival, so a later tree costs no
port slack. It costs about 2 ps of derate on each side of a path between
distant branches, and more hold buffers.

Clock gates
^^^^^^^^^^^

There are 132 clock gates. The units have 120 of them (``ICGx2``, through
the wrapper ``dre_clock_gate``), 3 to 5 buffers from the port, and 9,477
registers (70.7%) are behind one. The placer puts each with its registers.
The other 12 sit at the SRAM clock pins (``ICGx8DC_ASAP7_75t_L``, through
``dre_clock_gate_x8``, see `SRAM clocks`_). Every gate's test enable is on
``scan_en``, so all gates are transparent in ``shift``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - What each gate clocks
     - Place in run 11, x and y (um)
   * - ``dre_config``, pending set
     - 93
     - start, slope or offset of one segment
     - 76 to 212, 5 to 39
   * - ``dre_config``, frame slots
     - 8
     - header, starts, slopes or offsets of one slot
     - 95 to 200, 16 to 38
   * - ``dre_boxfilter``
     - 8
     - engine, each pass's window, five words collected for the background
     - 99 to 173, 92 to 113
   * - ``dre_hist_fold``
     - 5
     - datapath, each stream's levels and gain
     - 52 to 82, 33 to 52
   * - ``dre_pyramid``
     - 6
     - level 1, levels 2 to 5, coarse-row output
     - 27 to 68, 86 to 108
   * - SRAM wrappers
     - 12
     - the clock pin of one SRAM, or the read or the write pin of a bin file
     - beside the pin (from release 2.3)

The SRAM gates are a strong LVT cell because each one drives a 25 fF SRAM
clock pin in the place of the ``BUFx12f`` that stood beside the SRAM up to
release 2.2. The units' ``ICGx2`` is an RVT cell that synthesis keeps and
repair cannot resize. Into that pin it takes about 110 ps at SS and 47 ps at
FF, with an edge of about 185 ps, against the buffer's 35 and 18 ps. No tap
could give the SRAMs those 75 ps back, since nine of the ten already come 10
to 40 ps behind their aim in release 2.0's layout. At FF their lead over the
registers would fall from 25 to 40 ps to about -4 to +11 ps, against 58 ps of
SRAM input hold with the uncertainty, and about 1,199 SRAM inputs would need
delay cells. ``ICGx8DC_ASAP7_75t_L`` takes about 37 ps at SS and 19 ps at FF
into 25.5 fF, close to the buffer, so the taps, the 75 ps lead and the SRAMs'
hold stay as they were (design review, R25).

SRAM clock pins
^^^^^^^^^^^^^^^

Left alone, the tree builder would balance the SRAMs on a macro tree of their
own. Their 12 clock pins (one per single-port SRAM, the read and write clocks
of each bin file) are each driven by a clock gate (see `SRAM clocks`_), and
the gates' clock inputs are taken off the clock net before the tree is built
and hung on it afterwards. Each gate is placed beside its pin, where up to
release 2.2 a ``BUFx12f`` gave the 25 fF pin a sharp edge, and it is fed from
a tap of the tree ahead of every unit clock gate through a ``BUFx8`` placed at
the tap, so that the tree sees one small load. The tap is chosen to clock the
SRAM 75 ps ahead of the registers' mean arrival at SS, aiming within 10 ps.
The early clock covers the 50 ps hold of the SRAM inputs at FF without delay
chains. Paths into the SRAMs had more setup slack at placement than paths out
of them, so they pay for it. The flow's clock report gives the lead and the
edge at every SRAM clock pin at SS and FF.

The tap is taken from the 24 best forecasts, and the taps near the aim are
few. In release 1.1 the SRAMs were clocked 42.9 to 68.9 ps ahead of the
registers' mean at SS on the routed layout (run 13). In release 2.0 they
were clocked from 2.5 ps ahead of the aim to 40.4 ps behind it at SS, 35 to
78 ps ahead of the mean on placement parasitics (run 19), which leaves some
hold at their inputs to the repair (see `Hold margin`_).

With the gates of release 2.3 at the pins, the routed layout of release
2.0's outline clocks the SRAMs 40.6 to 74.8 ps ahead of the registers' mean
at SS and 21.8 to 41.1 ps at FF, so they still come up to 34.4 ps behind
the aim. The even bin file's read pin (40.6 ps) and the pyramid's shared
SRAM (41.2 ps) are the latest. The compact layout clocks them 61.7 to
74.2 ps ahead at SS and 37.2 to 44.8 ps at FF. The gate gives the pin an
edge of 33.4 to 34.4 ps at SS and 16.9 to 17.8 ps at FF in both layouts
(run 30).

Input port registers
^^^^^^^^^^^^^^^^^^^^

The port budgets count from the registers' mean clock arrival. In release
2.0 the input registers of ``s_ana`` and ``s_equ`` hang on the tree's own
leaves, as every other register does. Release 1.1 had taken the 112
registers that the inputs reach off the clock net and hung them in groups on
taps of their own, chosen to bring each group to the mean at SS (run 13).
On the routed layout those groups came -18.4 to +1.8 ps from the mean at SS,
so the input registers were clocked early, the inputs lost 24 to 27 ps of
setup, and sign-off's port skew rose from 7.3 to 16.7 ps.

We decided the taps again at 909 ps, in a trial layout without them against
run 17, with everything else equal (run 18, trial a).

.. list-table::
   :header-rows: 1

   * - Figure
     - With taps (run 17)
     - Without taps (run 18, trial a)
   * - Port skew at SS and FF (sign-off)
     - 13.3 and 6.8 ps
     - 7.6 and 6.4 ps
   * - Insertion delay at SS, mean, and skew (sign-off)
     - 252.4 and 26.5 ps
     - 243.8 and 18.8 ps
   * - Setup slack at SS, 909 ps (sign-off)
     - +53.4 ps
     - +61.9 ps
   * - Setup slack of the ``s_ana`` and ``s_equ`` inputs
     - +171.8 and +86.9 ps
     - +196.5 and +74.6 ps
   * - Hold buffers on port paths and on functional paths
     - 195 and 1,025
     - 263 and 595

Without the taps the input registers came within -3.0 to +4.9 ps of the
registers' mean at FF. The tree was earlier and tighter, and setup rose by
8.5 ps. The ``s_ana`` inputs gained 25 ps and the ``s_equ`` inputs lost
12 ps, both far above that trial's 30 ps margin. The ports took 68 more hold buffers, but
the functional paths 430 fewer. The taps therefore went. On the release
layout the port registers' spread is 10.5 ps at SS (run 20), within
sign-off's limit of 5% of the period (45.45 ps at 1.1 GHz, 50 ps at
1.0 GHz).

Clock figures
^^^^^^^^^^^^^

Our own clock check reads the flow's clock report and fails above 272 ps of
insertion or 36 ps of skew at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.3 (run 30)
     - Release 2.0 (run 20)
     - Release 1.1 (run 13)
     - Release 1.0 (run 11)
   * - Insertion delay at SS, mean of the registers
     - at most 272 ps
     - 245.7 ps (sign-off), latest register 256.5 ps (own check)
     - 252.4 ps (sign-off), latest register 260.6 ps (own check)
     - 282.1 ps (sign-off), latest register 289.0 ps (own check)
     - 241.3 ps, latest 249.9 ps
   * - Skew at SS
     - at most 36 ps
     - 19.3 ps (sign-off), 21.9 ps (own check)
     - 23.0 ps (sign-off), 24.0 ps (own check)
     - 26.6 ps (sign-off), 27.2 ps (own check)
     - 15.9 ps, 16.3 ps
   * - Insertion delay and skew at FF
     -
     - 146.6 ps (sign-off), 16.5 ps (own check)
     - 154.8 ps (sign-off), 15.8 ps (own check)
     - 163.9 ps (sign-off), 18.0 ps (own check)
     - 145.8 ps, 15.0 ps
   * - Slew at the register clock pins, TT
     - at most 60 ps (sign-off)
     - 46.1 ps
     - 41.9 ps
     - 46.5 ps
     - 43.4 ps
   * - Largest slew at a register or SRAM clock pin, SS
     - 70 ps (tree builder's aim)
     - 64.9 ps
     -
     - 70.1 ps
     - 65.0 ps
   * - Port registers' spread around the mean, SS and FF
     - at most 5% of the period (sign-off)
     - 5.2 and 5.8 ps
     - 10.5 and 7.7 ps
     - 16.7 and 9.2 ps
     - 7.3 and 4.8 ps
   * - SRAMs ahead of the registers' mean, SS
     - 75 ps, within 10 ps
     - 40.6 to 74.8 ps
     - 35 to 78 ps on placement parasitics
     - 42.9 to 68.9 ps
     - 45.9 to 76.9 ps

Setup margin
------------

From release 2.0 the layout is closed at a period of 909 ps. Repair after the
tree and after global routing aims at 75 ps of setup slack past the 30 ps
uncertainty at SS, so that a metal fix on one of the worst paths has room for
one spare gate and its detour (see `Spare cells`_). Releases 1.0 to 1.2, at
1.0 GHz, kept 30 ps. Without a margin repair stopped at the first positive
slack, and release 1.0 signed off at +20.2 ps. The margin applies from the
tree on only. In the floorplan's repair, which works on wire-load estimates
before placement, it left on LVT the cells that the repair would have moved to
RVT, and a trial layout then took 2,531 hold buffers (run 13, attempt 7).

The margin is what one spare costs a path at SS, and that does not depend on
the period. A fix cuts a net of the path and puts a spare into it at an island
a distance d away, counted along the axes. The net's driver then drives d of
wire and the spare's input, and the spare drives d of wire back, the net's own
wire and the original loads. We measured this on small chains of the kit's
cells, timed once with the spare and once without, and took the difference of
the latest arrival at the outputs of the loads.

The chains use the kit's SS libraries (0.63 V, 100 C, NLDM) and the 5% late
derate of our constraints on cells and wires. The driver is an LVT ``NAND2x2``
(input ``A``) or an LVT ``FAx1`` (``A`` to ``CON``), as in the carry-save
reductions, with an input slew of 20 or 60 ps. It drives 3 um of wire into two
or four loads, each the ``B`` input of an LVT ``MAJx2`` (1.09 fF) that drives
1.5 fF. With the spare, the driver's net is d of wire to the spare, and the
spare's net is d back and the same 3 um to the loads. The wires are given to
the timer as distributed RC in sections of 0.5 um, with the mean of the
platform's M2, M3 and M4 values (34.3 ohm and 0.176 fF per um), since a detour
runs along both axes, and with a V1 and a V2 at every pin. Each cost is the
worst over the spare's inputs and both edges. The spare flop is left out,
because a flop put into a path splits it into two cycles.

.. list-table::
   :header-rows: 1

   * - Delay added at SS (ps), over both drivers, loads and slews
     - d = 5 um
     - 10 um
     - 14 um
     - 28 um
   * - ``INVx2``
     - -4 to 19
     - 14 to 32
     - 28 to 45
     - 57 to 96
   * - ``BUFx4``
     - -4 to 29
     - 13 to 36
     - 25 to 48
     - 60 to 92
   * - ``NAND2x1``
     - 8 to 35
     - 28 to 45
     - 43 to 57
     - 76 to 113
   * - ``NOR2x1``
     - 19 to 39
     - 41 to 55
     - 54 to 72
     - 85 to 132
   * - ``AOI21x1``
     - 13 to 34
     - 33 to 48
     - 49 to 63
     - 77 to 120
   * - ``OAI21x1``
     - 15 to 35
     - 35 to 50
     - 50 to 66
     - 78 to 122
   * - ``AO22x1``
     - 22 to 55
     - 41 to 66
     - 56 to 74
     - 99 to 122
   * - ``NAND2x1`` and ``INVx2`` (AND)
     - 1 to 30
     - 16 to 38
     - 29 to 48
     - 67 to 91
   * - ``NOR2x1`` and ``INVx2`` (OR)
     - 11 to 35
     - 29 to 49
     - 43 to 63
     - 75 to 112

With no detour a spare costs 8 to 44 ps behind the ``NAND2x2``, and the
``AO22x1`` costs the most (34 to 44 ps), since it has two stages. Each um of d
then adds 1.3 to 2.4 ps behind the ``NAND2x2`` and 3.2 to 4.3 ps behind the
``FAx1``, whose ``CON`` output is weak. Behind the ``FAx1`` a near spare can
even shorten the path, because it takes the loads off that output. On M2 alone
the costs rise by at most 3.7 ps at 14 um and 8.5 ps at 28 um.

We take 75 ps. It covers any single spare gate at an island within 14 um, and
the lattice puts an island that close to every place away from the SRAMs. It
also covers an AND or an OR made of a two-input spare and the island's
``INVx2``. The worst case at 14 um is the ``AO22x1`` behind the ``NAND2x2``
into four loads, at 74.2 ps. The margin does not cover spares beyond the
pitch. Beside the SRAMs the placed design of release 1.1 had logic 18.3 to
20.8 um from the nearest spare of a type, the final layout 23.2 to 25.1 um
(see `Count and distribution`_), and after the fix of release 1.2 logic lies
up to 28.5 um from an idle one (run 15). At 28 um an ``INVx2`` or a ``BUFx4``
needs up to 21 ps more than the margin, an ``AO22x1`` 47 ps more and a
``NOR2x1`` 57 ps more. On M2 alone the ``AO22x1`` at 14 um into four loads
takes 76.5 ps, 1.5 ps over. The 30 ps of release 1.1 covered a spare in place,
the ``AO22x1`` apart, and an ``INVx2`` or a ``BUFx4`` within 5 um.

We first estimated the gap from the worst register path of release 1.1 (+55.3
ps at 1.0 ns, run 13), taken down by 91 ps to about -36 ps at 909 ps, which
would have been 111 ps short of the margin. That slack was where repair had
stopped once it reached its 30 ps margin, not what the logic could do.
Synthesized and placed at 909 ps, the design met the period before any repair,
with its worst register path at +12.2 ps at SS on ideal clocks (run 17). Every
path with less than 166 ps of slack at 1.0 GHz is a repair target at 909 ps,
and repair reaches the margin on all of them without an RTL change.

With the margin at 75 ps the register paths came out 87 to 92 ps above the
uncertainty in every trial layout, for 141 more cells and 0.7 points more
SLVT than at 30 ps (run 18). On the release layout every group meets the
margin. The table gives the worst setup slack of each group at SS at 909 ps
on the extracted layout, with the 30 ps uncertainty (``make gap-report``).

.. list-table::
   :header-rows: 1

   * - Group
     - Run 17, margin 30 ps (ps)
     - Release 2.0, margin 75 ps (ps, run 20)
   * - ``m_out_tready`` into the output stage
     - +56.3
     - +79.1
   * - Curve lanes
     - +53.1
     - +91.3
   * - Interpolation
     - +55.2
     - +91.1
   * - Window
     - +57.7
     - +99.3
   * - Box filter
     - +69.1
     - +104.1
   * - ``s_equ`` inputs
     - +86.9
     - +91.5
   * - ``s_ana`` inputs
     - +171.8
     - +208.5
   * - ``m_out`` outputs
     - +133.1
     - +140.0

Sign-off reads +82.3 ps of setup at SS at 909 ps and +173.3 ps at 1.0 ns
(run 20). The ``m_out_tready`` group meets the margin by 4.1 ps only, and not
robustly. In 4 of 7 trial layouts hold padding on its trunk, a ``BUFx2``
right behind the pin (about 38 ps at SS), held it 20 to 35 ps below the
margin, so a small change of the flow can put it there again.

Repair may also size the scan flops and swap their Vt once the scan swap has
made them. Synthesis keeps its own list of cells it may not use and still
maps plain flops. The worst path of release 1.0 launched from an ``SDFHx1``
RVT with a fanout of 11 and 131 ps from clock to ``QN``. In run 13 the worst
paths launch from ``SDFHx2`` cells, LVT (``lane2_sum[3]``, 105.7 ps with a
fanout of 8) or SLVT.

.. list-table::
   :header-rows: 1

   * - Five worst setup paths at SS, sign-off
     - Slack (ps)
   * - Release 1.0 (run 11): ``u_interp.bottom_slope[0]`` to ``g_lane[0].bottom_3[17]``
     - +20.2
   * - ``u_interp.bottom_slope[0]`` to ``g_lane[0].bottom_3[21]``
     - +20.7
   * - ``u_curve_odd.slope_8[8]`` to ``product_high[23]``
     - +34.6
   * - ``u_curve_odd.slope_8[8]`` to ``product_high[22]``
     - +36.0
   * - ``u_interp.fy_4[1]`` to ``bg_lane[1][9]``
     - +38.0
   * - Run 13: ``u_boxfilter.lane2_sum[3]`` to ``u_lane2_scale.low_part[27]``
     - +55.3
   * - ``u_curve_odd.slope_8[8]`` to ``product_low[23]``
     - +56.2
   * - ``u_curve_even.slope_8[1]`` to ``product_low[17]``
     - +59.6
   * - ``u_curve_odd.slope_8[8]`` to ``product_high[13]``
     - +60.8
   * - ``u_curve_even.slope_8[1]`` to ``product_low[23]``
     - +61.5

All of them are the carry-save reductions of the box filter's scaling, the
curve's slope products and the interpolation, 700 to 900 ps of logic in a
single stage.

Hold margin
-----------

We close the block with at least +10 ps of hold slack at FF in both modes,
past the 8 ps hold uncertainty. A block's hold reads 4 to 6 ps worse once it
is timed inside its top, where the clock arrival and the parasitics at the
boundary differ.

The flow repairs hold at FF to 12 ps past the uncertainty after the clock
tree and again after global routing, each time only at the ends that miss
that margin, and a post-route ECO then repairs on the extracted wires to
14 ps, because sign-off reads 1 to 2 ps below the ECO's own timing. The
repair after placement mends setup alone. Release 1.0 repaired to 18 ps
before routing, because detailed routing took up to 12 ps of the margin on
the input ports. In release 1.1, with the input registers on taps of their
own, the ports' hold read 4 to 6 ps lower at global route than on the routed
layout, and at 18 ps the input ports ended with 20 to 45 ps of slack (run 13,
attempts 5 and 6). Hold does not depend on the period, so both grades have
the same hold slack. Sign-off measured +12.5 ps in ``func`` and ``shift`` on
the layout of release 2.0 (run 20), and +12.9 ps in release 1.1. On release
2.3's layouts it measured +12.2 ps on release 2.0's outline and +12.2 ps on
the compact one (run 30).

Release 2.0 changed where the repair may pad (run 19, commit e77dd77). We
traced every functional hold buffer of run 17 to its cause with
``make hold-trace``. Of those 1,025, 778 had been added by the repair at global
routing on ends that already met the 12 ps margin, since that repair ran
without the option that restricts it to ends that miss. Another 224 had been
added by the repair after placement, which runs on ideal clocks, on SRAM
inputs whose early clock the tree only gives them later. The repairs after the
tree and at global routing now mend only the ends that miss the margin, and
the repair after placement mends setup alone. A first attempt instead gave the
SRAM clock pins a 75 ps ideal lead in the flow's SDC before the tree. It
failed, because at FF the lead is only 25 to 40 ps: the repair padded 3,137
paths out of the SRAMs, and setup fell to -148 ps.

.. list-table::
   :header-rows: 1

   * - Hold buffers in the routed netlist
     - Release 1.1 (run 13)
     - Run 17
     - No taps, margin 75 ps (run 18, trial e)
     - Release 2.0 (run 19)
   * - On paths to or from a port
     - 196
     - 195
     - 268
     - 199
   * - On paths into the SRAMs
     - 25
     - 41
     - 46
     - 3
   * - On paths out of the SRAMs
     - 0
     - 0
     - 0
     - 0
   * - On scan hops
     - 510
     - 538
     - 522
     - 331
   * - On other functional paths
     - 937
     - 1,025
     - 655
     - 316
   * - Total
     - 1,668
     - 1,799
     - 1,491
     - 849

Of the 316 functional hold buffers that remain, 161 sit on SRAM inputs one
gate before the pin, which the class of SRAM inputs does not count. The
SRAMs are clocked up to 40 ps later than their aim (see `SRAM clock pins`_),
so their early clock covers less of that hold. Another 100 sit on the
configuration copies from the pending set into a frame slot. The two
registers of such a copy sit behind different clock gates, so their nominal
skew is about 0 but the clock paths that they do not share carry about
6.5 ps of derate. The rest are a few tens of ordinary pairs.

Release 2.3's netlist gave both layouts new base layers, so the functional
hold buffers were traced again on its first layouts and their causes
worked on (runs 29 and 30). We aimed at no delay cell on a configuration
copy, and at most 220 functional hold buffers in release 2.0's outline and
60 in the compact one. The table gives the groups that remain in the routed
layouts of run 30.

.. list-table::
   :header-rows: 1

   * - Functional hold buffers
     - Release 2.0's outline, release 2.2 (run 20)
     - Release 2.0's outline, release 2.3
     - Compact, release 2.2 (run 24)
     - Compact, release 2.3
   * - Capture on an SRAM hang (SRAM inputs one gate before the pin)
     - 161
     - 89
     - 14
     - 5
   * - Launch and capture behind different gates
     - 100, all configuration copies
     - 76, 67 of them configuration copies
     - 959, on 955 chains, 943 of them configuration copies
     - 719, 706 of them configuration copies
   * - Launch from an input port
     - 20
     - 7
     - 13
     - 11
   * - Other pairs
     - 35
     - 5
     - 3
     - 7
   * - Total
     - 316
     - 177
     - 989
     - 742

Release 2.0's outline meets its aim. Its 89 SRAM-input buffers sit at four
SRAM pins that are clocked 23.6 to 33.8 ps behind their lead at SS (see
`SRAM clock pins`_), 63 of them at the fold's histogram SRAM. Those pins
lead the registers' mean by 22.5 to 26.5 ps at FF, against 58 ps of SRAM
input hold with the uncertainty. The compact
layout misses its aim. Every configuration copy there parts two levels below
the root (at ``clkbuf_leaf_0_clk``), where only 5.7 ps of pessimism is taken
back, and the derate on the tree below the split leaves 850 of the 2,976
copies under the 12 ps that repair aims at, although the two branches
arrive together (0.6 ps of nominal skew at the median). Taps of their own
beside the slot gates held every copy on release 2.2's netlist, but on
release 2.3's left 470 copies padded and the latest register at 277.1 ps,
over our 272 ps limit, so the tree is built as before (run 29). The aim
stays listed with its best figure, 742.

Scan
----

Every flop but the first stage of the reset synchronizer is a scan flop
(``SDFH``, swapped in after the floorplan), 13,411 in release 2.5, on eight
chains from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. Each scan port
has a ``BUFx2`` beside it. The chains are stitched twice.

#. After global placement the flops are sorted south to north into eight
   bands of equal count, one chain a band, taken in the order of their
   ``scan_in`` pins. In its band a chain runs east along the lower half and
   back west along the upper half, so both of its ends lie near its pins.
#. After the clock tree each chain keeps its flops and its ends. Its flops
   are grouped by the clock leaf net that clocks them. The groups run east
   along the lower half of the band and back west along the upper half, and
   within a group the flops follow in falling clock arrival, so a hop within
   a group never captures later than it launches.

In run 13 the second stitch cut the hops that capture more than 2 ps later
than they launch from 1,097 to 273 (1,417 to 293 in run 11). Repair before
the tree may put a hop behind an inverter pair or onto a functional inverter
of the same polarity, so the second stitch follows a chain through buffers
and inverters alike, and it stops with an error unless the chains hold
every scan flop but the spares.

Repair may size the scan flops and swap their Vt once they are made (see
`Setup margin`_). The spare flops (``SDFHx1``) have their scan pins tied low
and are on no chain until a metal fix takes one (see `Metal fixes`_). The
three registers of ``CFG_IGNORED``, which release 1.2 built from spare flops,
are ordinary flops of the RTL in release 2.0 and are stitched with the rest.

``SDFH`` has only a ``QN`` output, so the data is inverted at every flop. A
chain of even length delivers the data of ``scan_in`` true at ``scan_out``,
and a chain of odd length inverted. The scan shift simulation expects that.

The scan-enable tree is built after global placement. The buffers that
placement put on ``scan_en`` are removed, and its loads (the scan enable of
every scan flop and the test enable of every clock gate, 13,515 in release
1.1) are split by location into groups of at most 24, each behind a
``BUFx4`` at its centre.
The buffers are grouped the same way up to one buffer at the port. Repair
leaves the tree as built (run 6).

The layout's constraints leave ``scan_en`` free with a zero budget at the
functional period. The hold repair then also sees the hops from ``QN`` to
``SI``, which the functional case analysis would hide, and one repair covers
both modes (see `Hold margin`_). Sign-off holds ``scan_en`` at 0 in ``func``
and times it in ``shift`` with the budget of `Clock, reset and modes`_, so
its paths to every scan flop and clock gate are checked for setup at SS and
hold at FF. The tree is far from either bound in both layouts, as the table
shows for the tree of each layout from its pin to the 13,518 loads
(``make port-report``, run 26). The window is counted at the pins, with the
stream switch's ``BUFx2`` driving each of them and the uncertainty included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 layout
     - Compact layout
   * - ``scan_en`` tree delay at SS (late)
     - 325.4 to 411.8 ps
     - 335.5 to 455.9 ps
   * - ``scan_en`` tree delay at FF (early)
     - 146.3 to 203.4 ps
     - 149.4 to 232.9 ps
   * - Setup slack at SS, worst load
     - +4,858.1 ps (a clock gate)
     - +4,821.2 ps (a clock gate)
   * - Hold slack at FF, worst load
     - +110.5 ps (a scan flop)
     - +111.1 ps (a scan flop)
   * - ``scan_en`` stable before a ``clk`` edge (SS)
     - 368.6 ps
     - 416.2 ps
   * - ``scan_en`` stable after a ``clk`` edge (FF)
     - 33.4 ps
     - 24.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13, commit e4d09c8)
     - Release 2.0
   * - Chain lengths
     - 1,674 (chains 0, 1, 3, 4, 6), 1,675 (chains 2, 5, 7)
     -
   * - Data at ``scan_out``
     - true on chains 0, 1, 3, 4, 6, inverted on chains 2, 5, 7
     -
   * - Scan-enable tree
     - 1,093 ``BUFx4`` in four levels (1,024, 64, 4, 1), 4 to 16 loads a net
     -
   * - Hold buffers on scan hops
     - 510 (599 in run 11, 3,609 in run 9 before the second stitch)
     - 331 (run 19)
   * - Hold slack at FF, ``func`` and ``shift``
     - +12.9 ps (``u_config.g_pending[30].start_register[7]`` into
       ``u_config.g_slot[0].seg_start[425]``)
     - +12.5 ps (run 20)
   * - Setup slack in ``shift`` at SS
     - +4,124.2 ps
     -

The floorplan check in CI holds the chains to eight, with lengths within one
flop of each other, every scan flop on a chain and on the ``scan_en`` tree,
and no ``scan_en`` net above 32 pins. The scan shift simulation shifts
through every chain of the placed netlist in CI and of the routed netlist in
``make signoff``. On the same netlists a capture test loads 1 into the flop
of the synchronized reset and 1 into the ``s_ana_tready`` register, gives one
capture edge with ``scan_en`` low and shifts out. The register must have
taken its reset value 0, and with 0 loaded into the reset's flop it must keep
its 1.

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a late fix can
be made in the metal layers alone. A fix takes a spare into the design by
new wires on V1 and above and leaves every cell where it is. The spares are
LVT, the fastest Vt that the Vt plan leaves unrestricted, because a fix
usually lands on a path that is already short of time. By the kit's TT
tables an island leaks about 6 nW, so the 75 islands of release 2.0 added
about 0.5 uW to the block's 1.349 mW of leakage (run 20), and the 171 of
release 2.3 add about 1 uW.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - An island
     - Fix it serves
   * - ``INVx2``
     - 2
     - an inverted signal, the select of a mux built from ``AO22x1``, or
       the polarity of a signal restored
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - a signal gated by an enable or a condition (AND and OR with an
       ``INVx2``)
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one ``INVx2`` on the select, or an AND-OR of two terms
       in a path
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an AND-OR or an OR-AND with its inversion, in one stage
   * - ``BUFx4``
     - 1
     - a driver for a net that a fix makes longer, or delay on a hold path
   * - ``SDFHx1``
     - 1
     - a retimed or an added register; its scan pins let a fix put it on
       a chain
   * - ``TIELOx1``
     - 2
     - not a spare: one holds the gates' inputs low, the other the flop's
       ``D``, ``SI``, ``SE`` and ``CLK``

Every input of a spare is tied low, and every output is left open. The flop
has a tie cell of its own, so that its clock pin shares no net with a gate
that a fix takes into use. The spare gates and the tie cells are marked so
that no repair may change them. The spare flops are not marked, since the
tree builder is known to stop on a flop so marked, and they have
no timed path that a repair would touch. No spare flop is on a scan chain.

Island pitch
^^^^^^^^^^^^

A metal fix usually puts one spare into an existing path, and the detour to
the spare and back costs wire delay. We plan for fixes on near-critical
paths, those with up to 80 ps of setup slack at SS. The spare itself takes
30 to 40 ps there (``AO22x1`` with a 20 ps input slew into 2 to 3 fF), and
10 ps are kept in hand, which leaves 30 ps for the detour. At SS the net's
driver (an x1 RVT gate, 6.4 ps/fF) and the spare (an x1 LVT gate, 5.1 ps/fF)
both drive the added wire, which carries about 0.18 fF/um on M2 to M5. A
spare at a distance d from the path, counted along the axes, therefore costs
about (6.4 + 5.1) x 0.18 = 2.1 ps for each um of d, and 30 ps allow d of
about 14 um.

The islands sit on the points (i, j) of a square grid of pitch p whose
i + j is even, a checkerboard. No place is then farther than p from a
point, counted along the axes, and an island spreads over about 2 um. We
take p = 14.04 um (52 rows). A point that lies on the rows takes its island
there. A point inside an SRAM or its halo takes its island at the nearest
logic cell if one lies within half a pitch, and otherwise none, so that
logic along the SRAM edges is served too.

The islands are placed after global placement, by flow/spares.tcl, and
legalized with the rest of the design. Global placement has put the logic
by then, so islands go where it is, and legalization moves every cell at
once, so no hole is left for later. Detailed placement is followed by fixing
every spare and tie cell in place, before the clock tree, so that the tree,
the repairs, hold repair, the ECO stage and fill all work around them. After
the tree the logic would have had to move again to make room.

Count and distribution
^^^^^^^^^^^^^^^^^^^^^^

Run 13 (commit e4d09c8) holds 675 spares in 75 islands, 1.34% of the 50,450
other standard cells, and 150 tie cells, 90.8 um2 in all (0.28% of the
core). The table splits the core into thirds across and halves up.

.. list-table::
   :header-rows: 1

   * - Type
     - Count
     - Farthest logic, placed (um)
     - Farthest logic, final (um)
     - South: west, middle, east
     - North: west, middle, east
   * - ``INVx2``
     - 150
     - 18.4
     - 23.2
     - 32, 30, 30
     - 26, 22, 10
   * - ``NAND2x1``
     - 75
     - 18.7
     - 23.8
     - 16, 15, 15
     - 13, 11, 5
   * - ``NOR2x1``
     - 75
     - 19.9
     - 24.2
     - 15, 16, 15
     - 13, 11, 5
   * - ``AO22x1``
     - 75
     - 18.4
     - 23.7
     - 16, 15, 15
     - 13, 11, 5
   * - ``AOI21x1``
     - 75
     - 18.3
     - 23.3
     - 16, 15, 15
     - 13, 11, 5
   * - ``OAI21x1``
     - 75
     - 19.4
     - 24.5
     - 15, 16, 15
     - 13, 11, 5
   * - ``BUFx4``
     - 75
     - 19.7
     - 23.7
     - 15, 16, 15
     - 13, 11, 5
   * - ``SDFHx1``
     - 75
     - 20.8
     - 25.1
     - 14, 15, 17
     - 13, 11, 5

A type's counts by region differ by one or two where legalization moved a
cell of an island across a border. The north-east holds few islands, since
the four background SRAMs fill it.

The farthest logic cell from each type lies where a lattice point falls
inside an SRAM and no logic cell is within half a pitch of it. After
placement that is the channel west of the box filter's row SRAM, near
(95.5, 113.9) um, 18.3 to 20.8 um from the nearest spare of each type. In
the final layout the clock, repair and hold buffers placed later add cells
in the channels, and the farthest lie 23.2 to 25.1 um away, at (91.3,
114.8) um in the same channel and at (237.1, 128.2) um between the
background SRAMs on the north edge. A fix there costs about 20 ps more wire
than the pitch allows for.

From release 2.3 the outline of release 2.0 takes the compact outline's rule
(see `Spare islands`_): a 12 um lattice, islands added wherever logic lies
more than 12 um from every island, and every logic cell within 14 um of a
spare of each type. The routed layout of run 30 holds 1,539 spares and 342
tie cells in 171 islands, 94 on the lattice and 77 added, and every logic
cell has a spare of each type within 12.3 to 13.3 um. The farthest, 13.3 um
from a ``NOR2x1``, lies at (104.8, 115.3) um west of the box filter's row
SRAM, in the channel that held the farthest logic before.

``make check-spares`` lists the spares of the placed design by type and by
region, holds every island to the mix, its tie cells, tied inputs and open
outputs, and fails otherwise. It runs in CI, together with
``make check-spares-bad``, which shows that a placed design with one spare
missing fails. ``make signoff`` runs it on the final layout as well, against
the places that the spares had after placement. It also holds every logic
cell within the outline's reach of a spare of each type (see `Spare
islands`_).

Compact outline
---------------

From release 2.1 the block also comes as a compact derivative for chips that
can give it less area. It is a second layout of the frozen netlist, with the
same RTL, SRAMs, pin order, grid layers, speed grades and latency, in a
smaller 2:1 outline derived at 65% starting utilization. In releases 2.1
and 2.2 the layout of release 2.0 stayed as it was and rebuilt unchanged,
since a metal fix on it depends on its base layers (design review, R19).
Release 2.3 changes the netlist, so both layouts get new base layers, and
a metal fix on an earlier layout is made from that release's commit.
Release 2.5 keeps that netlist and changes the scan swap, which gives both
layouts new base layers again.

.. figure:: images/layout_compact.png
   :width: 100%

   Routed layout of the compact derivative in release 2.5 (run 36, commit
   99b7b47): SRAMs in dark grey, configuration and frame slots in orange,
   the equalization datapath in purple with its output stage in cyan over
   the ``m_out`` pins, pyramid in dark green, box filter in light green,
   histogram in red and pink, analysis input in blue, other cells in light
   grey, and each spare island as a black square. ``make OUTLINE=compact
   picture`` draws it.

Every figure that follows from the outline is set in one settings file per
outline, ``flow/outlines/full.toml`` for release 2.0 and
``flow/outlines/compact.toml`` for the derivative, and the flow scripts read
it. The make variable ``OUTLINE`` picks the file. ``make OUTLINE=compact``
builds the derivative in ``build/compact/``, and ``OUTLINE=full``, the
default, builds release 2.0 in ``build/``. The 2.0 file holds the values that
the sections above derive. Besides the floorplan check's limits and the
bump arrays, the derivative's file differs in these settings, each derived
in a section below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 2.0
     - Derivative
   * - Pyramid, fold and box channels (um)
     - 18.36 each
     - 13.01, 12.66, 8.63
   * - South strip, gap above the bin files (um)
     - 25.92, 25.92
     - 19.44, 21.60
   * - Output-stage fence density
     - 0.45
     - 0.6
   * - Placement target density
     - 0.60
     - 0.55
   * - M8 and M9 mesh pitch, spacing (um)
     - 10.8, 3.8
     - 5.4, 1.1
   * - Clock tree slew aim at SS
     - 70 ps
     - 75 ps
   * - Setup kept by the ECO's hold repair
     - none
     - 75 ps
   * - Spare lattice pitch, cover, reach (um)
     - 14.04, none, 27
     - 12, 12, 14

Die and core
^^^^^^^^^^^^

The outline follows the derivation of `Outline`_, with the figures frozen at
RTL freeze: 7,311.6 um2 of standard cells, 976.6 um2 for the scan swap and
9,349.8 um2 of SRAMs, 17,638.0 um2 in all. At 65% that asks for 27,135 um2
of core. With the width twice the height and the height a multiple of
2.16 um, the nearest is 54 steps of 2.16 um (432 rows), a core of
233.28 x 116.64 um at 64.8%. With the 2.16 um margin the die is
237.60 x 120.96 um, 28,740.1 um2, 15.8% less than the 34,152 um2 of release
2.0. The core runs from 2.16 to 235.44 across and from 2.16 to 118.80 up.
Both derivative configurations lock the die area at 28,739 to 28,741 um2.

SRAMs and channels
^^^^^^^^^^^^^^^^^^

The SRAMs keep the arrangement and orientations of `SRAM placement`_, and
every SRAM but the bin files is again flush with the north edge. Under the
84 um SRAMs 32.64 um of core is left for logic (43.44 um in release 2.0).
The floorplan script places them as follows (die coordinates, lower-left
corner):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orient
     - Position
   * - Bin counts, even and odd pixels
     - MY, R0
     - 2.16 and 28.88, 21.60
   * - Pyramid level 1, levels 2 to 5
     - MY, R0
     - 2.16 and 31.89, 76.80
   * - Recursive histograms
     - R0
     - 61.27, 34.80
   * - Box-filter rows
     - R0
     - 86.62, 97.20
   * - Background, slot 0, even and odd rows
     - MY, R0
     - 131.84 and 166.92, 34.80
   * - Background, slot 1, even and odd rows
     - MY, R0
     - 183.64 and 218.72, 34.80

Six channels of 18.36 um would leave 233.28 - 121.96 - 103.60 = 7.72 um
between the box filter and the first background SRAM, and the floorplan
script stops below 18.36 um there. Rows stop 2.16 um from each SRAM side, and
a channel narrowed to its pins' track need (see `Channels`_) would hold no
rows beside its tracks (design review, R18). A channel that holds logic is
therefore its track need plus 4.32 um. The three channels whose need is far
below 18.36 um are narrowed to that, and the bins and slot channels keep
18.36 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Track need (um)
     - Width (um)
     - Rows between the halos (um)
   * - bins
     - 13.12
     - 18.36
     - 14.04
   * - pyramid
     - 8.69
     - 13.01
     - 8.69
   * - fold
     - 8.34
     - 12.66
     - 8.34
   * - box
     - 4.31
     - 8.63
     - 4.31
   * - slot 0, slot 1
     - 16.69
     - 18.36
     - 14.04

Along the north edge the pyramid pair, the recursive-histogram SRAM and the
box-filter SRAM then take 4 x 16.72 + 13.01 + 12.66 + 8.63 = 101.18 um from
the west edge, and the background SRAMs 103.60 um from the east edge, which
leaves 233.28 - 101.18 - 103.60 = 28.50 um between them for the box filter's
logic and the output FIFO.

West edge
^^^^^^^^^

The west edge holds the south strip, the bin files (33.6 um), the gap and
the pyramid SRAMs (42.0 um). The strip and the gap share
116.64 - 33.6 - 42.0 = 41.04 um, against 2 x 25.92 um in release 2.0, so each
is derived from what it holds. We measured both on the layout of release 2.0
(run 20). The 39 flops of the ``s_ana`` input register lie at x 14.3 to
84.1 um and within 9.2 um of the core's south edge, and the receiver's
four-entry buffer (148 flops) lies above them, at x 43.6 to 65.2 um, up to
18.9 um from the edge. Over the bin files (x 2.2 to 39.4 um) the pyramid's
cells fill the gap from y 65.1 um up to the pyramid SRAMs at 87.6 um, while
its lowest 4.3 um holds 18 cells (3.3 um2). The gap therefore keeps the
21.60 um (ten steps of 2.16 um) that the pyramid logic filled in release
2.0, and the strip takes the rest, 19.44 um (nine steps). That keeps the
band that the input register and the buffer took clear of SRAMs, with
0.5 um to spare.

Floorplan check limits
^^^^^^^^^^^^^^^^^^^^^^

The floorplan check reads its limits from the outline's settings. For the
derivative they are:

* Utilization from 60% to 72%, around the starting 64.8% as release 2.0's
  50 to 62% lies around its 54.3% (its placed design stood at 55.6% in run
  20). Below 60% the netlist has lost logic or the outline is wrong, and
  above 72% the clock tree and hold repair are left too little room to
  route. The placed design stands at 66.8% (run 24).
* Every SRAM at least 19.0 um from the core's south edge, so that the strip
  keeps the input register and the buffer behind it. The bin files sit
  19.44 um up.
* At least 8.6 um free in front of every pin edge. That is the narrowest
  channel's track need plus two row halos (4.31 + 4.32 = 8.63 um), so a
  pin edge never faces less room than the box channel gives.

``make check-floorplan-bad`` also moves the SRAM with the least room in
front of its pin edge 0.5 um closer to what it faces, and the check must
reject it, in both outlines.

Output-stage fence
^^^^^^^^^^^^^^^^^^

The output stage is fenced over the ``m_out`` pins as in `Logic against the
pins`_, at a density of 0.6. The stage's 588.1 um2 (run 20) over the pin span
of 183.74 to 233.45 um gives a fence 20.0 um high, which leaves 12.7 um below
the background SRAMs. At 0.45, the density of release 2.0, the fence took
26.5 um of the 32.64 um under them, and the first global route of the
derivative overflowed at one gcell edge, at (199, 32.5) um between the
fence's top and the SRAMs' south edge (run 23).

Placement density
^^^^^^^^^^^^^^^^^

Global placement aims at a density of 0.55, against 0.60 in release 2.0.
The logic fills 53.2% of the free rows on this core, and the slot channels
are the most crowded: in run 24's placement 4,352 logic cells lie in front
of the slot 0 SRAMs' pin edges and 4,274 in front of slot 1's, against 371
in front of the box filter's SRAM. At 0.60 global
routing overflowed one to three gcell edges at the mouths of the slot
channels in three of seven layouts, with 1.2 to 1.6% of the die above what
detailed routing can fill. At 0.55, just above the logic's share, 0.8% of the
die is above it and global routing ends without overflow (run 24). The
fence's own region is placed at 0.6, the density that it is sized for.

Pin positions
^^^^^^^^^^^^^

The pin plan keeps the order and the rules of `Pin plan`_, and the pitches
follow from the core width. Each half of the south edge runs from 2 um
inside the core edge to 2 um short of the middle (118.80 um), 112.64 um. The
west half has 39 pins and 38 gaps of 2.964 um, the east half 69 pins and 68
gaps of 1.657 um. On the M5 tracks neighbouring pins lie 2.928 or 2.976 um
apart in the west and 1.632 or 1.680 um apart in the east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - From, to (um)
     - Pitch (um)
   * - analysis
     - 39
     - x 4.140 to 116.796
     - 2.964
   * - clock, reset
     - 2
     - x 118.284, 119.292
     -
   * - equalization
     - 38
     - x 120.780 to 182.076
     - 1.657
   * - output
     - 31
     - x 183.756 to 233.436
     - 1.657
   * - scan (west edge)
     - 17
     - y 6.108 to 72.828
     - 1.800

The scan pins stay 2.16 um clear of the two SRAMs flush with the west edge.
That leaves y 4.32 to 19.44 um below the bin files and 57.36 to 74.64 um
between them and the pyramid SRAM, 32.40 um in all, which 17 pins share at
32.40 / 18 = 1.80 um. ``scan_en`` and chains 0 to 2 and ``scan_in[3]`` sit
below the bin files, the rest above them.

Grid and feed points
^^^^^^^^^^^^^^^^^^^^

The grid keeps the layers and widths of `Power grid`_, and M5 to M7 keep
their pitches, because the channels count on their tracks. M8 and M9 carry
the mesh at 5.4 um per net instead of 10.8 um, with 1.1 um between the
straps of the two nets instead of 3.8 um, so the nets alternate every
2.7 um. Over the narrower core M9 carries 42 ``VDD`` and 43 ``VSS`` straps,
centred from x 9.46 and 6.76 um. M8 and M9 carry only power, so the finer
mesh costs no signal track.

The feed points model the chip's bumps as in `Feed points`_: a 43.2 um array
per rail, the two arrays half a pitch apart, and a 16 um pad that lands where
its centre lies over the core and feeds every strap of its rail under it at
three points 5.4 um apart. ``flow/feed_points.py`` writes the points from
each outline's settings into ``signoff/tauranga_dre.feed.toml`` and
``signoff/tauranga_dre_compact.feed.toml``, and CI compares both files with
what the script writes.

On the smaller die one array lands 18 pads and the other 10, 28 against 36
in release 2.0 (design review, R17). ``VSS``, the rail that dropped most in
release 2.0 (2.16% against 1.78% on ``VDD`` at 1.1 GHz, run 20), takes the
array of 18 pads. Its first column lies at x 12.96 um in the bins channel,
so the even bin file's centre is 10.4 um from a ``VSS`` feed point, where
release 2.0 had about 22 um. ``VDD`` takes the other array. At release 2.0's
78.87 mW at 1.1 GHz (run 20) each of its 10 pads carries 11.3 mA, against
6.26 mA for each of release 2.0's 18.

With the 10.8 um mesh each ``VDD`` pad lay over a single ``VDD`` strap, 30
feed points in all, and the first compact layout dropped 3.44% on ``VDD`` at
1.1 GHz, at the even bin file, over the 3% limit, and 1.30% on ``VSS`` (run
23). At 5.4 um every pad lies over three straps of its rail, and the M8 and
M9 straps of one net act as a sheet of 0.401 x 5.4 / 1.6 = 1.35 ohm per
square, half the 2.7 ohm of `Drop budget`_.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (um)
     - Pads
     - Straps a pad feeds
     - Feed points
   * - ``VSS``
     - x 12.96 + 43.2 i (i = 0 to 5), y 11.0 + 43.2 j (j = 0 to 2)
     - 18
     - 3
     - 162
   * - ``VDD``
     - x 34.56 + 43.2 i (i = 0 to 4), y 32.6 + 43.2 j (j = 0, 1)
     - 10
     - 3
     - 90

On the final layout sign-off measured 1.89% on ``VDD``, at the even bin
file, and 1.04% on ``VSS``, at the odd one, at 1.1 GHz, and 1.77% and 0.98%
at 1.0 GHz (run 24).

Clock tree of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree is built as in `Clock tree`_, but aims at 75 ps of slew at SS
instead of 70 ps. On the denser compact placement the aim of 70 ps gave a
tree two levels deeper than release 2.0's (depth 7 to 9 against 5 to 7),
350.7 ps at SS on average after the tree, and the final layout's latest
register came at 338.3 ps, over our 272 ps limit (run 23). At 75 ps the tree
has depth 6 to 8. The builder picks its levels itself, and 75 ps was the
smallest change of its options that removed the extra levels. The slew at
the register clock pins stays under sign-off's 60 ps at TT. On release 2.3's
netlist the same settings gave a later tree, 260.1 ps at SS on average and
267.6 ps at the latest register, 4.4 ps under our limit, with 16.4 ps of
skew (run 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (run 20)
     - Derivative (run 24)
   * - Insertion delay at SS, mean of the registers
     - at most 272 ps
     - 252.4 ps (sign-off), latest register 260.6 ps (own check)
     - 242.6 ps (sign-off), latest register 256.7 ps (own check)
   * - Skew at SS
     - at most 36 ps
     - 23.0 ps (sign-off), 24.0 ps (own check)
     - 22.2 ps (sign-off), 24.7 ps (own check)
   * - Insertion delay and skew at FF
     -
     - 154.8 ps (sign-off), 15.8 ps (own check)
     - 146.5 ps (sign-off), 17.4 ps (own check)
   * - Slew at the register clock pins, TT
     - at most 60 ps (sign-off)
     - 41.9 ps
     - 47.7 ps
   * - Port registers' spread around the mean, SS and FF
     - at most 5% of the period (sign-off)
     - 10.5 and 7.7 ps
     - 8.1 and 7.2 ps

Hold repair in the ECO
^^^^^^^^^^^^^^^^^^^^^^

The post-route ECO repairs hold at FF to 14 ps past the uncertainty, as in
`Hold margin`_. In the derivative it pads a path only where 75 ps of setup
at SS remain, the repair margin of `Setup margin`_. The 48 registers behind
``m_out_tready`` lie 52.0 um from its pin on average and are clocked up to
4.7 ps after the registers' mean at FF, so the port's hold needs data delay.
Without the guard the ECO put that delay on the trunk behind the port's
input buffer, and the group fell from +71.9 to +47.6 ps of setup at SS. With
it the padding goes onto the branches, the group ends at +79.6 ps, and the
ECO's own hold at FF stays +13.9 ps (run 24). Release 2.0's layout was
built without the guard, and kept it while it had to rebuild unchanged. From
release 2.3 its outline takes the guard as well. Without it, repair put the
``m_out_tready`` port's hold delay on the trunk in four of seven trial
layouts and left that group 20 to 35 ps under the margin (runs 18 and 19,
design review, R26).

Spare islands
^^^^^^^^^^^^^

The islands keep the cells of `Spare cells`_. The 75 ps setup margin covers
one spare gate at an island within 14 um of the path (see `Setup margin`_),
so every logic cell must have a spare of each type within 14 um, counted
along the axes. The 2.0 lattice of 14.04 um reaches about its pitch before
the 2 um spread of an island, and its 75 islands reach logic 24.7 to 26.5 um
away, the farthest at (224.4, 92.3) um in the slot 1 channel, in the placed
and the final layout alike (run 20).

For the derivative the lattice pitch is 12 um, so that a lattice point and
its island's spread stay within 14 um of every place on the rows. Along the
SRAMs and in the channels the lattice still leaves logic farther away, so
``flow/spares.tcl`` then adds islands one at a time: it finds the logic cell
farthest from every island, and if that is over the cover of 12 um, it puts
an island at the median place of the logic beyond the cover within 12 um of
that cell. It stops when no logic lies farther than 12 um. The added
islands are numbered from 80 (``spare_80_00``, ``spare_80_01`` and on), and
their number follows the placement.

We chose the pitch and the cover in trials on an early compact placement,
reading after placement how far the logic lay from a spare of each type
(run 23). A cover below the pitch adds islands all over the
interior, so the two go together. At 12 um they keep 1.4 um of the 14 um
for the cells that move after placement.

.. list-table::
   :header-rows: 1

   * - Lattice pitch, cover (um)
     - Islands
     - Farthest logic from a spare of each type, placed
   * - 13, none
     - 98
     - 18.0 to 18.9 um
   * - 13, 13
     - 123
     - 13.4 to 13.9 um
   * - 12.5, 12.5
     - 137
     - 12.7 to 14.3 um (over 14 um)
   * - 12, 12
     - 152
     - 12.3 to 12.6 um

The final layout of run 24 holds 1,368 spares and 304 tie cells in 152
islands, and every logic cell has a spare of each type within 12.1 to
13.0 um, in the placed and the final layout alike.

``make check-spares`` holds every logic cell within the outline's reach of
a spare of each type. Up to release 2.2 that was 14 um for the derivative
and 27 um for release 2.0, whose islands were built to the older rule. From
release 2.3 the outline of release 2.0 takes the derivative's rule, with the
reach of 14 um (design review, R26). Its routed layout in run 30 has a spare
of each type within 12.3 to 13.3 um of every logic cell, and the compact
one within 12.4 to 13.2 um. CI runs the check on the placed design of both
outlines, and ``make signoff`` on both final layouts.

Sign-off of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative is built at 909 ps, as release 2.0 is, and held to the same
port budgets, uncertainty, derates, 75 ps setup margin, hold margin, SLVT
ceiling and clock-tree limits. ``signoff/tauranga_dre_compact.toml`` judges
it at 1.0 GHz and ``signoff/tauranga_dre_compact_1100.toml`` at 1.1 GHz. Their
limits differ from those of their grade only in the die area, and the
1.0 GHz limits also lock the latency at exactly 16 cycles, where release
2.0's allow up to 18. Both configurations share
``signoff/tauranga_dre.common.toml`` with release 2.0's and take their feed
points from ``signoff/tauranga_dre_compact.feed.toml``. CI places both
outlines at 909 ps with their floorplan and spare checks, compares the
macros, pins and grid of release 2.0's placed design with its record
(``flow/outlines/full.floorplan``), and runs sign-off's early check of all
four configurations. ``make signoff`` builds both layouts and runs all four.

Run 24 ran sign-off on the layout of commit 313057c at both grades. At
1.1 GHz 28 checks passed, and the record check failed only because
``runs/signoff.csv`` had no row for the configuration yet. At 1.0 GHz, run
with ``--record``, which wrote the configuration's figures into that file,
sign-off gave SIGNOFF PASS with 28 checks passed. The table sets the
derivative's figures against those of release 2.0. The two layouts share
the netlist, and the bench figures (latency 16 cycles, 1,992 and 1,989
pixels per 1,000 cycles) are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 1.0 GHz (run 20)
     - Derivative, 1.0 GHz (run 24)
     - Release 2.0, 1.1 GHz (run 20)
     - Derivative, 1.1 GHz (run 24)
   * - Setup slack at SS, ``func``
     - +173.3 ps
     - +169.0 ps
     - +82.3 ps
     - +78.0 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +12.5 ps
     - +11.5 ps
     - +12.5 ps
     - +11.5 ps
   * - Power on the workload at TT
     - 74.60 mW
     - 74.78 mW
     - 78.87 mW
     - 79.08 mW
   * - Static IR drop, ``VDD`` and ``VSS`` (limit 3%)
     - 2.03% on the worse rail
     - 1.77% and 0.98%
     - 1.78% and 2.16%
     - 1.89% and 1.04%
   * - Port registers' spread at SS
     - 10.5 ps
     - 8.1 ps
     - 10.5 ps
     - 8.1 ps

.. list-table::
   :header-rows: 1

   * - Figure of the layout
     - Release 2.0 (run 20)
     - Derivative (run 24)
   * - Die, core
     - 34,152 um2, 32,482 um2
     - 28,740 um2, 27,210 um2
   * - Utilization after placement (cells and macros)
     - 55.6%
     - 66.8%
   * - Standard cells, cell area
     - 51,338, 8,903.1 um2
     - 52,966, 9,065.0 um2
   * - Vt mix, LVT / RVT / SLVT
     - 18.0 / 74.4 / 7.6%
     - 20.5 / 72.7 / 6.9% (4.3% SLVT after placement)
   * - Leakage at TT
     - 1.349 mW
     - 1.348 mW
   * - Wire length
     - 336,071 um
     - 354,950 um
   * - Hold buffers: port, into SRAM, from SRAM, scan hop, functional
     - 199, 3, 0, 331, 316
     - 250, 0, 0, 481, 989

The derivative's wires are 5.6% longer on a die 15.8% smaller. It has
1,628 more cells, 847 of them spares and tie cells and 871 hold buffers. At
909 ps on the extracted layout every register group keeps 98.2 ps of setup
or more, the least in the curve. The port groups keep +79.6 ps at
``m_out_tready`` into the output stage, +202.1 ps at the ``s_ana`` inputs,
+146.8 ps at the ``m_out`` outputs and +141.7 ps at the two ``tready``
outputs (run 24). The ``s_equ`` inputs keep +73.6 ps, and one endpoint
there (``s_equ_tvalid`` into the receiver's output-id register) lies 1.4 ps
under the 75 ps margin. Of the 989 functional hold buffers, 959 sit on 955
chains whose two registers lie behind different clock gates. 943 of those
chains are copies from the pending set into a frame slot, where release 2.0
had 100 such buffers (see `Hold margin`_). Hold at FF ends at +11.5 ps on
such a copy, 1.5 ps above the 10 ps that we aim at.

Metal fixes
-----------

A late change to a released layout can be made in the metal layers alone,
from the spare cells (see `Spare cells`_). The fix runs on the released
routed database, which make rebuilds unchanged from the release's commit. It
takes spares into use, cuts and joins nets, and routes again only the nets
whose pins changed. No cell is added, removed, moved, resized or given
another Vt, and no repair runs on the fix, since repair would change the base
layers. The ECO stage of our flow (``flow/eco.tcl``) adds and resizes cells,
so it serves layout closure only.

The changed logic is written between nets of the released netlist and
synthesized onto the spare gate types alone (``INVx2``, ``NAND2x1``,
``NOR2x1``, ``AO22x1``, ``AOI21x1``, ``OAI21x1`` and ``BUFx4``). Each gate
takes the nearest idle spare of its type from the place that its signals ask
for, and the 75 ps setup margin leaves room for one spare within 14 um on the
worst paths (see `Setup margin`_). A new register is a spare ``SDFHx1``. It
hangs on the nearest ungated leaf net of the clock tree, and it goes into the
chain of the nearest functional scan flop just ahead of it, so that full scan
holds. After the first route every endpoint of the fix with less than 14 ps
of hold at FF, the margin of the post-route ECO, gets the nearest idle spare
``BUFx4``, and the touched nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - sign-off configuration of the fix, one for each speed grade
     - that grade's locked limits, and a ``[frozen]`` table that holds the
       base layers, placement, clock tree (the spare flops apart), ports, pins
       and outline to the released layout; equivalence with the changed RTL,
       and a fault that plants the released RTL, on which the bench must fail
   * - base layers (``flow/check_base_layers.py``)
     - every component's master, placement status, place and orientation
       equal to the released layout, and an empty XOR of every GDS layer
       below M1; ``make check-base-bad`` shows that the layout against itself
       passes and that a moved cell, a resized cell and a moved GDS instance
       fail
   * - spares taken (``flow/check_spares.py --taken``)
     - the spares that the fix lists are wired, and the rest are held to the
       plan; ``make check-spares-taken-bad`` shows that an idle spare on the
       list fails
   * - paths of the fix
     - setup at SS and hold at FF of every path that ends at the fix, in both
       modes

``make signoff`` runs both rejection checks on every layout, so that the
checks are ready when a fix is needed. Release 1.2 was made this way on the
layout of release 1.1. It added ``CFG_IGNORED`` from 23 spare gates, three
spare flops and one spare ``BUFx4`` for hold, and the layout kept its
+55.3 ps of setup and +12.9 ps of hold (run record "Run 15: the CFG_IGNORED
metal fix"). Release 2.0 carries that change in its RTL instead (see `RTL
freeze`_), so no spare of its layout is in use.
