=====================================================
 Run 020: IHP comparison at a second WEIGHT setting
=====================================================

1. Run
======

Run 017 found that the IHP comparison could not see bit 7 of a confidence
(height bits 23 and 47): the workload's random WEIGHT had a SHIFT of 11, so
every weight stayed under 32 and every confidence under 128, and a tie of
that bit in the IHP netlist left the streams equal. The comparison now
counts, over the compared beats, the height bits that never change, and
``make ihp-compare`` runs the workload a second time with WEIGHT at its
reset value (``+weight=A0100``, SHIFT 10), which the bench takes in place of
its random draw. WEIGHT is still drawn ahead of RATIO, so the workload run
that the sign-off command simulates is unchanged: its power figure read
70.258 mW again, equal to Run 018's (``--only bench,power,record``).

Both runs were made on the routed netlist and the IHP netlist of Run 018.

2. Results
==========

Both runs passed with every height bit changing in the compared beats::

    compared 1024 height beats of 1024 expected, 4 lines of 4, 32975 pix_clk and 16487 pclk cycles
    FIGURE ihp_mismatches 0
    FIGURE ihp_fixed_height_bits 0
    COMPARE PASS
    ihp-compare: the same run with WEIGHT A0100
    FIGURE ihp_mismatches 0
    FIGURE ihp_fixed_height_bits 0
    COMPARE PASS

The four-state simulator draws the first run's RATIO and WEIGHT in another
order than before this change, so that run's own WEIGHT now also sets bit 7
of some confidences. With the old draw it read::

    FIGURE ihp_fixed_height_bits 2
    height bit 23 is 0 in every compared beat
    height bit 47 is 0 in every compared beat

The bench's nine runs passed in both simulators, and coverage and mutants
stayed at 100%.

3. Not checked
==============

The whole sign-off and the release run were not repeated, because the
layout, the netlists and the sign-off command's workload are unchanged. The
comparison still covers only the workload run and has no output stall,
reset or framing fault.
