Tauranga-DRE interface
======================

This is what an integrator and a testbench see of ``tauranga_dre``: the
handshakes of the three streams, the order of events, and the outcome
wherever two requests meet on one address or resource. The port list, the
register map and the packet and trailer formats are in the specification
(sections Ports, Configuration, and Output and trailer). The arithmetic is in
its sections on the two passes.

The block comes in two speed grades, 1.0 GHz and 1.1 GHz, from one layout
(specification, section Speed grades). The ports, their budgets and every
cycle count on this page are the same at both grades, and only the clock
period differs. At either grade a pixel beat that meets no output stall
leaves exactly 16 cycles after it is accepted.

Handshakes
----------

All three streams are AXI4-Stream. ``s_ana_tready`` and ``s_equ_tready`` come
straight from flops, every input goes into a flop, and every ``m_out`` output
comes from the output register.

``s_ana``
   ``s_ana_tready`` is 1 outside reset and the bin clear, and drops only
   while a start beat waits at the head of the skid buffer for the conditions
   of the specification (section Frames on ``s_ana``). The input register and
   a four-entry buffer sit behind the port. The registered ready counts a beat
   that may still arrive and leaves out the head's pop, so two or three beats
   that follow a waiting start are still accepted before ``s_ana_tready``
   falls, depending on the source's pauses. After a fall behind two beats it
   rises in every other cycle until a third beat is accepted. With a source
   that never pauses and frames offered back to back, the analysis pass takes
   one beat in every cycle but the wait at each start. Once the equalization
   of the frame before the previous one has ended, that wait is the fold and
   background flush of the previous frame (for a frame that ends with its
   last counted beat, ``s_ana_tready`` rises again 255 cycles after that
   beat, or 4 cycles after the frame's background is final if that is later).

``s_equ``
   ``s_equ_tready`` follows the rules of the specification (section Frames on
   ``s_equ``). It is low for at least one cycle after the last beat of every
   line, while the block looks at the waiting beat, and for the four trailer
   cycles after the last beat of a frame. A beat is accepted only when its
   output cycle is free, so every beat that meets no output stall leaves
   exactly 16 cycles after it was accepted.

``m_out``
   ``m_out_tvalid`` stays 1 until the beat transfers, and no output changes
   while it waits. ``m_out_tready`` loads the output register and reads the
   output FIFO in the same cycle. The block presents ``m_out_tready`` with a
   load of a few tens of gates inside its 550 ps budget. After any cycle in
   which a beat was held back, ``s_equ_tready`` stays low until the FIFO and
   the output register are empty, so later beats again leave at 16 cycles.

The stream switch is expected to present ``tvalid`` without waiting for
``tready``, as AXI4-Stream requires. The block never waits for ``tvalid``
before raising ``tready`` on ``s_ana``. On ``s_equ`` it does, at line ends
and outside frames, because the decision depends on the waiting beat.

Order of events
---------------

* Analysis frames are numbered from 0 after reset. Equalization frame ``m``
  (the ``m``-th recognised start on ``s_equ``) is matched with analysis frame
  ``m``, whatever its ``tid``.
* Analysis of frame ``n`` starts only after the fold and background of frame
  ``n - 1`` are finished and equalization of frame ``n - 2`` has ended. A
  source that sends analysis frame ``n`` before it returns frame ``n - 2`` on
  ``s_equ`` therefore waits at the start of ``n`` until it does.
* Equalization of frame ``m`` starts only after its background is final. A
  start on ``s_equ`` that comes earlier waits at the port.
* The window used by frame ``n`` of stream ``s`` comes from the last fold of
  stream ``s`` before analysis of frame ``n`` started, which is the fold of
  that stream's previous frame. The first frame of a stream after reset uses
  the full range.
* Output beats leave in the order of their frames, and a frame's trailer
  follows its last pixel beat and precedes the next frame's first beat.

Start of an equalization frame
------------------------------

The start beat of equalization frame ``m`` waits at the port until the
background of analysis frame ``m`` is final. When that analysis frame ends
with its last counted beat, the moment follows from its last beat on
``s_ana``, apart from a wait of up to 7 cycles for the pyramid's coarse
slot. The pyramid's shared SRAM serves its levels in a rotation of 8 cycles
that every reset restarts. If the cycle that follows the third rising edge of
``clk`` after ``rst_n`` rises is cycle 1, the coarse slots are cycles 7, 15,
23 and every 8th cycle after. Level 5 writes the last word of a band and the
coarse row is read back only in these slots.

Let ``a`` be the cycle in which the last beat of analysis frame ``m`` is
accepted, ``cw`` its coarse width (``W / 32``), and ``g`` the first coarse
slot at or after cycle ``a + 14``. The last coarse sample of the frame
reaches the box filter in cycle ``g + 4 cw + 15`` and the background is final
40 cycles later. The start beat is accepted no earlier than cycle
``e = g + 4 cw + 62``, which lies between ``a + 4 cw + 76`` and
``a + 4 cw + 83``. If ``m_out_tready`` holds back no beat from the last
transfer on ``s_equ`` before the start beat (or from the reset, when there is
none) until the start beat is accepted, the start beat is accepted in exactly
the latest of these cycles:

* ``e``,
* 7 cycles after the first cycle in which the start beat is valid on
  ``s_equ``,
* 6 cycles after the first cycle in which the last trailer beat of
  equalization frame ``m - 1`` is valid on ``m_out``.

For example, a start of a 2,048-pixel-wide frame (``cw`` = 64) that is
already waiting, with the previous trailer gone, is accepted 332 to 339 cycles
after the frame's last beat on ``s_ana``. A frame closed early by a start is
finished from its complete bands by a flush, whose length depends on those
bands, so this page gives no cycle for the start that follows it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A configuration packet and a start of frame on ``s_ana``
     - The stream orders them. Every configuration beat accepted before the
       start beat applies to that frame. A configuration beat behind the start
       beat applies to the next frame, including beats that queue behind a
       start beat that is waiting.
   * - A configuration packet in the middle of a frame
     - Written into the pending set at once. It does not change the frame in
       progress, whose settings were copied at its start.
   * - Configuration beats with different ``tid``
     - ``tid`` is ignored. The pending set is shared by all streams and stays
       in force until written again.
   * - A configuration write to a segment at or above ``NUM_SEGMENTS``, or to
       an unlisted address
     - No register changes. From release 1.2 the trailer of the frame that
       the write would have reached has ``CFG_IGNORED``: frame ``n`` when the
       beat is accepted after the start beat of ``n - 1`` and before that of
       ``n``. One such beat among listed ones sets the flag, and a frame whose
       window holds none has it clear.
   * - An unlisted write that queues behind a start beat which waits on
       ``s_ana``
     - It counts for the frame after that start, as its write would, not for
       the frame that the waiting start opens.
   * - An unlisted write, then a start that closes the open frame early
     - The closing start is the start beat of the next frame, which gets
       ``CFG_IGNORED``. The short frame's own flag covers only the beats
       before its own start.
   * - An unlisted write, then a reset before the next start
     - The reset clears the flag with every frame in progress, and frame 0
       after the reset has ``CFG_IGNORED`` only for beats accepted after the
       reset.
   * - Two pixels of one beat in the same bin
     - They go to different memories (even and odd pixel), so both count.
   * - Two consecutive pixels of one memory in the same word (the same bin, or
       bins ``2k`` and ``2k + 1``)
     - The second read meets the first write at one clock edge. The block
       never uses the macro's result there: the written word is forwarded, so
       both counts are exact. Runs of any length on one bin count one per
       pixel.
   * - The fold and pixel counting on the bin memories
     - Never together. Counting of frame ``n`` starts after the fold of frame
       ``n - 1`` has read and cleared every word.
   * - Analysis and equalization on one slot
     - Never together. Analysis of ``n`` waits for equalization of ``n - 2``,
       and equalization of ``n`` waits for the end of its own background.
       The background SRAMs of one slot are therefore written and read at
       different times.
   * - The fold of a stream and the copy of its window into a new slot
     - The fold of frame ``n - 1`` ends before frame ``n`` starts, so a frame
       always copies a finished window.
   * - The trailer of frame ``m`` and the first beat of frame ``m + 1``
     - After the last beat of frame ``m``, ``s_equ_tready`` is low for four
       cycles, in which the trailer enters the pipeline. A beat dropped after
       them counts in the next frame's trailer, even when it is taken before
       this trailer leaves ``m_out``. The first beat of ``m + 1`` is accepted
       after the trailer and leaves after it.
   * - An early start on ``s_equ`` (frame ``m`` short by one or more lines)
     - The waiting beat is seen before it is accepted. Frame ``m`` is closed
       with ``EQU_SHORT``, its trailer is issued, and the start of ``m + 1``
       is accepted once the background of ``m + 1`` is final. Its beats keep
       the 16-cycle latency.
   * - A start on ``s_equ`` inside a line
     - Ignored as a start and counted as a pixel of the open frame, with
       ``EQU_START``.
   * - Beats on ``s_equ`` after a frame's last line, or with no open frame
     - Accepted, dropped and counted in the next trailer's ``EQU_DROPPED``.
   * - An early start on ``s_ana`` (frame ``n`` short)
     - Frame ``n`` is closed with ``ANA_SHORT`` and finished from its complete
       bands. The start beat waits in the skid buffer for the conditions of
       frame ``n + 1``.
   * - Beats on ``s_ana`` after a frame's last line, or with no open frame
     - Accepted, dropped and counted in ``ANA_DROPPED`` of the next frame.
   * - A reset while a beat waits on ``m_out``
     - ``m_out_tvalid`` falls at the first edge of the synchronized reset and
       the beat is lost. So is every frame in progress.
   * - A beat offered on either input during reset or in the first cycle
       after it
     - Not accepted: both ``tready`` outputs stay low during the synchronized
       reset and the 128-cycle bin clear that follows it. The beat is
       accepted afterwards as the first beat after reset.
   * - A reset during a beat's transfer on an input
     - A beat transferred before the synchronized reset becomes active is
       abandoned with its frame. The source sees an ordinary transfer.

Status
------

There is no register read path. Status leaves as the four-beat trailer after
each equalization frame (specification, section Output and trailer). The
trailer names the analysis frame by its number, reports the window that was
used, flags every framing fault that this page lists, and from release 1.2
flags configuration writes to unlisted addresses.
