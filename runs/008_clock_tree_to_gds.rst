=================================================
 Run 008: clock trees, routing and the first GDS
=================================================

1. Run
======

The placed design of Run 007, on the netlist with 18 arctangent iterations,
was taken through the clock trees, timing repair, global and detailed route,
repair on extracted wires, fill and the GDS merge. The trees were built at
ss_100C_1v60, and hold was repaired at ss_100C_1v60 and ff_n40C_1v95 with
the memory's typical view in both. Routed figures are taken on wires
extracted with the kit's max (ss) and min (ff) rules. Memory read figures
rest on the typical-only SRAM view, so they are estimates.

2. Clock trees
==============

The pixel tree has 439 buffers over 11 levels for 4,771 registers and
eight memories. Its root was moved to the center of the south band
(930.1, 87.0 um). The lead of each memory clock pin on its capture
registers stayed small at every stage, and the largest is given below.

3. Incremental route after repair
=================================

The first global route ended with no overflow, but the mouth of the center
channel asked for 140% of what detailed routing fills with ease, and 1,226
nets took detours of over 300 um (658 mm in all). One of them was a full
adder's output into the lane 0 unwrapper::

    1    0.39    3.19    3.72   12.80 ^ _26102_/SUM (sky130_fd_sc_hd__fa_2)
    slack (VIOLATED)                                                -1.59

Repair on those routes reached +0.22 ns, but the incremental route that
followed left an overflow of 287 tracks and moved it onto other late nets.
A second incremental round gave the same result. The stage now routes every
net again after repair. The results are given in the following table (ss,
worst setup slack after each step).

==============================  =====================  ================
Step                            Incremental route      Full route
==============================  =====================  ================
first global route              -3.95 ns               -3.95 ns
after repair, estimated         +0.22 ns               +0.22 ns
after the route that follows    -1.45 ns               -0.59 ns
==============================  =====================  ================

Detailed routing took the detours back: its wire was 1,373 mm against
1,866 mm in the global route, and extraction read +0.16 ns.

4. Limits on extracted wires
============================

Extraction showed 18 slew and load violations, on nets that detour round
the channel mouths (``capture_q[29]`` of lane 1 read 2.16 ns against 1.5).
One round of repair and incremental route left 12, because the buffers that
it adds are estimated until routed. The ECO stage now repeats extraction,
repair and routing until no limit or slack is missed, at most three times.
The rounds read 18, 12, 3 and 0 violations.

5. Port buffers
===============

The first quick sign-off failed ``port_buffers`` on 55 ports (``irq``,
``m_height_tdata[38]`` and others), which met logic without a buffer. The
clock tree stage now puts a buffer on every switching port before the tree
(147 inputs and 96 outputs), and the next quick sign-off passed electrical.

6. Results
==========

The final figures are given in the following table. The flow's figures come
from its own extraction, and the sign-off figures from ``signoff run
--only slack,electrical,clocks``.

===================================  ===================  ===================
Figure                               Before port buffers  Final
===================================  ===================  ===================
setup WNS at ss, flow                +0.117 ns            +0.212 ns
hold WNS at ff, flow                 +0.103 ns            +0.092 ns
setup, sign-off                      +0.036 ns            +0.143 ns
hold, sign-off                       +0.131 ns            +0.084 ns
global route overflow                0                    0
router violations                    0                    0
antenna violations                   0                    0
quick sign-off                       electrical failed    3 of 3 passed
===================================  ===================  ===================

The final layout holds 26,610 cells (290,187 um2), 7,457 taps and 45,460
fill cells, in a design area of 1,825,218 um2 with the memories. The clock
script gave the following figures on it (func and shift read alike).

==============  ================  ================  ======================
Corner          pix_clk skew      pix_clk mean      largest memory lead
==============  ================  ================  ======================
ss_100C_1v60    0.376 ns          3.501 ns          0.220 ns
tt_025C_1v80    0.185 ns          1.917 ns          0.102 ns
ff_n40C_1v95    0.117 ns          1.267 ns          0.062 ns
==============  ================  ================  ======================

7. Checks of the clock script
=============================

The script failed, as it must, on a missing DEF (``FAIL clocks: cannot
read``) and on a copy of the final DEF with one memory clock pin moved to the
root net, where every session stopped at extraction (``RCX-0577``). A limit
miss on a layout that extracts cleanly has not been shown.

8. Not checked
==============

The whole sign-off was not run, so drc, lvs, routing, antenna, power and
IR drop on this layout are open. The GDS was streamed and its cells, vias
and pins counted, but no KLayout deck has read it. The channel mouths stay
crowded (131% at the last global route), and the first global route's
slack varies between draws from -3.95 to -0.03 ns with it.
