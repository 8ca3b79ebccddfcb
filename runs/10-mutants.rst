Run 10: start timing and the fold's second lane
===============================================

Run 7 left weak points in the testbench, and this run takes up two of them.
A seed-2 survivor was thought to delay the background by about 8 cycles,
which the bench could not see because it checked the order of the
equalization starts and not their cycle. The recursive-histogram value of
2**17 reached only the odd-bin lane of the fold. We ran sign-off's mutant
group with the default draw and with ``--seed 2``, and its bench, coverage
and gate-level groups, on the working copy after commit da43713 with the
bench, case generator and cases of this record. The RTL is the frozen one
(2ef4fc2). The default draw::

    PASS  mutants      2 of 2 items passed, 175 s
            note: all: set aside by rule, without proof, and redrawn: 26, 28. ...
            note: survivor 3 (all): rtl/dre_pyramid_level.sv:112: 'mem_word == 7'd0' stuck at 1 ... u_pyramid.u_level2.follow_read
            note: survivor 10 (all): rtl/dre_window.sv:35: bit 0 of '{8'd0, product_low} + {product_high, 8'd0}' inverted ...
            note: survivor 91 (control): rtl/dre_hist_fold.sv:471: 'phase == PHASE_FILTER' stuck at 1 ...
            note: survivor 101 (control): rtl/dre_hist_fold.sv:178: the case match for 'if (step == 5'd2) begin' stuck at 1 ...

and seed 2::

    PASS  mutants      2 of 2 items passed, 140 s
            note: survivor 24 (all): rtl/dre_pyramid.sv:440: u_pyramid.emit_lower_word[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 91 (control): rtl/dre_out_tx.sv:90: bit 0 of a constant inverted in 'if (rst) begin', ... m_out_tlast

Both draws picked the same mutants as before and gave every one the same
verdict. The default draw still catches mutant 21 (bit 17 of the fold's
prior stuck at 0) in the bins run.

Start timing
------------

We worked out from the RTL when a start beat on ``s_equ`` is accepted and
wrote the rule into the interface document (section Start of an
equalization frame). For an analysis frame that ends with its last counted
beat, accepted in cycle ``a``, the last coarse sample reaches the box filter
in cycle ``g + 4 cw + 15``, where ``g`` is the first slot of the pyramid's
8-cycle SRAM rotation for the coarse level from ``a + 14`` on. The
background is final 40 cycles later, and the start beat is accepted no
earlier than ``g + 4 cw + 62``. Without an output stall it is accepted
exactly in the latest of that cycle, 7 cycles after the start beat became
valid, and 6 cycles after the last trailer beat of the frame before.

The case generator now marks each such start beat in ``equ.hex`` with the
coarse width of its analysis frame, and the bench checks the rule at every
marked start. In the twelve runs that is 63 starts: 59 exactly (47 waited
for the background, 11 for the previous trailer, 1 for the start beat
itself) and 4 after an output stall against the bound only. On a scratch
copy of the RTL with the box filter's final flag delayed by one flop, all
twelve runs fail on this check alone, where the bench before this run
passed all twelve::

    ERROR: cycle 1348: start beat of equalization frame 0 accepted 90 cycles after its analysis frame's last beat in cycle 1258; expected exactly in cycle 1347 ...
    checks: 0 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 10 start timing, 0 run errors

Mutant 24 still survives, and the check does not catch it. It is not a
later background. For a row of 17 blocks (1,088 pixels) the mutant sends
coarse columns 34 and 35 after the real ones. They arrive while the box
filter runs the last steps of the row, which neither wait for samples nor
read them, and the background is final in the same cycle as without the
mutant. The mutant only moves the pyramid's done pulse by 8 cycles. That
pulse starts a flush only after an early close, and the flush also waits
until the box filter has finished the same row, which came 38 cycles after
the unchanged done pulse in our cases. We compared every output cycle by
cycle with and without the mutant, in the twelve runs and in three scratch
cases with frames 1,088, 1,216 and 1,984 pixels wide, complete and closed
early just before, at and just after a band end. Only the done pulse moved.
We know of no port-level test that can catch this mutant, so it stays
listed as a survivor. Only a proof can show that it is equivalent at the
ports, and sign-off's proof did not finish.

The fold's second lane
----------------------

The bins case now has a 2048x128 frame whose even pixels fall into bin 2
and whose odd pixels fall into bin 1, so that each bin gets 2**17 counts.
The next fold of that stream filters against 2**17 in the even-bin lane
(bin 2, lane 2 of the histogram SRAM word) and in the odd-bin lane (bin 1,
lane 1). The high percentile of the first fold lies in bin 1 as well. That
fold's gain therefore still saturates, which keeps the branch that the old
single-bin frame reached. A model test checks that the case gives a prior
with bit 17 set in an even and in an odd bin. On a scratch copy of the RTL
with bit 17 of the prior forced to 0 in one lane at a time, the bins run
fails for each lane, and the old bench and cases passed the even-lane
fault::

    lane 0: checks: 762 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 0 start timing, 0 run errors
    lane 1: checks: 761 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 0 start timing, 0 run errors

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit dc78821)
     - After (working copy after da43713)
   * - Mutants caught, default draw
     - 28 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
   * - Mutants caught, seed 2
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
   * - Line coverage
     - 99.84%
     - 99.84%
   * - Branch coverage
     - 99.28%
     - 99.28%
   * - Start beats checked for their cycle
     - 0
     - 63, 59 of them exactly
   * - Fold lanes filtered against 2**17
     - odd bin
     - even and odd bin
   * - Bench run time, twelve runs (sign-off's figure)
     - 5.2 s and 7.5 s
     - 5.4 s and 7.7 s

Bench, latency and throughput figures are unchanged: 16 cycles, 1,992 and
1,989 pixels per 1,000 cycles. The figures before are from run 9 (default
draw and coverage, same bench and cases) and from a seed-2 run on a clean
clone of dc78821. The run time depends on the load of the shared machine, so
two runs are given for each side. The bins run grew by 65,536 beats, about
0.4 s. Sign-off's gate-level group passed all 96 of its runs with the new
bench and cases, on the synthesized netlist and on the routed one of the
layout after da43713::

    PASS  gatesim      24 of 24 items passed, 241 s

Still weak
----------

* Mutant 24, as above.
* Seed-2 survivor 91 sets ``m_out_tlast`` to 1 at reset, which shows only
  while ``m_out_tvalid`` is low. The specification leaves that free.
* The default survivors 3, 10, 91 and 101 change nothing that an input can
  reach, for the reasons given in run 7.
* Starts that follow an analysis frame closed early (6 in the twelve runs)
  are not timed, because the flush that finishes such a frame is not pinned
  to a cycle.
* Lanes 0 and 3 of the histogram SRAM word are not driven past 2**17. That
  would take another 2**18 pixels, about twice the bins case.
