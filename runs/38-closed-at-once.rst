Run 38: a frame closed at once by the next start
================================================

The fold of a closing analysis frame takes the frame's stream and settings
from its slot in the cycle of the close (``rtl/dre_ana_rx.sv``, the copy at
``frame_close``). A frame of one beat is closed by the next start in the
cycle after its own start, when its start's copy into the slot has landed
only at the close. With the copy's enable inverted (line 316,
``if (!(frame_close)) begin``), the fold keeps what the slot showed one
cycle earlier. That is the same for every frame but one closed at once,
where it is the slot's contents before the copy: the stream and settings of
the frame that held the slot two frames before. No case had such a frame, so
the fault passed every bench run.

The test
--------

The errors case gains three frames at its end (commit 5285f6e; the earlier
vectors are unchanged). A configuration packet sets the history and
percentile shifts to 0. A frame of one beat on stream 0 is closed at once by
the next frame's start, also on stream 0, in slot 1, which last held the
case's sixth frame (stream 2, shifts 2 and 1). A frame on stream 2 follows.
With the shifts at 0 the fold of the one-beat frame sets stream 0's
histogram and window from its two pixels, and the closing frame is
equalized with that window. A fold with the slot's earlier contents updates
stream 2 with shifts 2 and 1 and leaves stream 0, so both later frames come
out with other windows.

Runs in the simulator, on commit 5285f6e's working tree with the bench of
``tb/``, each RTL compiled as it is and as the fault copy that
``tests/port_faults.py fold_copy_inverted`` writes, on the cases before and
after the change (``runs/reports/38-port-faults.txt`` lists all 48 runs):

.. list-table::
   :header-rows: 1

   * - Bench runs
     - RTL, cases before
     - Fault, cases before
     - RTL, cases after
     - Fault, cases after
   * - ``+case=errors``
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, 1,912 mismatches
   * - ``+case=errors +ready=random +seed=5``
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, 1,912 mismatches
   * - the other ten
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

The first mismatch is output beat 8,832, the first pixel beat of the frame
that closes the one-beat frame (expected 4,095 and 4,084, got 4,095 and
4,095). The bench prints only its first mismatches. The closing frame has
1,028 output beats and the last frame, on stream 2, the 1,028 after them, so
of the 1,912 at least 884 are the last frame's.

``make port-faults`` (in CI, commit 1adad52) runs the errors case on each
fault copy of ``tests/port_faults.py`` and passes only when the run ends
with BENCH FAIL and mismatched output beats. ``make port-faults-bad`` (in
CI) runs the target on an unchanged copy, which passes the case, and
passes only when the target fails::

    port-faults: fold_copy_inverted, bench run +case=errors
      checks: 1912 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 0 start timing, 0 run errors
      BENCH FAIL
    port-faults: every fault changed output beats at the ports
    port-faults: none, bench run +case=errors
      checks: 0 mismatches, 0 extra beats, 0 latency, 0 protocol, 0 reset, 0 unknown, 0 start timing, 0 run errors
      BENCH PASS
    port-faults: FAIL: the run with none showed no mismatched output beat (log build/sim/port_faults/none.log)
    port-faults-bad: the port fault target failed on an unchanged copy

No RTL changed, so the netlist and both layouts are release 2.5's. The
runs here are the simulator's. Sign-off's bench runs the new case in
Verilator in the release run (run 39).
