=====================================================
 Run 032: release 3.0 candidate, both grades and bars
=====================================================

1. Run
======

Commit ``a137fd5`` was cloned into a new folder beside the locked limits
(so the lock check ran in the clone), with an empty ``build/`` and an empty
home folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run in it with
the defaults of 4 layout threads and 8 sign-off jobs. It built the layout,
ran the project's own checks and the hand-off views, and gave SIGNOFF PASS
at 80 MHz. The 90 MHz sign-off then failed on one locked bench run and the
checks that rest on it, which stopped ``make signoff`` there (32 minutes
39 seconds in all). ``make release`` on the same build passed the release
bars at 80 MHz (the run of the 90 MHz bars was stopped, since the grade
had not passed). The bench run was then examined (Section 3), its items
were listed in ``signoff/pending`` (commit ``05239a8``, which changes
nothing else), and in the same clone and build ``make signoff-90
SIGNOFF_FLAGS=--record`` (13 minutes 25 seconds, with the rank positions),
``make check-supply-current``, ``make eco-signoff SIGNOFF_FLAGS=--record``
and the release bars of the 90 MHz configuration were run.
``runs/signoff.csv`` is the record that these runs wrote.

2. Results
==========

The project's own checks passed on the routed layout::

    floorplan check: 0 of 14 items failed
    PASS  utilization            45.9 % of the core less memories (281656 of 613570 um2), target 45.0 +- 2.5 %
    PASS clocks: memory clock lead within 0.5 ns at ss and ff, and at least 0.15 ns at ss, in every mode,
          and every memory clock pin behind its own gate within 20.0 um
    SCAN PASS 8 chains, 1380 shift cycles
    scan ports PASS: 8 chains, 79504 instances read from build/flow/final.v
    FIGURE reset_x_unknowns 0
    compared 1024 height beats of 1024 expected, 4 lines of 4, 32975 pix_clk and 16487 pclk cycles
    FIGURE ihp_mismatches 0
    ihp-compare: the same run with WEIGHT A0100
    FIGURE ihp_mismatches 0
    PASS memory gates: 57 inputs, least gate area 0.222 um2, 3.7 times the abstract's 0.060 um2
    PASS supply current: 118525 segments and vias, the worst at 62.0% of its limit

The 80 MHz sign-off, with the new planted fault ``scan_enable_from_logic``
among its thirteen::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 108 s
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutant check caught 30 of 30 and 20 of 20, and coverage was 100% of
lines and branches. The release bars at 80 MHz compared every figure with
the record that the run wrote::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels

The 90 MHz sign-off with the pending items::

    OPEN  coverage     1 of 2 items passed, 53 s
    OPEN  bench        12 of 13 items passed, 72 s
    OPEN  mutants      0 of 1 items passed, 99 s
    OPEN  gatesim      16 of 18 items passed, 645 s
    SIGNOFF OPEN montijo_psp-90 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
          not applicable: frozen, rebuilt, levels, faults, record

Every other check passed at 90 MHz, timing, power, DRC and LVS among them. The release
bars of the 90 MHz configuration, where no item may stay open, then
compared every figure with the record and failed on the same items alone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL montijo_psp-90 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
          not applicable: frozen, rebuilt, levels, faults

The ECO variant at 90 MHz on the routed 3.0 database, with the change
file of Run 031 (the patched copy synthesized to 24,913 cells, and its
proof gave ``Verdict: EQUIVALENT``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  frozen       6 of 6 items passed, 133 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN montijo_psp-eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
          not applicable: rebuilt, levels, faults, record

It is open on the same locked bench items alone (Section 3); setup is
+1.031 ns and hold +0.102 ns, as on the block.

The figures of both grades against release 2.0 are given in the following
table. Memory paths, power and IR drop rest on the typical-only SRAM view
and are estimates. Of the 28,697 placed cells 480 are spares, and 3,844 um2
of the cell area.

====================================  ===============  ==================  ==================
Figure                                2.0 (Run 030)    3.0 at 80 MHz       3.0 at 90 MHz
====================================  ===============  ==================  ==================
setup at ss, ns                       +0.285           +2.420              +1.031
hold at ff, ns                        +0.065           +0.102              +0.102
placed cells                          26,487           28,697              the same
standard-cell area, um2               297,374          309,093             the same
wire length, mm                       1,206.7          1,220.6             the same
``power_mw`` at tt, mW                58.0             58.2                61.4
``macro_power_mw``, mW                38.0             38.0                38.7
``clock_power_mw``, mW                7.3              7.5                 8.3
IR drop, worst rail, %                0.016            0.012               0.013
supply current, worst, % of limit     59.7             not run             62.0
clock skew at ss (clock check), ns    0.227            0.267               the same
clock skew (sign-off), ns             0.303            0.394               the same
port registers from the mean, ns      0.087            0.127               the same
clock slew at tt, ps                  111.1            109.9               the same
``pix_clk`` insertion at ss, ns       3.118            3.107               the same
``pclk`` insertion at ss, ns          1.177            1.759               the same
memory clock lead at ss, ns           0.220 to 0.377   0.191 to 0.321      the same
DRC, LVS, antenna                     clean            clean               clean
====================================  ===============  ==================  ==================

The power of the 90 MHz grade has these parts: Liberty gives 29.4 mW
(20.8 internal, 8.6 switching, 0.1 leakage), of which the macros take
6.7 mW, the clock network 8.3 mW and the other logic 14.3 mW (9.6 of
flip-flops, 4.7 of combinational cells), and the limits add 32.0 mW. At
80 MHz Liberty gives 26.2 mW (18.5, 7.7, 0.1), the macros 6.0, the clock
network 7.5 and the other logic 12.8 mW (8.6 and 4.2). All six power goals
pass.

The late ends of the layout at 90 MHz by rank position (``make
rank-positions``, from the 90 MHz sign-off's slow parasitics) begin::

    position                           rank   slack  ends depth
    height first rank                    16   1.030     0    23
    unwrapper scaled beat                14   1.055     0    26
    accumulator sums                      2   1.185     0    19
    arctangent stage 2                    5   1.212     0    24
    divider stage 8                      29   1.243     0    18

The worst functional paths of ``func`` at ss at each grade (``make paths``,
hand-off parasitics) are given in the following table, one path an end.
The paths that start or end at a memory are estimates.

=============  ========  ========  ===========================================================  =====
Group          80 MHz    90 MHz    Start to end                                                 Depth
=============  ========  ========  ===========================================================  =====
register       +2.350    +0.961    ``u_seq.working_ratio_q[3]`` to lane 0                       26
                                   ``u_unwrap.scaled_beat_q[14]``
register       +2.357    +0.968    the same start to lane 0 ``u_unwrap.scaled_beat_q[13]``      27
register       +2.370    +0.981    lane 1 ``u_cf_mem.u_capture.use_hold_q`` to                  27
                                   ``u_height.linear_q[8]``
register       +2.377    +0.988    lane 1 ``u_unwrap.unwrapped_phase_q[5]`` to                  23
                                   ``u_height.square_q[18]``
register       +2.397    +1.008    ``u_seq.working_ratio_q[3]`` to lane 0                       24
                                   ``u_unwrap.scaled_beat_q[17]``
to memory      +5.259    +3.870    ``u_height_slice.ready_q`` to the enable of lane 0's         9
                                   weighted-sum port 0 gate
to memory      +5.278    +3.889    the same start to lane 1's coefficient port 0 gate           9
to memory      +5.345    +3.956    the same start to lane 0's weighted-sum port 1 gate          7
to memory      +5.356    +3.967    ``u_seq.issue_filler_q`` to lane 0's coefficient port 0      10
                                   gate
to memory      +5.482    +4.093    ``u_height_slice.ready_q`` to lane 0 weighted-sum ``csb0``   10
from memory    +5.263    +4.568    lane 0 coefficient ``dout0[13]`` to its capture register     0
from memory    +5.272    +4.577    lane 0 coefficient ``dout0[24]``                             0
from memory    +5.272    +4.578    lane 0 coefficient ``dout0[22]``                             0
from memory    +5.273    +4.578    lane 0 coefficient ``dout0[23]``                             0
from memory    +5.273    +4.578    lane 0 coefficient ``dout0[16]``                             0
=============  ========  ========  ===========================================================  =====

The hand-off parasitics give the worst register path 0.07 ns less slack
than the sign-off's extraction (+0.961 against +1.031 ns at 90 MHz).

3. The locked bench at 90 MHz
=============================

At 90 MHz the bench's ``register_events`` run failed on the RTL, the
synthesized netlist and the final netlist alike::

    NOTE LINE_COUNT first reads the event 4 edges after the line-done edge, irq rises 4 after
    BENCH FAIL  456777.6 ns IRQ_STATUS write 1 edges from its event: register 00c reads 00000001

The run learns, on lines 0 and 1, the ``pclk`` edge at which a line-done
event sets IRQ_STATUS and LINE_COUNT, counted from the edge after the
line's end, and then writes IRQ_STATUS and LINE_COUNT one edge before, at
and one edge after that edge on lines 2 to 7. Its comment gives the
assumption: back-to-back lines end every 4,096 ``pclk`` cycles at the same
phase. That holds at 12.5 ns only. At 11.111 ns a line is 8,192 x
11.111 = 91,021.3 ns, 3,640.85 ``pclk`` cycles, so each line ends 3.7 ns
earlier in the ``pclk`` cycle than the one before, and the synchronizer's
capture moves by one edge against the learned offset once in about seven
lines. The bench binary of the sign-off was run again at both periods with
other ``pclk`` phases. The results are given in the following table.

==========  =============  ====================================================
Period      ``pclk``       Result
            phase, ns
==========  =============  ====================================================
11.111 ns   2.7            fail: IRQ_STATUS write 1 edges from its event
11.111 ns   5.0            fail: IRQ_STATUS write 0 edges from its event
11.111 ns   8.0            fail: line 2 ended at an unpredicted edge; IRQ_STATUS
                           write 0 edges from its event
11.111 ns   11.0           fail: IRQ_STATUS write 0; LINE_COUNT write 1
11.111 ns   14.0           fail: IRQ_STATUS write 1 edges from its event
11.111 ns   17.0           fail: IRQ_STATUS write 0 edges from its event
11.111 ns   20.0           fail: IRQ_STATUS write 0 edges from its event
11.111 ns   23.0           fail: IRQ_STATUS write 1; LINE_COUNT write 0
12.5 ns     2.7            pass
12.5 ns     11.0           pass
12.5 ns     20.0           pass
==========  =============  ====================================================

In each failing run every other check of the run held, the event windows
of the Specification, Section 11.1 among them, and the eight other runs
passed at 11.111 ns on the RTL and both netlists. No pixel period near
90 MHz keeps the phase: a line is a whole number of ``pclk`` cycles only
at multiples of 3.125 ns. The bench is locked, so its items stand in
``signoff/pending`` for the 90 MHz grade and the ECO variant. Coverage and
the mutant check need every run to pass, so they could not score at
90 MHz; the same RTL scores 100% on both at 80 MHz.

4. Not checked
==============

What the block's sign-off does not check is listed in the Integration
Notes, Section 8. The 90 MHz grade's coverage and mutant scores were not
measured, since their runs need the locked bench's ``register_events`` run
to pass.
