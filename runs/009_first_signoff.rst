==============================================
 Run 009: first whole sign-off of the layout
==============================================

1. Run
======

The whole sign-off command ran once on the routed layout of commit
``89b9edb`` (18 arctangent iterations, packed datapath arrays, the back end
of Run 008), in both modes and at the three corners, through
``make signoff``. It took 9 minutes 54 seconds on 8 cores. The project's
own checks ran first and passed: the floorplan check (13 of 13 items), the
clock script, the scan shift, the four-state reset check, the IHP comparison
and the hand-off views.

The verdict was::

    SIGNOFF FAIL montijo_psp (not signed off): 27 passed; failed: drc, record; open: rtl

Every other check passed. The main figures are given in the following
table. Power and IR drop rest on the typical-only SRAM view and the
4 mW a macro of the locked limits, so they are estimates.

=========================  ===================
Figure                     Value
=========================  ===================
setup slack, worst         +0.167 ns
hold slack, worst          +0.121 ns
synthesized cells          22,778
cell area                  296,360 um2
core area                  2,138,700 um2
die area                   2,170,700 um2
wire length                1,478 mm
power                      70.4 mW
line cycles, latency       8,192, 44
=========================  ===================

2. Misses by class
==================

The misses are given in the following table. Setup, hold, electrical,
routing, antenna, grid, IR, power, crossings, equivalence, gate simulation,
coverage, mutants and LVS had none.

==========  =====================================================  ==========================
Class       Report                                                 Fix
==========  =====================================================  ==========================
DRC         ``rule/npc.2``: 9 markers, each at the edge between    and2_0 kept out of
            an and2_0 and its neighbour (o21ai_0 five times,       synthesis and repair
            o21ai_1, clkbuf_1 twice, buf_1)
RTL         2,909 of 5,207 registers' next states differ; six      tag arrays made packed
            registers (``u_lane0.period_q[10]`` to ``[12]`` and
            lane 1's) have no partner
record      ``runs/signoff.csv`` has no row                        run with ``--record``
==========  =====================================================  ==========================

The outputs were proved equal (88 of 88), and the equivalence check with the
synthesized netlist passed, so the RTL comparison failed on its pairing of
registers. The unpartnered registers showed the cause. The comparison reads
the RTL's unpacked tag arrays as vectors in which the element order and the
offset of the ``[3:12]`` and ``[3:20]`` ranges are lost, so it paired the
synthesis netlist's ``valid_q[0]`` with another rank, and every stage enable
after it differed. Packed vectors keep one bit order in both readers.

The npc.2 rule covers the nitride poly cut layer, which the router does not
check. The nine markers all stand beside an and2_0, and no other master
appears in all of them, so and2_0 is now kept out of synthesis and of every
repair. The result is in Run 010.
