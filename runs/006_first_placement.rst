=====================================================
 Run 006: first placement of the synthesized netlist
=====================================================

1. Run
======

The netlist of Run 001 (21,833 cells, 228,216 um2 without macros) was taken
through floorplan, scan swap, grid, global placement, chain stitching, repair
and detailed placement, and then through a trial global route to read
congestion. Timing is at ss_100C_1v60 with ideal clocks.

2. Outline
==========

The scan swap replaced 4,995 flip-flops, 320 of them edfxtp by sedfxtp, and
added 31,237 um2. Sized from the netlist with scan flops, the core came to
1,834 x 1,145 um, far below the planned 1,966 x 1,229 um, because the netlist
holds 57% of the planned cell area. With fixed margins the lane channels
shrank to 60.7 um, the center channel to 82.6 um and the south band to 133.3
um. The 102 west pins no longer fit the band at two met3 tracks a pin, so the
group now starts 20 um above the core's edge at that pitch and rises beside
the lower outer macro where the band is too low.

Placement added 4.4% to the cell area (repair, tie cells and sizing), which
gave 46.7% instead of 45%. The outline now counts that growth, and the final
run (Run 007) reads 44.6%.

3. Placement faults
===================

Global placement left 297 cells over the memories, and legalization moved
them by up to 205 um, after the chains had been stitched and the nets repaired
at their old places. The flow now legalizes right after global placement, and
the last legalization moves no cell more than 5 um.

The first chains, cut into bands and run east and back, took 129 mm of wire.
Regions by recursive halving with a nearest-neighbour walk took 59 mm.

4. Channel widths
=================

The trial global route of the first run read as follows::

    [INFO GRT-9011] Tightest area (483.0, 151.8) (510.6, 179.4) um: 135% of what detailed routing can fill; 6.7% of the die is above 100%.
    worst slack max -4.28
    tns max -51.92

The tightest area is the mouth of the lane 0 channel. The congestion map
showed both lane channels full along their length, the center channel less
so and the outer margins nearly idle. Each lane channel faces 252 memory pins
(the one-port memories' port 0 and the two-port memories' write port), the
center channel 168 (both lanes' read ports), and these stay as the channels
shrink. The width beside the columns was therefore split by weights instead
of the planned 100 to 136, and a lower placement density was tried once. The
results are given in the following table, with placement figures first and
global route figures in parentheses.

==========================  ============  ==============  ===============  ==========
Setting                     Lane, center  WNS, ns         TNS, ns          Above 100%
==========================  ============  ==============  ===============  ==========
weights 100 to 136          64.1, 87.2    -0.46 (-4.28)   -0.46 (-51.9)    6.7%
weights 118 to 100          76.2, 64.6    -1.05 (-1.37)   -2.08 (-24.1)    3.9%
weights 150 to 100          81.3, 54.2    -1.85 (-4.49)   -58.2 (-160.1)   3.9%
118 to 100, density 0.52    76.2, 64.6    -0.75 (-1.22)   -0.98 (-13.4)    4.8%
==========================  ============  ==============  ===============  ==========

Weights of 118 to 100 balanced the two kinds of channel on the map and
shortened the routed wire by 5%. At 150 to 100 the center channel became the
bottleneck. The lower density spread the cells into the margins but added 7%
of wire and more congestion, so the density stays at 0.62.

5. Not checked
==============

Each setting was placed once, and the placement slack moves by about 1 ns
between draws. No clock tree was built, and no timing repair ran. The
specification's channel table (Section 8.3) still gives the planned widths.
