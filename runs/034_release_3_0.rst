=========================================
 Run 034: release 3.0, both grades signed
=========================================

1. Run
======

Commit ``3511a4b``, which holds the layout scripts, constraints and RTL of
the 3.0 candidate (``a137fd5``) and the mended ``register_events`` run
(Run 033), was cloned into a new folder beside the block owner's locked
limits, the lock of this job in which the tests package is not locked, so
that the lock check compared the clone's copies of the seven locked
files with them and passed. The clone had an empty ``build/`` and an empty
home folder. In it ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
release`` were run with the defaults of 4 layout threads and 8 sign-off
jobs. ``make signoff`` built the layout from the committed files, ran the
project's own checks and the hand-off views, ran the sign-off of the 80 MHz
grade, then of the 90 MHz grade with the rank positions, checked the supply
currents and ran the sign-off of the trial ECO variant (49 minutes 32 seconds in all, exit
0). ``make release`` ran the release bars of both grades (30 minutes 17
seconds, exit 0), whose record check found 17 of 17 figures within 2% of
``runs/signoff.csv`` at each grade. The record that ``--record`` wrote is
the one of Run 032, figure for figure, since the layout is the same.

2. Results
==========

The verdicts were the following::

    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS montijo_psp-90: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS montijo_psp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels      (release bars)
    SIGNOFF PASS montijo_psp-90: 31 passed; not applicable: frozen, rebuilt, levels   (release bars)

The trial ECO variant (ID revision, the change file of release 3.0) kept
the base layers, pins, pin order, outline, via4 and met5 unchanged (6 of
6 frozen items), proved equal to its synthesized netlist, and timed at
+1.031 ns setup and +0.102 ns hold at 90 MHz, with its bench, netlist,
coverage and mutant checks passed. It is not released.

Both grades' bench, netlist, coverage and mutant checks passed, the
``register_events`` run among them::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       15 of 15 items passed     (80 MHz)
    PASS  faults       2 of 2 items passed       (90 MHz)

The project's own checks on the routed layout passed, the register-event
sweep and faults among them::

    floorplan check: 0 of 14 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff, and at least 0.15 ns at ss, in every mode,
          and every memory clock pin behind its own gate within 20.0 um
    SCAN PASS 8 chains, 1380 shift cycles
    scan ports PASS: 8 chains, 79504 instances read from build/flow/final.v
    FIGURE reset_x_unknowns 0
    FIGURE ihp_mismatches 0          (each of the two WEIGHT settings)
    event-runs: 0 of 14 runs not as expected (pass)
    event-runs: 0 of 2 runs not as expected (fail)     (each of the two faults)
    PASS supply current: 118525 segments and vias, the worst at 62.0% of its limit

The main figures of the sign-off are given in the following table. They
equal those of Run 032.

=========================================  ==================  ==================
Figure                                     80 MHz              90 MHz
=========================================  ==================  ==================
setup slack, ss, func                      +2.420 ns           +1.031 ns
hold slack, ff                             +0.102 ns           +0.102 ns
power at tt, sustained workload            58.2 mW             61.4 mW
macro power (with 4 mW a macro)            38.0 mW             38.7 mW
clock network power                        7.5 mW              8.3 mW
static IR drop, VPWR                       0.012%              0.013%
placed cells (480 of them spares)          28,697              28,697
cell area                                  309,093 um2         309,093 um2
clock skew, sign-off's measure             0.394 ns            0.394 ns
router violations, DRC errors              0, 0                0, 0
LVS items passed                           212 of 212          212 of 212
=========================================  ==================  ==================

Power and IR drop rest on the typical-only SRAM view and are estimates.

3. Release
==========

Release 3.0 is the layout of ``a137fd5`` with the testbench of ``3511a4b``:
one layout with SIGNOFF PASS at 90 and 80 MHz, with the release bars of
both grades passed. The README names it the current release, and the hand-off
views of this run name it in their manifest and constraints files.

4. Not checked
==============

What the block's sign-off does not check is listed in the Integration
Notes, Section 8. The channel-mouth comparison with release 2.0 stays an
open observation (Run 031).
