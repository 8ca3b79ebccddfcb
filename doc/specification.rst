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

The block is hardened in ASAP7 as one flat macro, ``tauranga_dre``, at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C). The reference model in ``model/`` is
bit-exact with this document, and the RTL is bit-exact with the model.
``doc/interface.rst`` gives what is seen at the ports and registers, including
every case where two requests meet on one resource.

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
     - Functional clock, 1.0 GHz; 100 MHz in scan shift.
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

There is one clock. In mode ``func`` it runs at 1.0 GHz with ``scan_en`` at
0. In mode ``shift`` it runs at 100 MHz with ``scan_en`` at 1, every flop but
the reset synchronizer is on one of eight scan chains, and the clock gates are
transparent.

``rst_n`` passes through a two-flop synchronizer, and only its second stage
drives the logic. The synchronized reset is applied synchronously to every
control register, so registers take it at the third rising edge of ``clk``
after ``rst_n`` falls, and leave it at the third rising edge after ``rst_n``
rises. A transfer in the cycles before that third edge is accepted as usual
and then abandoned with its frame. ``rst_n`` must stay low for at least
**4 cycles** of a running ``clk``. That covers the two synchronizer stages,
one reset edge for all logic, and one cycle of margin for the first stage to
resolve.

A reset does the following.

* Both input ``tready`` outputs and ``m_out_tvalid`` are 0 while the
  synchronized reset is active and for the next 128 cycles, in which the two
  bin memories are cleared. No port accepts a transfer in that time.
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
Writes to unlisted addresses are ignored. Configuration beats are accepted
in the middle of a frame, and they then apply from the next frame.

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
`Sizing`_. The reset curve has every start, slope and offset at 0, which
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

41943 / 2**20 is 1/25 within 2e-8, so a flat input comes out unchanged. The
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
frame's ``s_equ_tid`` is compared with the analysis frame's, and a difference
sets ``EQU_TID``. Line ends are counted, ``W / 2`` beats each, and a
``s_equ_tlast`` that disagrees sets ``EQU_LINE``.

``s_equ_tready`` follows these rules, so that every accepted pixel beat finds
its output cycle free:

* While no frame is open, it is low until a valid beat is seen at the port.
  A start is then accepted once its background is final, the output FIFO is
  empty and the previous trailer has been issued. Any other beat is accepted
  and dropped.
* After the last beat of every line it is low for at least one cycle, until a
  valid beat is seen at the port. That beat is accepted if it continues the
  frame, and closes the frame if it is a start.
* After the last beat of a frame it is low while the four trailer beats are
  issued.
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

The limit is 18 cycles, so two stages are left for timing fixes that
placement may call for. The background samples are fetched from the slot
SRAMs by position, ahead of the pixel that needs them, so no SRAM read lies
on the pixel path.

Output and trailer
^^^^^^^^^^^^^^^^^^

Each pixel beat leaves as one beat with ``m_out_tuser[0]`` on the frame's
first beat, ``m_out_tlast`` on each line's last counted beat, and
``m_out_tid`` equal to the frame's ``s_equ_tid``. After the frame's last beat
(or when a start closes it) four trailer beats follow with
``m_out_tuser[1]`` = 1:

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
254.88 x 127.44 um (54.3%). A margin of 2.16 um for the power rings gives a
die of 259.20 x 131.76 um, 34,152 um2.

RTL freeze
----------

The RTL is frozen at commit 2ef4fc2, its last change, which set
``NUM_SEGMENTS`` to 31. Derived once more from the synthesis of that RTL, the
outline is the one above, and the floorplan script now uses it as a fixed
number. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

The south strip below 25.92 um holds no SRAM, for the stream registers and
the output FIFO. Channels between SRAM pairs are 18.36 um wide, against
16.7 um that the 128-bit pin edges need for access.
