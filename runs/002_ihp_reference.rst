==================================
Run 002: IHP reference synthesis
==================================

1. Run
======

The same RTL was synthesized with the IHP wrappers (``rtl/ihp``), the IHP
constraints and the slow views of the IHP cells and of
RM_IHPSG13_2P_256x32_c2_bm_bist (1.08 V, 125 C), at the same clocks,
budgets and settings as the sky130 build, with 16 arctangent iterations.
The reference is synthesized only and is never laid out.

2. Results
==========

The two builds are compared in the following table. Both have the same
registers, because both keep every register of the RTL by name.

==========================  ==========  ==========
Figure                      sky130      IHP
==========================  ==========  ==========
cells                       22,071      26,809
registers                   4,996       4,996
clock gates                 107         107
standard-cell area, um2     229,720     460,829
estimated slack, ns         +0.08       +0.10
==========================  ==========  ==========

The latest IHP path runs through a two-iteration arctangent stage.

3. Notes
========

The IHP library marks its clock gate sg13g2_slgcp_1 as not for use. The 107
gates are instantiated by the wrapper and stay. IHP has no multiplexer cell
that synthesis may place before a clear pin, so the test-mode reset bypass
in each reset synchronizer is built of gates there. It may glitch when
``test_mode`` and the reset change together, which happens only on a
tester. The sky130 build uses a mux2 cell there.

4. Not checked
==============

No hold, placed timing or simulation of the IHP netlist was run here. The
comparison of its heights with the routed sky130 netlist needs the sustained
workload and a routed sky130 netlist, neither of which exists yet. The
equivalence with the RTL is in Run 003.
