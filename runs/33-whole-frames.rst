Run 33: whole 2,048 x 2,048 frames against the model, and a 64-band frame in CI
===============================================================================

Until this run no simulation had met the frame the block is built for. The
bench's cases complete frames of at most 1,056 lines (33 of the 64
background rows), and the largest holds 2,048 x 256 pixels. So background
rows 34 to 63, histogram totals above 2**19, the percentiles of a whole
frame and a run of 2**21 equal bins in one bin file had never been compared
with the model.

The RTL is release 2.3's: between ca91979 and the commit of this run,
924c073, nothing under ``rtl/``, ``tb/`` or ``constraints/`` changed. The
run shows no mismatch, so release 2.3 stays ca91979.

Whole frames
------------

``model/gen_full_frames.py`` writes the vectors from the reference model
into ``build/full_frames/``, and ``tests/full_frame_tb.sv`` streams them into
the RTL one beat ahead of the ports. The locked bench stays as it is. Both
inputs are offered without idle cycles, each frame is returned whole on
``s_equ`` as soon as its analysis frame has ended, and ``m_out_tready`` stays
high. The bench compares every output beat with the model's bit for bit,
checks that every pixel beat leaves a fixed number of cycles after it was
taken, and measures each pass as the locked bench measures its workload
(from the first pixel offered to the last taken).

Two runs, each from reset with one configuration packet (2,048 x 2,048,
``HIST_SHIFT`` 2, ``PCT_SHIFT`` 1, percentiles at 2% and 98%, the workload's
compression curve):

* ``workload``: two frames of each of the four streams, interleaved by frame
  (streams 0, 1, 2, 3, 0, 1, 2, 3). Each stream's second frame is its first
  scene a little brighter, with the wire moved and new noise, and is
  equalized with the window of its first frame's fold.
* ``flat``: a flat frame on stream 1 (every pixel 0x7A31, so 2**21 counts in
  bin 122 of each bin file and 2**22 in the folded histogram), then two
  scenes of that stream. The first scene is equalized with the flat fold's
  window (low 31,232, gain 65,535, the gain's ceiling), the second with the
  window after a fold that started from the flat histogram (low 16,384,
  gain 577).

We ran ``make full-frames`` on a clean clone of 924c073 with ``build/`` a
link to an empty folder, then ``make full-frames-verilator`` and ``make
full-frames-bad`` in the same clone::

    full-frames: workload: BENCH PASS, exit status 0, 165 s, log build/sim/full_frames/workload.log
      latency: 16777216 pixel beats checked, the first took 16 cycles and the largest 16
      throughput: analysis 33554432 pixels in 16789979 cycles, 1998.480 pixels per 1000 cycles
      throughput: equalization 33554432 pixels in 16794123 cycles, 1997.987 pixels per 1000 cycles
      checks: 0 vector, 0 mismatches, 0 extra beats, 0 missing beats, 0 latency, 0 unknown, 0 run errors
    full-frames: flat: BENCH PASS, exit status 0, 68 s, log build/sim/full_frames/flat.log
      latency: 6291456 pixel beats checked, the first took 16 cycles and the largest 16
      throughput: analysis 12582912 pixels in 6293859 cycles, 1999.236 pixels per 1000 cycles
      throughput: equalization 12582912 pixels in 6298003 cycles, 1997.921 pixels per 1000 cycles
      checks: 0 vector, 0 mismatches, 0 extra beats, 0 missing beats, 0 latency, 0 unknown, 0 run errors

All 16,777,248 output beats of ``workload`` and 6,291,468 of ``flat`` equal
the model's, trailers included. The whole ``make full-frames`` took 9 min 17 s:
5 min 23 s to write the vectors (239 s and 84 s) and 3 min 53 s for the two
simulations. In Verilator, the simulator that sign-off runs the bench in,
the same runs passed with the same figures (``workload`` 179 s, ``flat``
76 s).

To repeat it: ``make full-frames`` (or ``full-frames-verilator``) in a
checkout of 924c073 or later. The vectors take 947 MB in
``build/full_frames/`` and are written again only when the generator, the
model or the top RTL changes.

Cycles per frame
----------------

From the bench's frame table of ``workload`` (cycles counted from the reset
release):

.. list-table::
   :header-rows: 1

   * - Frame, stream
     - Analysis cycles
     - Equalization cycles, start offered to last trailer beat
   * - 0, stream 0
     - 2,097,153
     - 2,099,555
   * - 1, stream 1
     - 2,097,481
     - 2,099,244
   * - 2 to 7
     - 2,099,224 (2,099,225 for frame 2)
     - 2,099,244

A frame holds 2,097,152 beats on each pass. Equalization spends one cycle
after every line's last beat, as the interface specifies, so a whole frame
takes 2,048 more cycles than its beats, and the trailer and start 44 more.
From the third frame on, analysis of frame ``n`` waits at its start until
equalization of frame ``n - 2`` has ended, so the analysis pass runs at the
equalization pass's pace. In the 64-line frames of the bench's ``workload``
case the cycles between frames weigh 32 times more, which is why that case
gives 1,992 and 1,989 pixels per 1,000 cycles against 1,998.5 and 1,998.0
here.

Sustained throughput against the biplane load, four 2,048 x 2,048 streams at
60 frames/s (1.00663 Gpixel/s on each pass, both passes side by side):

.. list-table::
   :header-rows: 1

   * - Grade
     - Analysis
     - Equalization
     - Headroom, analysis and equalization
   * - 1.0 GHz
     - 1.998 Gpixel/s
     - 1.998 Gpixel/s
     - 1.985 and 1.985 times
   * - 1.1 GHz
     - 2.198 Gpixel/s
     - 2.198 Gpixel/s
     - 2.184 and 2.183 times

At 1.0 GHz one stream's frame takes 2.099 ms on each pass, against the
4.17 ms that a frame of one of the four streams may take at 60 frames/s.

The comparison's rejection test
-------------------------------

``make full-frames-bad`` copies the ``flat`` vectors, changes one expected
beat deep in them and passes only when the bench fails on that beat alone::

    full-frames-bad: exp.hex line 4194309 (output beat 4194307) changed from 18ffffff to 18fffffe
    full-frames-bad: BENCH FAIL, exit status 0, 68 s, log build/sim/full_frames/bad/run.log
      checks: 0 vector, 1 mismatches, 0 extra beats, 0 missing beats, 0 latency, 0 unknown, 0 run errors
    full-frames-bad: the run failed on output beat 4194307 alone

The changed beat is the last pixel beat of the second frame, one of the
pixels that the flat fold's window saturates at 4,095. While the bench was
written it was also seen to fail on unused bits, a gate on a beat that is
no start, a missing end line, a line that is not hex, a missing file, extra
and missing output beats, the watchdog, and (with values forced onto its
signals in a copy) an output stall's longer latency and unknown outputs.

A 64-band frame in CI
---------------------

The bench's ``geometry`` case now ends with a 64 x 2,048 frame on stream 1
(64 bands, 65,536 beats), returned whole, so every background row is
written, filtered and read by the interpolation in every CI run and in
sign-off's bench. The case grew to 149,612 analysis beats, within the
bench's 300,000. Sign-off's function groups on release 2.3's synthesized
and routed netlists (``signoff run ... --only
lock,design,bench,gatesim,coverage,mutants``, the changed case on ca91979's
RTL) passed::

    PASS  bench        15 of 15 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 213 s

The twelve RTL runs took 7.95 s together (6.78 s in run 30), and a
gate-level ``geometry`` run 27 to 35 s (19 to 24 s). Mutants stay at 27 of
30 and control at 19 of 20, lines at 99.84% and branches at 99.48%, with the
same survivors (2, 10, 17 and control 91).

CI, with the new case in its bench runs, passed every step on a clean clone
of 6af82f7 with an empty ``HOME`` and an empty environment but ``PATH``, in
10 min 40 s, and again on 380659b, which adds the 64-line whole-frame runs,
in 12 min 13 s. The commits after it change only documents.

What was not run
----------------

* The whole frames ran on the RTL only, at 1.0 ns; no gate-level simulation
  of a whole frame was made.
* Only the model's own scenes and one flat value were used. The ready
  pattern of the output was always high, so no whole frame met an output
  stall, and no frame was cut short, mistagged or reset in mid-traffic at
  full size; the bench's cases cover those at their sizes.
* No whole-frame run is in CI or sign-off. It takes about 9 minutes and
  947 MB of vectors. From commit 4fc08a5 on, CI runs the same generator,
  bench and rejection test on frames of 64 lines (``make
  ci-full-frame-bench``, about 20 s), so that they keep working.
