=======================================================================
 Run 016: IHP reference against the routed netlist on the workload run
=======================================================================

1. Run
======

The IHP comparison of the Specification, Section 11.2, had run on a
workload of its own, four lines from the bench's line generator with its own
sources and APB writes. It now runs the bench's own ``workload`` run. The
bench's top is compiled unchanged beside a second root,
``ihp_compare_tb``, so the bench drives and checks the routed sky130
netlist exactly as in that run (the same plusargs from the design
description, simulator seed 1 as the ``sim`` target gives the first run,
12.5 ns pixel clock). The IHP netlist takes its inputs from the ports of the
bench's design. Every output but ``scan_out`` is compared in every cycle
from the first reset on, where the bench samples its ports (0.1 ns before
each rising edge), and a height beat also fails when it carries an unknown
bit. The run passes only when the bench passes, no cycle differs and 1,024
height beats in 4 lines are compared.

``ihp-compare`` now depends on the IHP equivalence proof, and the run fails
when the IHP netlist that it simulates is not the file that was proved.
Both netlists were copied out of the build folder first, and the IHP
reference was synthesized again from the same RTL into a folder of its own
(``IHP_DIR``). In a fresh checkout every source is newer than the IHP build,
so make would otherwise have synthesized and proved it again in place.
The new netlist was identical to the copy byte for byte and was proved equal
to the RTL before the simulation. The command was::

    make ihp-compare IHP_DIR=build/ihp_helper/ihp IHP_NETLIST=build/ihp_helper/in/ihp.v \
        CHECK_NETLIST=build/ihp_helper/in/final.v COMPARE_DIR=build/ihp_helper/compare

2. Results
==========

The run passed::

    ihp-compare: bench run +test=workload +period_ns=12.5, seed 1
    FIGURE line_cycles 8192
    FIGURE latency_cycles 44
    BENCH PASS
    compared 1024 height beats of 1024 expected, 4 lines of 4, 32975 pix_clk and 16487 pclk cycles
    FIGURE ihp_mismatches 0
    FIGURE ihp_port_mismatches 0
    COMPARE PASS

A probe kept outside the repository recorded every transfer at the design's
ports, with its cycle, once in the ``workload`` run of the RTL as the
``sim`` target runs it and once in this run. The digests of the samples
(32,768), coefficients (4,096), height beats (1,024) and APB transfers (434)
were equal, so the sky130 netlist received the same lines and configuration
(RATIO 0x0000_ACD3, WEIGHT 0x000B_07BE) as the RTL run and gave the same
heights in the same cycles.

The simulation took 5.5 seconds of wall time on 4 threads and 0.46 GB,
for 412 us of simulated time. The routed netlist holds 25,975 logic cells
and 52,993 fill, tap, decap and diode cells, and the IHP netlist 27,704
cells, each with eight memory models. No cause of a long run had to be
sought.

The old and new comparisons are given in the following table.

====================================  ==============================  ==============================
Figure                                Before                          After
====================================  ==============================  ==============================
stimulus                              own sources, 4 lines            the bench's ``workload`` run
bench checks on the sky130 netlist    none                            every check of that run
outputs compared                      height stream, ``tready``,      every output but ``scan_out``,
                                      APB outputs                     in every cycle
height beats compared                 1,024                           1,024
``pix_clk`` cycles compared           32,962                          32,975
IHP equivalence                       a separate target               a prerequisite, on the same file
====================================  ==============================  ==============================

3. Failing input
================

To see the comparison fail, bit 3 of ``m_height_tdata`` (height bit 3 of the
even pixel) was tied to 0 at the port of a copy of the IHP netlist, with
the register and its hold path left in place. The run failed on both counts,
because the copy is not the proved netlist and its heights differ::

    ihp-compare: build/ihp_helper/bad/ihp_height_bit3_tied.v is not the netlist proved in build/ihp_helper/ihp/equiv, so the run fails
    BENCH PASS
    MISMATCH 100381.1 ns height beat 5: sky130 valid 1 last 0 user 0 data 0a59e60f523e, IHP valid 1 last 0 user 0 data 0a59e60f5236
    MISMATCH 100393.6 ns height beat 6: sky130 valid 1 last 0 user 0 data 2c1f4d04539c, IHP valid 1 last 0 user 0 data 2c1f4d045394
    FIGURE ihp_mismatches 445
    FIGURE ihp_port_mismatches 15961
    COMPARE FAIL: 445 cycles differ on the height stream, 15961 pix_clk and 0 pclk cycles differ on other outputs, the first difference at 6.2 ns

The 15,961 other cycles are the height data before and between beats, which
the tied bit also changes. A direct run of the same simulation with the
bench's arctangent model set to 16 iterations (``+iterations=16``) ended
with ``BENCH FAIL 4 checks failed`` and ``COMPARE FAIL: the bench did not
pass on the sky130 netlist``, with no difference between the netlists.

4. Not checked
==============

Only the ``workload`` run is compared, with one seed and one ``pclk``
phase. Its sink never stalls, and it has no reset in mid-traffic and no
framing fault, so the output stall, reset and fault paths of the two
netlists are not compared here. Outside a height beat an unknown bit counts
as equal to an unknown bit. The height data is unknown in both netlists from
reset to the first beat, which covers 8,025 cycles up to 100.3 us and no
cycle after it. ``scan_out`` is not compared, because only the sky130
netlist has its chains stitched. The IHP cell models have no delay and no
timing annotation was used on either netlist, so the comparison is of
cycles, not of timing. The line count of 4 is also written in the
comparison, so a change of the bench's workload makes the run fail until
both agree.
