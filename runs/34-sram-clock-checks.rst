Run 34: SRAM clock pins checked at their edges
==============================================

Release 2.3 gates every SRAM clock pin, and three mutants of those gates
passed every run of the bench (run 30): 17 of the default draw held the odd
bin file's read gate open, and 18 and control 95 of seed 2 clocked its
write gate on the falling edge and held it open. None of them changes an
output in a simulation without delays. A gate open in more cycles only
clocks an idle SRAM, and a write half a cycle early writes the same data,
since every SRAM input comes from a register, and no read of the same word
falls between the two edges.

The checks
----------

Commit 6042bab adds ``dre_sram_clock_check`` beside each of the 12 SRAM
clock pins. It watches the pin after its gate and fails three ways:
``pin_rise_at_clock_rise`` (the pin rises while ``clk`` is low),
``pin_rise_with_access`` (the pin rises at an edge without an access,
without ``rst`` at the edge before, without ``scan_en`` and, for the box
filter's row SRAM, without a row or frame start at the edge before) and
``access_with_pin_rise`` (an access meets no rise, judged at the falling
edge after it). The specification's section SRAM clocks now states these
rules exactly. The row SRAM's wrapper takes the starts from the box filter
as a new input, ``opening``, which only its check reads.

A first version failed every run of the simulator on unknown values before
the first reset: its reset flag was loaded from an unknown ``rst``, and its
edge counter started unknown. Both now have start values, and the access
checks wait for the first edge with ``rst`` high. A second version stopped
``make gate-closed`` at the new check on an unknown access in reset, ahead
of the wrapper's own assertion, so an unknown access is no longer judged.
The start values give three synthesis warnings on the check module, which
synthesis then removes.

With commit 5bf211f all twelve runs of the bench pass in the simulator and
in sign-off's bench build, and ``make gate-closed``, ``make
check-gate-open`` and ``make fourstate`` pass.

Each check fails once
---------------------

``tests/clock_faults.py`` writes a copy of the RTL with one fault in it, and
``make clock-faults`` runs the bench's errors case on each copy and passes
only when the run stops at the assertion that the fault names. A fault on
the odd bin file alone is made in copies of its wrapper and unit, so the
even bin file keeps the original. The first errors, in the simulator (its lines are in
``tools/logs/34-clock-faults.txt``)::

    odd_read_open       7500 ps     u_hist_bin_odd.u_sram.u_read_clock_check.pin_rise_with_access
    odd_write_open      134500 ps   u_hist_bin_odd.u_sram.u_write_clock_check.pin_rise_with_access
    odd_write_inverted  1000 ps     u_hist_bin_odd.u_sram.u_write_clock_check.pin_rise_at_clock_rise
    odd_write_stopped   4000 ps     u_hist_bin_odd.u_sram.u_write_clock_check.access_with_pin_rise
    level1_open         7500 ps     u_pyramid.u_level1_ram.u_clock_check.pin_rise_with_access
    histogram_open      7500 ps     u_hist_fold.u_histogram.u_clock_check.pin_rise_with_access
    row_open            7500 ps     u_boxfilter.u_row_ram.u_clock_check.pin_rise_with_access
    row_no_opening      12886500 ps u_boxfilter.u_row_ram.u_clock_check.pin_rise_with_access

The first three are the changes of release 2.3's mutants 17, 95 and 18.
None of the three changes reaches ``access_with_pin_rise`` first, so
``odd_write_stopped`` ties the write gate's clock input low.
``row_no_opening`` drops the row SRAM's starts from its check and shows
that the box filter does open its gate at starts without an access. The
four bin file faults also stop the bench in Verilator, built with
``--x-initial unique`` and run with random start values, at the same
assertions.
``make clock-faults CLOCK_FAULTS=none`` runs an unchanged copy, which
passes, so the target fails; CI runs that as ``clock-faults-bad``. With one
fault's expected assertion changed to another, the target failed on that
fault.

The mutant draws
----------------

Sign-off's mutant check reads the RTL without assertions and simulates the
mutated design without them, so it cannot see the new checks. We first
listed the check module under ``[[mutants.keep]]``, to have it simulated as
written, but the mutant check failed that entry ("the design has 0
instances of this module"): a module with no output leaves no instance in
the design as the check reads it. The entry was dropped.

The draws moved a little with the new module. Its port names now name
some nets in the mutants' texts (``u_clock_check.rst``,
``u_clock_check.scan_en``), and the draw is taken from those texts. In the default draw release 2.3's
mutant 12 (a background SRAM gate's enable stuck at 0, caught) left, its
13 to 21 became 12 to 20, and a new 21 (set aside, scan mode only) and 32
(caught) came in. With seed 2 release 2.3's survivor 18 left the draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 2.3 (run 30)
     - Release 2.4
     - Survivors on release 2.4
   * - Default
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (run 35)
     - 2, 10, 16 (release 2.3's 17), control 91
   * - Seed 2
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 26, control 91 and 95

Survivors 2, 10, 26 and control 91 of both draws are those of release 2.3,
with the same changes and reasons (integration notes, Known weaknesses).
Default 16 and seed-2 control 95 hold the odd bin file's read and write
gates open; the checks catch both changes in ``make clock-faults``, but
sign-off counts them as survivors. Seed 2 rises to 29 of 30 only because
mutant 18 left the draw, not because it was caught there. Coverage is
99.85% of lines (1,289 of 1,291) and 99.49% of branches (581 of 584), the
same points uncovered as before.

The netlist
-----------

Synthesis of commit 5bf211f at 909 ps, in a clean clone, gives a netlist
byte-equal to the one behind release 2.3's layouts (SHA-256
d810104752a0...), whose inputs are ca91979's, and an equivalence reference
byte-equal to that of ca91979 (694961a7e26b...). One netlist feeds both
outlines, so both layouts, their views and the metal-fix base of release
2.3 stand. Run 35 rebuilds them from the release commit.

Not done
--------

* Sign-off's mutant figures do not include the clock checks, as above.
* The checks judge the pin's rise while ``clk`` is high, not the instant of
  ``clk``'s edge. With the gate cell's latch closed while ``clk`` is high the
  two are the same in a simulation without delays, but a model with a
  transparent latch would pass a rise late in the high phase.
* The checks run in RTL simulations only; the gate-level runs have no
  check module.
