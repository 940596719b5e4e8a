==========================================================
 Run 015: memory access schedule and register checks
==========================================================

1. Cause
========

Three mutants survived every bench run in the last function check::

    survivor 27 (all): rtl/psp_lane.sv:200: '~filler_q[PHASE_READ_RANK]' stuck at 1 ..., in the logic of u_lane0.phase_read
    survivor 92 (control): rtl/psp_lane.sv:244: '~filler_q[COEF_READ_RANK]' stuck at 1, in the logic of u_lane1.coef_read
    survivor 101 (control): rtl/psp_lane.sv:245: 'in_valid & ~in_filler' stuck at 1 ..., in the logic of u_lane1.coef_write

The first two let a filler pixel read the phase and coefficient memories,
and the third writes the coefficient word again on every empty slot of pass
8v+1. Each breaks the schedule of the Specification, Sections 2 and 5, but
no port shows it: the filler drops what it read, and the second write puts
the same word back. The memory model checked only that no word was read
before it was written and that a read and a write never met. The bench also
compared only some APB reads with its register model, so it did not see
how events merge in a crossing, and it read STATUS.RUNNING at two points.

2. Fix
======

The testbench now holds every port of the eight memories to the schedule.
For each beat that its sequencer model takes, it queues the accesses that
the pass owes to each memory of both lanes, with address, byte mask and,
for the sums, phase and coefficient memories, the data that the reference
model gives. The macro model takes the next entry at every access at its
pins and raises ``$error`` on one that is not due. An access still owed at
the end of the run fails the bench, and a pixel reset drops what the pixels
in flight owe. The entries live in a package of the bench, which the
sign-off command compiles ahead of the macro models.

Every APB read is now compared with the register model, and eight of the
nine runs read the registers in the background. An event may change a
register from 25 ns to 300 ns after its port beat, and the edges of
STATUS.RUNNING and STATUS.PIXEL_RESET show within 150 ns, longer where a
line waits for ENABLE, for fillers or behind an output stall. The window of
an event holds one wait for the acknowledge of the toggle in flight, so a
merged event sets its bit inside it. ``register_events`` adds six sample
errors on consecutive beats, clears the bit after the last window and
expects it to stay clear. The windows are derived in the Specification,
Section 11.1.

3. Results
==========

The function checks ran with
``--only lock,design,bench,coverage,mutants -j 4`` in 3 minutes 44
seconds. Their summary was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  bench        13 of 13 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 223 s
    SIGNOFF PARTIAL montijo_psp (not signed off): 5 passed; not run: gatesim, ...

with the items::

    lines      100 % (at least 90), 364 of 364 covered
    branches   100 % (at least 90), 142 of 142 covered
    all        100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The figures before and after are given in the following table.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
mutants caught, all                 29 of 30        30 of 30
mutants caught, control             18 of 20        20 of 20
survivors                           27, 92, 101     none
lines, branches covered             100%, 100%      100%, 100%
memory accesses checked             none            3.2 million
APB reads compared with the model   part of them    10,702
STATUS.RUNNING decided              2 reads         1,095 of 1,118
nine runs, wall time                20.0 s          21.3 s
==================================  ==============  ==============

The run times were taken back to back on the same machine. Each survivor
was also applied by hand to a copy of the RTL outside ``rtl/``, in the
named lane alone, and the runs failed as follows::

    27, framing:  [455969.0 ns] %Error: ... u_lane0.u_pm_mem.u_macro: lane 0 phase memory, port 0: read of word 100, none due
    92, framing:  [456006.0 ns] %Error: ... u_lane1.u_cf_mem.u_macro: lane 1 coefficient memory, port 0: read of word 100, none due
    101, stalls:  [4406.0 ns] %Error: ... u_lane1.u_cf_mem.u_macro: lane 1 coefficient memory, port 0: write of word 2 mask 1111,
                  due is the write of word 3 mask 1111 for line 0 pass 1 beat 3

Mutant 101 also failed ``framing``, ``coef_faults`` and ``reset_events``.
In the four-state simulator mutant 27 failed ``framing`` with
``BENCH FAIL 2047581.2 ns 363 memory accesses off the schedule``. The
register checks were tried on three more copies: a crossing that sends
every event alone failed ``register_events`` at the six-error burst,
STATUS.RUNNING tied low or taken from the wrong state bit failed eight of
the nine runs, and RUNNING low during fillers passed every run, as the
open reading allows. Every run passed on the RTL in the sign-off command's
simulator and in the four-state simulator (``make sim``, 9 passed). The gate
simulation check (``--only gatesim``) passed 18 of 18 items in 733 s, on the
synthesized and final netlists already in the build folder, with the
schedule checked at the macros of both.

The first attempt kept the package in the macro model's file. The sign-off
command then placed the bench's packages ahead of the models, and the bench
did not build (``Reference to 'access_t' before declaration``). The package
now has its own file in the bench list.

4. Not checked
==============

The schedule is checked in order, not cycle by cycle, so an access made in
the right order but on another cycle shows only in the heights. The data of
the weighted-sum writes is not compared, because the bench knows the line's
configuration only as a set of candidates, and read data is checked at the
outputs alone. The netlists of the gate simulation were not rebuilt for
this run, and the rest of the sign-off was not run.

Two texts leave an outcome open. The Interface, Section 4, says that an
event while its previous event is unacknowledged merges with it, while the
Specification, Section 7.3, sends that event after the acknowledge and
merges only the events behind it. The bench follows Section 7.3, which the
RTL also does. The Interface, Section 3.2, does not say whether STATUS.RUNNING
stays high while fillers are issued, and the bench accepts both. It reads a
line as ending with the last beat that the sequencer takes, not with the
last height that leaves.
