=========================================
 Run 030: release 2.0, sign-off and bars
=========================================

1. Run
======

Commit ``b8f12b8`` was cloned into a new folder beside the locked limits
(so the lock check ran in the clone), with an empty ``build/`` and an empty
home folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run in it with
the defaults of 4 layout threads and 8 sign-off jobs (37 minutes 40 seconds), then ``make
release`` on the layout that it built (15 minutes 33 seconds). ``make signoff`` builds the
trial ECO variant after the block and runs its sign-off, so both records were
written to ``runs/signoff.csv`` by that run. The layout is that of the
working build of Run 028 with the clock trim. The five worst paths were
written again at commit ``cfee154``, which puts the memory clock gate
enables among the memory paths, with ``make paths`` on the same routed
database. After the run the ``[frozen]`` reason of the variant's
configuration was reworded to name the release's layout rather than
release 1.1's, with no key or value changed.

2. Results
==========

The project's own checks passed on the routed layout::

    floorplan check: 0 of 14 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff, and at least 0.15 ns at ss, in every mode,
          and every memory clock pin behind its own gate within 20.0 um
    SCAN PASS 8 chains, 1380 shift cycles
    FIGURE reset_x_unknowns 0
    compared 1024 height beats of 1024 expected, 4 lines of 4, 32975 pix_clk and 16487 pclk cycles
    FIGURE ihp_mismatches 0
    ihp-compare: the same run with WEIGHT A0100
    FIGURE ihp_mismatches 0
    PASS memory gates: 57 inputs, least gate area 0.222 um2, 3.7 times the abstract's 0.060 um2
    PASS supply current: 118154 segments and vias, the worst at 59.7% of its limit

The block's sign-off, with the three new planted faults among its twelve::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       12 of 12 items passed, 123 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO variant's sign-off on the routed 2.0 database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  frozen       6 of 6 items passed, 149 s
    SIGNOFF PASS montijo_psp-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release run compared every figure with the record that the first run
wrote, and ended with the same verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 110 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels

The figures against release 1.1 are given in the following table. Memory
paths, power and IR drop rest on the typical-only SRAM view and are
estimates.

====================================  ===============  ==================================
Figure                                1.1 (Run 027)    2.0
====================================  ===============  ==================================
setup at ss, ns                       +0.388           +0.285
hold at ff, ns                        +0.096           +0.065
placed cells                          26,484           26,487 (26,007 and 480 spares)
standard-cell area, um2               294,226          297,374 (3,844 of spares)
wire length, mm                       1,176.8          1,206.7
``power_mw`` at tt, mW                70.3             58.0
``macro_power_mw``, mW                50.5             38.0
``clock_power_mw``, mW                7.2              7.3
IR drop, worst rail, %                0.017            0.016
clock skew at ss (clock check), ns    0.345            0.227
port registers from the mean, ns      0.186            0.087
clock slew at tt, ps                  115.2            111.1
memory clock lead at ss, ns           0.212 to 0.335   0.220 to 0.377
DRC, LVS, antenna                     clean            clean
====================================  ===============  ==================================

The power of release 2.0 has these parts: Liberty gives 26.0 mW for the
cells and macros (18.3 internal, 7.6 switching, 0.1 leakage), of which the
macros take 6.0 mW (1.92 for each sine and cosine memory, 0.39 for each
phase and coefficient memory, 0.30 for each weighted-sum memory), the
clock network 7.3 mW and the other logic 12.7 mW, and the limits add
32.0 mW for the eight macros. All three power goals pass.

The worst functional paths of ``func`` at ss (``make paths``, hand-off
parasitics) are given in the following table, one path an end. The paths
that start or end at a memory are estimates.

=============  ========  ===========================================================  =====  ======
Group          Slack     Start to end                                                 Depth  Skew
=============  ========  ===========================================================  =====  ======
register       +0.523    lane 1 ``u_height.weight_q[14]`` to                          23     -0.410
                         ``u_fusion.weighted_height_q[21]``
register       +0.535    ``u_seq.working_ratio_q[2]`` to lane 0                       26     -0.343
                         ``u_unwrap.scaled_beat_q[14]``
register       +0.541    lane 0 ``u_atan.y_q[68]`` to ``y_q[96]``                     33     -0.139
register       +0.549    ``u_seq.working_ratio_q[4]`` to lane 1                       27     -0.386
                         ``u_unwrap.scaled_beat_q[19]``
register       +0.550    lane 0 ``u_atan.y_q[68]`` to ``y_q[99]``                     32     -0.139
to memory      +3.387    ``u_height_slice.ready_q`` to the enable of lane 0's         11     -0.825
                         weighted-sum port 0 gate
to memory      +3.734    the same start to lane 0's weighted-sum port 1 gate          10     -0.748
to memory      +3.793    the same start to lane 0's coefficient port 0 gate           10     -0.805
to memory      +4.090    the same start to lane 0 weighted-sum ``csb1``               11     -0.441
to memory      +4.095    the same start to lane 0 coefficient ``csb0``                11     -0.497
from memory    +5.296    lane 0 weighted-sum ``dout1[6]`` to its capture register     0      +0.257
from memory    +5.297    lane 1 sine and cosine ``dout1[5]`` to its capture register  0      +0.265
from memory    +5.299    lane 0 weighted-sum ``dout1[0]``                             0      +0.257
from memory    +5.299    lane 1 sine and cosine ``dout1[10]``                         0      +0.265
from memory    +5.299    lane 0 weighted-sum ``dout1[19]``                            0      +0.255
=============  ========  ===========================================================  =====  ======

The register paths are set by logic depth (the fusion stage's weighted
height, the unwrapper's scaled beat and the arctangent's adders, with no
single delay over 1.20 ns at ss). The paths into the memories all start at
the height slice's ready register, which the advance enable follows into
every issue. Those into the memory clock gates are the worst, since a
gate's clock arrives ahead of its macro pin by the gate's delay and the
pin about 0.25 ns ahead of the registers (skew of -0.75 to -0.83 ns),
and they keep 3.4 ns. The read paths have no logic in front of their
capture registers, so the half period alone sets them.

3. Changes against release 1.1
==============================

Setup fell by 0.10 ns, 0.05 of it from the clock trim, and hold by
0.03 ns, all of it from the trim (Run 028), which lifts 38 early register groups by one delay
cell each. The insertion delay rose by 0.31 ns at ss. The clock skew at ss
is 0.227 ns against 0.345 ns in release 1.1 and 0.258 ns in release 1.0.
The spare groups stand within 28.9 um of their targets.

4. Not checked
==============

What the block's sign-off does not check is listed in the Integration
Notes, Section 8. The gating's saving rests on the typical view of the
macro, which charges the same energy on an edge without an access.
