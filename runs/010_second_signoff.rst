==============================================
 Run 010: second whole sign-off of the layout
==============================================

1. Run
======

The layout was rebuilt from commit ``9224698``, with the lane's tag
registers in packed vectors and and2_0 kept out of synthesis and repair
(Run 009), and the whole sign-off command ran on it again, with
``--record``. It took 8 minutes 24 seconds on 8 cores. The verdict was::

    SIGNOFF FAIL montijo_psp (not signed off): 27 passed; failed: mutants, rtl

2. Results
==========

DRC passed with no marker, and the RTL comparison passed every item. Its
one failure was the pending row that no longer had anything under it. 166
of 15,364 compare points (the weighted products of the fusion stage) rest
on 20,000 random cycles rather than a proof, which the command allows and
notes. The figures against Run 009 are given in the following table.

=========================  =============  =============
Figure                     Run 009        Run 010
=========================  =============  =============
npc.2 markers              9              0
registers that differ      2,909          0
setup slack, worst         +0.167 ns      +0.390 ns
hold slack, worst          +0.121 ns      +0.068 ns
synthesized cells          22,778         22,809
cell area                  296,360 um2    293,685 um2
power (estimate)           70.4 mW        70.3 mW
=========================  =============  =============

3. Mutant check
===============

The mutant check could not start, because the reset_alone run failed on
the RTL as the check reads it, with no mutant in place::

    [119.0 ns] %Error: sky130_sram_1kbyte_1rw1r_32x256_8.sv:73: Assertion failed in
    montijo_psp_tb.dut.u_lane1.u_cf_mem.u_macro: port 0 reads word 79, written bytes 0000

That run starts from random register values. Where the synchronized pixel
reset net starts low, the pin's reset edge does not reach the registers
behind it, and the lane's valid and tag registers, whose clock is gated by
the advance enable, saw no clock edge either, so they kept random ranks and
issued a read. In the silicon the asynchronous reset acts on its level and
this does not occur, but the check needs a bench that passes in every
simulator. The tag clock now also runs while the lane is in reset. The
result is in Run 011.
