====================================================
 Run 013: channel mouths and the first global route
====================================================

1. Run
======

Run 008 left the channel mouths at 131% of what detailed routing fills with
ease, and the first global route's worst slack at ss moved between -3.95 and
-0.03 ns from one placement draw to the next. The layout of commit
``51e9399`` was taken from the floorplan to the first global route with five
placement seeds (the placer's own seed, 1 to 5), at 4 threads each, and the
router's congestion summary, its usage by gcell and the worst paths were
read. The same was done after each change below. Seed 1 is the flow's
default. Memory read slacks rest on the typical-only SRAM view and are
estimates.

2. Causes
=========

The two draws that missed by over 4 ns failed on single nets that the global
route detoured by up to 2 mm. In seed 3 the output of an ``o221ai_2`` in the
lane 1 height stage, placed in the north margin at (1406.7, 1147.8) um,
drove a full adder 105 um away through 0.36 pF::

    1    0.36    5.11   13.12 ^ _25130_/Y (sky130_fd_sc_hd__o221ai_2)
         0.27   13.39 ^ _25135_/A (sky130_fd_sc_hd__fa_1)
    1    0.01    2.37   15.77 v _25135_/SUM (sky130_fd_sc_hd__fa_1)
                                                       -4.43   slack (VIOLATED)

Global placement had spread about 14,000 um2 of the height stages into the
22 um north margin, above the outer columns, where the upper memories'
address and select pins on their north short edges also route. In seeds 2, 3
and 5 the tightest area was there (131 to 138%).

The usage by gcell showed the other crowded areas in the lower half of the
lane channels and at the channel mouths, where about 205 nets cross a
horizontal cut through the lane 0 channel and 165 through the center channel
(at y = 200 um), and the vertical tracks there are 80 to 90% used. The
mouths carry the coefficient write data to the upper outer memories, the
sine and cosine read data and addresses, and the lane logic between the
south band and the channels. Meanwhile the 20 um margins west and east of
the outer columns held only about 12,000 um2 of scattered cells.

3. Changes
==========

The following changes were tried, each at two or more seeds.

=====================================================  ==========================  =================
Change                                                 Effect                      Kept
=====================================================  ==========================  =================
outer columns flush with the core edges, the 40 um     tightest 115 to 130%,       yes
of margin shared among the channels (lane 91.5 um,     first slack -0.57 to +0.16
center 77.7 um)
north margin above the columns kept for wires          alone: 5.4 and 7.0% of the  yes, with the
(soft blockage)                                        die over 100%; with the     above
                                                       flush columns: 1.6 to 4.4%
mouth blockage 0, 12 or 50 um deep in place of 25      1.5 to 4.2% over 100%,      no, 25 um kept
                                                       no trend
placement density 0.55 in place of 0.62                2.0 and 3.0%, no trend      no
lane and center channels capped at 45% (35%) density   tightest 115 to 117%, but   no
during global placement                                4.2 to 5.8% of the die
                                                       over 100%, now in the
                                                       south band
routability-driven global placement                    no change at the default    no
                                                       target, mixed at 0.75
lane to center split of 100:100 or 140:100 in place    1.2 to 4.8% over 100%,      no
of 118:100, tried later with the clock tree of         tightest 116 to 123%; at
Run 014                                                140:100 one draw's first
                                                       slack fell to -3.31 ns
=====================================================  ==========================  =================

The flush columns move the tied port-1 pins of the one-port memories to the
core edge. Two of them (``clk1``, ``addr1[0]``) are routed through the 5 um
between core and die, the others from the gap inside the column. The west
pins now fit beside the south band with 3 um at each end, and the east
column is set from the east edge so that rounding to the site grid never
puts it outside the core (the first try did, by 0.06 um, and the floorplan
check failed on it).

4. Results
==========

The figures before and after are given in the following table, for the five
seeds. Slack is the worst setup slack at ss on global routes, first before
and then after the global-route stage's repair and second route. The
off-track count is the number of routes in which the router had to lay
upper layers off their tracks (GRT-9013).

=====  ==============================  ==============================  ==================  ==================
Seed   Tightest area, before / after   Die over 100%, before / after   First slack, ns     After repair, ns
=====  ==============================  ==============================  ==================  ==================
1      123% / 116%                     2.4% / 3.6%                     -0.471 / -0.163     +0.293 / +0.155
2      138% / 120%                     4.1% / 2.6%                     -0.027 / +0.161     -0.068 / +0.344
3      136% / 121%                     3.6% / 3.6%                     -4.433 / +0.121     -1.210 / +0.225
4      121% / 123%                     2.5% / 4.2%                     -0.025 / +0.001     -3.054 / +0.282
5      131% / 118%                     3.8% / 3.7%                     -4.248 / -0.093     -3.732 / +0.297
=====  ==============================  ==============================  ==================  ==================

The first slack now lies between -0.16 and +0.16 ns in every draw, within 5%
of the period (0.625 ns), against a spread of 4.4 ns before, and the repair
closes every draw, where four of five stayed negative before. Off-track
routes fell from every draw to two of five. The wire of the first global
route fell from 1,764,869 to 1,893,236 um over the five draws to 1,632,557
to 1,696,676 um. The seed 1 layout was routed to the end and given the layout
and timing checks of the sign-off command (``--only
placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical``):
all eleven passed, with setup +0.265 ns at ss, hold +0.086 ns at ff, no DRC
marker and 1,174,800 um of routed wire against 1,289,207 um in Run 011.

5. Not met
==========

The aim of no global-route area over 100% is not met. The tightest area
stays at 116 to 123%, at the bottom corners of the inner columns on the
center channel (the sine and cosine read addresses and ``clk1``) and at the
lane channel mouths, and 2.6 to 4.2% of the die stays over 100%, spread over
the lower halves of the channels. Placement changes only moved that demand
between the channels and the south band. It is set by the nets that must
pass the mouths between the memories' port sides and the south band, and
the frozen outline leaves no room for wider channels. Detailed routing ends
with no violation in every routed trial.
