=================================================
 Run 018: make signoff from a clean checkout
=================================================

1. Run
======

Commit ``a5e0678`` holds the floorplan of Run 013, the clock tree of
Run 014, the bench of Run 015, the IHP comparison of Run 016 and the
planted faults of Run 017. It was cloned into a new folder with an empty
``build/`` and built with ``make signoff SIGNOFF_FLAGS=--record`` (6 layout
threads, 10 sign-off jobs). Make synthesized both netlists, proved the IHP
netlist equal to the RTL, laid the block out to GDS, ran the floorplan and
clock checks, the scan shift, the four-state reset check and the IHP
comparison, wrote the hand-off views and the worst paths, and then ran the
whole sign-off with ``--record``, which wrote its figures to
``runs/signoff.csv``. The whole command took 12 minutes 40 seconds.

2. Results
==========

Every own check passed::

    floorplan check: 0 of 13 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS

The sign-off command ended as follows::

    PASS  gatesim      18 of 18 items passed, 549 s
    PASS  lvs          197 of 197 items passed, 620 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 31 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record

The main figures are given in the following table against Run 011. Memory
path slacks, power and IR drop rest on the typical-only SRAM view and are
estimates.

==================================  ==================  ==================
Figure                              Run 011             Run 018
==================================  ==================  ==================
setup slack, func, ss               +0.295 ns           +0.338 ns
hold slack, func, ff                +0.104 ns           +0.097 ns
``pix_clk`` insertion, ss/tt/ff     3.363/1.873/1.240   2.802/1.540/1.014
``pix_clk`` skew, ss                0.437 ns            0.258 ns
port skew, ss                       0.163 ns            0.091 ns
clock slew, tt                      110.6 ps            112.9 ps
placed cells                        26,384              26,012
standard-cell area                  288,251 um2         290,297 um2
routed wire                         1,289,207 um        1,170,687 um
power, tt, workload                 69.8 mW             70.3 mW
IR drop, worst rail                 0.013%              0.016%
lines, branches covered             100%, 99.3%         100%, 100%
mutants caught, control             93.3%, 75%          100%, 100%
DRC markers, router violations      0, 0                0, 0
==================================  ==================  ==================

3. Worst paths
==============

The five worst setup ends in ``func`` at ss, from the sign-off command's
report, are given in the following table. Each is a scan input, timed in
``func`` with the 10 ns input budget of the scan ports, which leaves 2.1 ns
of the 12.5 ns period after the 0.4 ns uncertainty. The ports stand on the
west edge and the flip-flops across the block, and the scan multiplexer's
setup time (0.93 ns for ``sdfrtp_1`` at ss) takes most of what is left.

=========  ==============  =================================================
Slack, ns  Start           End
=========  ==============  =================================================
+0.338     ``scan_in[6]``  ``u_lane0.filler_q[18]`` (SCD)
+0.340     ``scan_in[2]``  ``u_lane1.u_atan.z_q[58]`` (SCD)
+0.410     ``scan_in[3]``  ``u_config_crossing.weight_q[18]`` (SCD)
+0.425     ``scan_in[1]``  ``u_seq.issue_pass_q[1]`` (SCD)
+0.428     ``scan_in[0]``  ``u_config_crossing.ratio_q[14]`` (SCD)
=========  ==============  =================================================

The first path, from the layout's own extraction, reads::

    10.000   12.900 v input external delay
     0.059   12.958 v scan_in[6] (in)
     0.316   13.275 v input2152/X (sky130_fd_sc_hd__buf_16)
     0.209   13.484 v u_lane0.filler_q[18]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
    -0.400   14.751   clock uncertainty
    -0.934   13.817   library setup time
             0.333   slack (MET)

The five worst hold ends in ``func`` at ff are given in the following table.
Each is a short path between neighbouring flip-flops, or from a port with a
0 ns minimum delay, that hold repair padded to its margin of 0.1 ns.

=========  =============================================  =============================================
Slack, ns  Start                                          End
=========  =============================================  =============================================
+0.097     ``pwdata[19]``                                 ``u_regs.weight_q[19]``
+0.102     ``u_lane1.u_wh_mem.u_capture.capture_q[28]``   ``u_lane1.u_wh_mem.u_capture.hold_q[28]``
+0.103     ``pwdata[18]``                                 ``u_regs.weight_q[18]``
+0.103     ``u_lane0.result_confidence_q[63]``            ``u_lane0.result_confidence_q[71]``
+0.105     ``u_lane1.u_wh_mem.u_capture.capture_q[9]``    ``u_lane1.u_wh_mem.u_capture.hold_q[9]``
=========  =============================================  =============================================

The capture to hold pairs sit side by side beside the memory's data pins,
and their clocks come from two gates of one tap, 0.14 ns apart at ff. No path
through a memory is among the worst. On the layout's own extraction at ss
the worst memory read (``u_lane0.u_pm_mem`` ``dout0[24]`` to its capture
register, half a period) has +5.25 ns and the worst memory input
(``csb0`` of ``u_lane1.u_cf_mem``) +4.10 ns. Both rest on the typical-only
SRAM view and are estimates.

4. Not checked
==============

The kit's DRC density rules were not run, since the block has no metal
fill. The SRAM macros are black boxes to DRC and LVS. Antenna rules at the
memory inputs hold only through the gate area that the layout's copy of the
abstract adds. The run used the machine's sign-off command at version 1.6d.
