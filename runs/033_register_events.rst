=====================================================
 Run 033: the register-event run at any pixel period
=====================================================

1. Run
======

The bench's ``register_events`` run was written again in the tests package
(commits ``e9c54cf`` and ``3511a4b``) so that it predicts each line's event
edge from the time at which that line ends (Specification, Section 11.1).
The package's difference from release 2.0's (``b8f12b8``) lies in two
hunks, the run's section (lines 2,222 to 2,516): its helpers, which no
other run calls, and the run itself. No other run, seed, tolerance,
time-out or check changed, and the other five bench files, the reference
model and the limits are those of the lock. The RTL (``911e9d9``), the
constraints and the layout of the 3.0 candidate (``a137fd5``) did not
change.

The following were run on the RTL and on the netlists of the 3.0 layout,
with the mended package:

* ``make event-sweep``: the run at each of 14 pairs of pixel period and
  ``pclk`` phase, in the four-state simulator;
* ``make event-faults``: each of two planted faults of the event path on a
  copy of the RTL, at 11.111 ns (phase 2.7 ns) and 12.5 ns (phase 11.0 ns),
  where every run must fail;
* the release 2.0 package on the fault ``line_done_status_late`` at
  12.5 ns, phases 2.7 and 11.0 ns;
* the ``event-runs`` rule on a faulty copy expected to pass, and on a copy
  that does not compile expected to fail;
* the sign-off command with ``--only bench,gatesim,coverage,mutants`` on
  both grades' configurations, and ``--only faults`` on the 90 MHz one.

2. The sweep
============

Each run learns the event delay on lines 0 and 1 and tests lines 2 to 7. The
results are given in the following table. The holds are those of lines 1 to
7, in ``pix_clk`` cycles; the delay is the learned interval after line 7,
from the line's last beat to the ``irq`` rise.

==========  ==========  ======  ======================  ===================
Period, ns  ``pclk``    Result  Holds, lines 1 to 7     Delay, ns
            phase, ns
==========  ==========  ======  ======================  ===================
11.111      2.7         pass    3 7 4 58 2 58 58        104.804 to 117.644
11.111      5.0         pass    3 7 4 58 2 58 58        107.104 to 119.944
11.111      8.0         pass    3 7 4 58 2 58 58        98.992 to 111.832
11.111      11.0        pass    3 7 4 58 2 58 58        101.992 to 114.832
11.111      14.0        pass    3 7 4 58 2 58 58        104.992 to 117.832
11.111      17.0        pass    3 62 58 2 58 2 4        109.720 to 121.880
11.111      20.0        pass    3 7 4 58 2 58 58        99.880 to 112.720
11.111      23.0        pass    3 7 4 58 2 58 58        102.880 to 115.720
12.5        2.7         pass    1 0 0 0 0 0 0           109.050 to 121.550
12.5        11.0        pass    1 0 0 0 0 0 0           104.850 to 117.350
12.5        20.0        pass    1 0 0 0 0 0 0           101.350 to 113.850
11.765      2.7         pass    51 7 52 50 16 16 52     99.415 to 112.277
11.765      11.0        pass    51 7 52 50 16 16 52     107.715 to 120.577
11.765      20.0        pass    51 7 52 50 16 16 52     104.949 to 117.811
==========  ==========  ======  ======================  ===================

The eight phases at 11.111 ns are those at which the release 2.0 run
failed (Run 032, Section 3). At 12.5 ns the second line is held one cycle,
so that it ends half a ``pclk`` cycle from the first and halves the
interval; the tested lines then keep the phase of back-to-back lines and
are not held. On every line of every run ``irq`` rose at the predicted
edge and the line ended at its predicted ``pix_clk`` edge. On lines 0 and 1
the reads of LINE_COUNT, two edges apart, placed its edge on one of the two
edges that include the edge at which IRQ_STATUS took the event.

3. Planted faults
=================

``line_done_status_late`` has IRQ_STATUS take the line-done event one
``pclk`` edge after LINE_COUNT; ``status_clear_wins`` has a write of one to
IRQ_STATUS win over the event on the same edge. Each failed the run at both
grades. The first failure of each run is given in the following table.

=========================  ==========  ==================================================
Fault                      Period, ns  First failure
=========================  ==========  ==================================================
``line_done_status_late``  11.111      line 0: LINE_COUNT took the event at pclk edge
                                       3692 or 3693, IRQ_STATUS at 3694
``line_done_status_late``  12.5        LINE_COUNT write 0 edges from its event: register
                                       01c reads 00000000
``status_clear_wins``      11.111      irq did not rise within 16 pclk edges of the end
                                       of line 3; then IRQ_STATUS write 0 edges from its
                                       event: register 00c reads 00000000
``status_clear_wins``      12.5        the same two failures
=========================  ==========  ==================================================

The release 2.0 package passed ``line_done_status_late`` at 12.5 ns at both
phases tried (2.7 and 11.0 ns), since it learned the edges of the two
registers apart.

The ``event-runs`` rule was seen to fail on a bad input: with the fault
``line_done_status_late`` and the pass expected, it reported ``1 of 1 runs
not as expected (pass)`` and exited 2; on a copy of the RTL that does not
compile, with a failure expected, it reported the run as ending without the
bench's verdict and exited 2.

4. Sign-off checks of the bench
===============================

On the working build of the 3.0 layout, the sign-off command with
``--only bench,gatesim,coverage,mutants`` gave the following at both grades
(``montijo_psp`` at 80 MHz and ``montijo_psp-90`` at 90 MHz)::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    lines 100 % (364 of 364), branches 100 % (142 of 142)
    mutants 100 %, 30 of 30 caught (1 other proved equivalent); control 100 %, 20 of 20

The gate-level items run the nine bench runs on the synthesized and the
final netlist of ``a137fd5``. ``--only faults`` on the 90 MHz configuration
planted both faults of the event path, and the bench's ``register_events``
run caught each::

    PASS  faults       2 of 2 items passed
    line_done_status_late: BENCH FAIL line 0: LINE_COUNT took the event at pclk edge 3692 or 3693, IRQ_STATUS at 3694
    status_clear_wins: BENCH FAIL irq did not rise within 16 pclk edges of the end of line 3

The 80 MHz configuration's faults, these two among them, ran in the
release run (Run 034).

5. Limits of the run
====================

The run learns the event delay, so a crossing that takes the event one
``pclk`` edge later in both registers would pass it; the event window of
25 to 300 ns bounds that delay. On the learning lines the reads, two edges
apart, place LINE_COUNT's edge within two edges; the tested lines 5 to 7
fix it at the event edge.
