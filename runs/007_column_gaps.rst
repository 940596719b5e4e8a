========================================================
 Run 007: column gaps, capture registers and chain ends
========================================================

1. Run
======

The flow of Run 006, with the channel weights of 118 to 100, was run on the
netlist of Run 001 and read at placement and at a trial global route. Three
faults were found and mended in turn. Timing is at ss_100C_1v60 with ideal
clocks, and memory read figures rest on the typical-only SRAM view, so they
are estimates.

2. Capture registers
====================

A read leaves the macro after the falling edge and has half a period to its
capture register, which the specification (Section 6) places beside the data
pins. Placement had instead pulled some capture registers toward their
loads::

    u_lane1.u_cf_mem.u_macro/dout0[26] (sky130_sram_1kbyte_1rw1r_32x256_8)    0.41    6.66
    max_cap2828/X (sky130_fd_sc_hd__buf_2)                                     0.87    7.53
    rebuffer2269/X (sky130_fd_sc_hd__buf_2)                                    0.85    8.38
    slack (MET)                                                                        3.36

That register stood in the north margin, 480 um from its pin. Each capture
register is now put beside its data pin, just outside the halo, and held
there during global placement. The worst read slack of every macro rose from
3.36 to 4.97 ns to 5.01 to 5.02 ns.

3. Chain ends
=============

In functional mode the path from a chain's last flip-flop to ``scan_out`` has
2.1 ns inside the block, and the trial route failed ``scan_out[4]`` by 1.37 ns
where the chain ended 1.9 mm from its pin. Each chain now ends on the
flip-flop of its domain nearest its ``scan_out`` pin that is no synchronizer
first stage, and walks out and back through its region before that. The
seven pixel outputs then met with 0.63 to 0.80 ns at placement.

4. Column gaps
==============

With the capture registers held, the trial route gave a worst slack of -5.07
ns. The worst path crossed one net of 0.36 pF from the lane 1 channel to a
cell in the middle of the lane 1 inner column's gap, where a buf_1 took 5.08
ns. The gap is a 30 um corridor with memories on both long sides and their
control pins on both short edges, and cells spread into it routed out by
detours of up to 2 mm. Soft blockages now keep global placement out of the
four gaps. The results are given in the following table, with placement
figures first and global route figures in parentheses.

==========================  ==============  ===============  ==========  ============
Setting                     WNS, ns         TNS, ns          Above 100%  Wire, mm
==========================  ==============  ===============  ==========  ============
cells allowed in the gaps   -1.34 (-5.07)   -32.3 (-143.0)   4.8%        1,818
gaps blocked                +0.19 (-0.34)   0 (-1.87)        3.2%        1,761
==========================  ==============  ===============  ==========  ============

With the gaps blocked, the trial global route ended with no overflow, and a
trial detailed route of the whole netlist ended with no violation (Run 005).

5. Placed design
================

The placed figures of the final run are given in the following table. The
floorplan check passes all 11 of its items, and the early sign-off run on the
placed DEF passed lock, placement (taps), constrained, exceptions and sdc.
The check was seen to fail on a copy of the placed DEF with the places of
``s_coef_tdata[3]`` and ``s_coef_tdata[4]`` exchanged
(``FAIL south pins s_coef_tdata[4] before s_coef_tdata[3]``) and on a file
that is no DEF (``FAIL layout cannot read``). Its first version also passed
chains that left out the 320 ``sedfxtp`` flip-flops, because it counted only
``sdf`` cells, and it now counts both.

===================================  ====================================
Figure                               Value
===================================  ====================================
core                                 1,846.90 x 1,153.28 um
lane channel, center channel         76.17 um, 64.55 um
south band, column gap               141.44 um, 30.22 um
placed cells, taps                   23,785, 7,175
utilization (core less memories)     44.6%
setup WNS, TNS                       +0.19 ns, 0
hold WNS                             +0.23 ns
memory reads, worst per macro        5.01 to 5.02 ns (estimate)
chains                               8, of 689 to 690 flops and 169 on pclk
scan_en                              306 buffered nets, at most 63 loads
===================================  ====================================

The placed count of 23,785 cells is well below the planned 37,000, which the
arctangent's iteration range cannot close.

6. Not checked
==============

No clock tree was built and no timing repair ran, so the trial route's -0.34
ns is not a closure figure. The remaining paths after global route lie in the
multiply stages of ``u_unwrap`` and ``u_height``, whose ripple adders take
about 11 ns of logic. Each setting was placed once.
