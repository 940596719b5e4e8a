=========================================
 Run 027: release 1.1, sign-off and bars
=========================================

1. Run
======

Commit ``18e607a`` was cloned into a new folder with an empty ``build/``,
and ``make signoff SIGNOFF_FLAGS=--record`` was run in it with the defaults
of 4 layout threads and 8 sign-off jobs (33 minutes 53 seconds), then
``make release`` on the layout that it built. ``make signoff`` now builds
and runs the sign-off of the trial ECO variant after the block, so both records were
written to ``runs/signoff.csv`` by that run. The routed DEF of the clone is
byte for byte that of the working build of Runs 025 and 026. The lock check
is not applicable in the clone's folder, since no locked limits stand
beside it; ``signoff lock`` in the working checkout passed.

2. Results
==========

The project's own checks passed on the routed layout::

    floorplan check: 0 of 14 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    compared 1024 height beats of 1024 expected, 4 lines of 4, 32975 pix_clk and 16487 pclk cycles
    COMPARE PASS
    COMPARE PASS
    PASS memory gates: 57 inputs, least gate area 0.222 um2, 3.7 times the abstract's 0.060 um2
    PASS supply current: 117917 segments and vias, the worst at 71.4% of its limit

The block's sign-off, with the two new planted faults among its nine::

    PASS  faults       9 of 9 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  lvs          199 of 199 items passed, 843 s
    SIGNOFF PASS montijo_psp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The ECO variant's sign-off::

    PASS  frozen       6 of 6 items passed, 135 s
    SIGNOFF PASS montijo_psp-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release run (14 minutes 9 seconds) compared every figure with the
record that the first run wrote, and ended with the same verdict::

    PASS  faults       9 of 9 items passed, 73 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: lock, frozen, rebuilt, levels

The figures against release 1.0 are given in the following table. Memory
paths, power and IR drop rest on the typical-only SRAM view and are
estimates.

====================================  ===============  ==================================
Figure                                1.0 (Run 018)    1.1
====================================  ===============  ==================================
setup at ss, ns                       +0.338           +0.388
hold at ff, ns                        +0.097           +0.096
placed cells                          26,012           26,484 (26,004 and 480 spares)
standard-cell area, um2               290,297          294,226 (3,844 of spares)
wire length, mm                       1,170.7          1,176.8
power at tt, mW                       70.3             70.3
IR drop, worst rail, %                0.016            0.017
clock skew at ss (sign-off), ns       0.258            0.345
port registers from the mean, ns      0.092            0.186
clock slew at tt, ps                  112.9            115.2
DRC, LVS, antenna                     clean            clean
====================================  ===============  ==================================

The worst functional paths of ``func`` at ss (``make paths``, hand-off
parasitics) are given in the following table, one path an end. The memory
paths are estimates.

=============  ========  ===========================================================  =====  =====
Group          Slack     Start to end                                                 Depth  Skew
=============  ========  ===========================================================  =====  =====
register       +0.433    lane 0 ``u_unwrap.unwrapped_phase_q[1]`` to                  22     -0.042
                         ``u_height.square_q[19]``
register       +0.476    lane 0 divider ``divisor_q[57]`` to ``partial_q[128]``       20     -0.093
register       +0.479    lane 0 ``u_unwrap.unwrapped_phase_q[1]`` to                  22     -0.042
                         ``u_height.square_q[18]``
register       +0.505    lane 0 ``u_atan.folded_sine_q[0]`` to ``x_q[18]``            33     -0.328
register       +0.518    lane 0 ``u_atan.y_q[99]`` to ``z_q[119]``                    25     -0.097
to memory      +4.150    ``u_seq.issue_filler_q`` to lane 1 coefficient ``csb0``      9      -0.533
to memory      +4.651    the same start to lane 1 coefficient ``web0``                8      -0.533
to memory      +4.780    the same start to lane 0 coefficient ``csb0``                8      -0.467
to memory      +5.231    the same start to lane 0 coefficient ``web0``                7      -0.467
to memory      +5.318    the same start to lane 0 coefficient ``addr0[6]``            7      -0.467
from memory    +5.297    lane 0 phase memory ``dout0[24]`` to its capture register    0      +0.260
from memory    +5.302    the same, ``dout0[25]``                                      0      +0.260
from memory    +5.302    the same, ``dout0[22]``                                      0      +0.263
from memory    +5.303    the same, ``dout0[23]``                                      0      +0.263
from memory    +5.304    the same, ``dout0[28]``                                      0      +0.260
=============  ========  ===========================================================  =====  =====

The register paths are set by logic depth: the height stage's square
(full adders of 1.2 ns at ss), the divider's subtract and the arctangent's
two-iteration adders, with no single delay over 1.21 ns and the clock
skew taking up to 0.33 ns. The paths into the memories start at one
sequencer register that fans out through buffers to both coefficient
memories' selects and addresses, and the memory clock's lead of about
0.5 ns over that register costs the rest. The read paths have no logic in
front of their capture registers, so the half period alone sets them, with
the macro's typical access of 0.39 ns; at the plan's 2.2 times typical they
would keep about 4.9 ns. The five worst ends of ``func`` over all groups are
still scan inputs against their 10 ns budget (+0.377 ns at
``scan_in[3]``), as in Run 018.

3. Changes against release 1.0
==============================

The clock skew at ss rose by 87 ps and the port registers' spread about
the mean by 94 ps, both well inside the sign-off's bounds (3% of the
period or 500 ps with macros), because legalization moved cells around the
spare groups and the tree was built anew. Setup improved by 50 ps and hold
is 1 ps lower. The antenna repair placed 349 diodes, 33 more than in 1.0.

4. Not checked
==============

The lock is checked in the working checkout only. What the block's
sign-off does not check is listed in the Integration Notes, Section 8.
