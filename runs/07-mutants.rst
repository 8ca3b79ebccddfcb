Run 7: mutant survivors and their tests
=======================================

Sign-off's mutant group on commit 2ef4fc2 (31 segments) caught 27 of 30
mutants over all modules and 17 of 20 in control logic, above its bars, and
left six survivors::

    survivor 3 (all): rtl/dre_pyramid_level.sv:112: 'mem_word == 7'd0' stuck at 1 ... u_pyramid.u_level2.follow_read
    survivor 10 (all): rtl/dre_window.sv:35: bit 0 of '{8'd0, product_low} + {product_high, 8'd0}' inverted ...
    survivor 21 (all): bit 17 of 'prior[lane]' stuck at 0 ... u_hist_fold.prior_delayed
    survivor 91 (control): rtl/dre_hist_fold.sv:471: 'phase == PHASE_FILTER' stuck at 1 ...
    survivor 101 (control): rtl/dre_hist_fold.sv:178: ... 'if (step == 5'd2) begin' stuck at 1 ...
    survivor 109 (control): rtl/dre_equ_rx.sv:172: ... 'GO: ready_next = 1'b1;' stuck at 0 ...

Each got a test, and the design was not changed.

* 21 needs a recursive-histogram value of 2**17 or more in an odd bin. The
  bins case now ends with a flat 2048x64 frame in bin 1 and two small frames
  of the same stream; with the mutant the third frame's gain is 0xFFFF
  instead of 0x249.
* 109 costs one idle cycle after each start beat, which order-based checks
  miss. The bench now checks that, before any output stall, s_equ_tready is
  high in the cycle after a pixel beat that is not a line end.
* 10, 91, 101 and 3 change nothing that an input can reach. In 10 the other
  addends have bit 0 at 0, so no carry leaves bit 0 and only bits 31 to 12
  are used. In 91 the filter registers are rewritten from unchanged inputs in
  step 0 of the filter phase before they are read. In 101 the read index
  reaches the memories only behind disabled multiplexers. In 3 an extra read
  of a word that was already written is served well within the eight cycles
  between writes.

We also drew with --seed 2 and added tests for its survivors: dropped beats
right before a start, a 1,088-wide frame with the last curve segment out of
saturation, a frame of 33 bands, and a check that s_equ_tready stays low
after a stall until m_out_tvalid falls. The reset runs now make four
minimum-length resets each, aimed at a random beat, at the coarse-row burst
after a band, at the box filter, and after an equalization frame's last beat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (commit 670003f)
   * - Mutants caught, default draw
     - 27 of 30, control 17 of 20
     - 28 of 30, control 18 of 20
   * - Mutants caught, seed 2
     - 90.0%, control 85%
     - 96.7%, control 95%
   * - Line coverage
     - 99.84%
     - 99.84%
   * - Branch coverage
     - 99.09%
     - 99.28%

Still weak: with seed 2, one mutant sends two extra coarse samples that the
box filter ignores and only delays the background by about 8 cycles, which
the bench cannot see because it checks order, not cycle-exact timing; another
flips m_out_tlast while m_out_tvalid is low, which the specification leaves
free. The count above 2**17 covers only the odd-bin lane of the fold.
