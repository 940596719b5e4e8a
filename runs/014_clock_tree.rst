=========================================
 Run 014: a designed pixel clock tree
=========================================

1. Run
======

The ``pix_clk`` tree of Run 011 was built by the stock tree builder, with
its root moved to the center of the south band. It has 585 buffers, and
every register sits 7 to 9 cells from the port. Its latest branch runs from
the root at (930, 79) um east to (1365, 139), back to the column gap at
(1086, 634), up to (1396, 854), through the gate of the lane 1 height stage
and on to (1510, 1145), one cell of 0.3 to 0.48 ns at ss every 300 to
500 um. Global placement had left many clock gates far from their
registers (the same height gate stood 870 um from the mean place of its
63 registers), so each gate got a tree of its own two or three levels deep
after a trunk of five or six levels. Clocks route on met3 and met4, and the
pin is on met2 at the middle of the south edge.

``flow/cts.tcl`` now builds the tree from the floorplan and the data flow.
Every object is found by query, and the script ran unchanged on the
placement of Run 011 and on the reworked placement that the floorplan
changes gave during this run. All figures below are on the reworked
placement, unless marked otherwise.

2. Structure
============

The tree is built in the following order.

1. Each clock gate is placed at the mean place of its registers. A gate
   whose registers spread over more than 800 um (half the perimeter of
   their box) cannot have a shallow tree, so it hangs on the root net
   where that runs along the band. These are the two tag gates, the
   sequencer's coefficient and working gates, and the unwrapper and
   height gates whose stages span a whole channel (9 gates).
2. The sinks above the band belong to the nearest channel, cut into six
   taps along its length. The band is cut into three taps under each
   column. A tap with more than six gates and memory pins is split along
   its axis. Registers without a gate in one tap share a group buffer,
   which stands in for a gate.
3. A memory clock pin joins the tap of the gate that clocks its capture
   registers when it faces the same channel. The write pin of a two-port
   memory faces the lane channel and joins the tap beside it, since from
   the center channel its wire ran round the memory and loaded that tap
   with 0.21 pF.
4. Each channel has an arm at its foot. The band taps hang on two arms,
   west and east of the pin, so that each lane's arctangent and result
   stages share their arm. The root stands at the pin and drives the five
   arms and the deep gates. Root and arm nets get double spacing.
5. The tree builder builds the trees behind the gates and groups on the
   listed nets only, the deep trees in a second call, and ``pclk`` from its
   port after its gated tree. The trunk is left as placed.
6. The trunk is then balanced at ss on placement estimates. The aim is the
   latest gate, which is the lane 1 tag gate (299 registers, 2.73 ns).
   Arms, then taps, then gates get chains of delay cells that grow one
   size a round. Delay at an arm or tap is common to all the paths between
   its gates, so on-chip variation does not count it. Each memory clock
   pin is then aimed 0.25 ns ahead of its capture registers.

The result is 1 root, 5 arms, 35 taps, 20 register groups and 150 delay
cells. The tree builder added 460 buffers behind the gates.

3. Results
==========

The clock figures are given in the following table. The Run 011 layout and
the stock tree on the reworked placement are measured by the clock script
on the flow's final DEF, and so is the designed tree. The sign-off line is
``signoff run --only slack,clocks,electrical``, which gave 3 of 3 passed on
the designed tree. Mean and skew are over the 4,771 ``pix_clk`` registers.

========================  ==================  ==================  ==================  ========
Figure, ns                Run 011 layout      Stock tree,         Designed tree       Sign-off
                                              reworked placement                      (designed)
========================  ==================  ==================  ==================  ========
mean arrival, ss          3.237               3.110               2.762               2.802
mean arrival, tt          1.779               1.709               1.501               1.540
mean arrival, ff          1.177               1.132               0.988               1.014
skew, ss                  0.368               0.305               0.228               0.258
skew, tt                  0.221               0.182               0.125
skew, ff                  0.143               0.126               0.097
largest memory lead, ss   0.238               0.047               0.355
largest memory lead, tt   0.118               0.033               0.160
largest memory lead, ff   0.074               0.030               0.106
========================  ==================  ==================  ==================  ========

Run 011's sign-off read 3.363 ns and 0.437 ns at ss, against 2.802 and
0.258 now. On the Run 011 placement the same script gave a mean of 2.936 ns
and a skew of 0.291 ns at ss, against 3.239 and 0.364 for the stock tree. The sign-off also read a port skew of 0.091 ns (0.163 in Run
011) and a clock slew of 112.9 ps at tt against the 150 ps limit.

Timing through the stages is given in the following table (worst setup at
ss and worst hold at ff, in ns).

==================================  ==================  ==================  ==================
Stage                               Run 011 layout      Stock tree,         Designed tree
                                                        reworked placement
==================================  ==================  ==================  ==================
after the tree and repair           +0.377 / +0.096     +0.359 / +0.100     +0.406 / +0.098
global route, after repair          +0.293 / +0.093     +0.155 / +0.098     +0.436 / +0.102
final, the flow's extraction        +0.180 / +0.089     +0.170 / +0.098     +0.364 / +0.094
sign-off                            +0.295 / +0.104     not run             +0.338 / +0.097
==================================  ==================  ==================  ==================

Global route ended with no overflow, and its tightest area read 116% of
what detailed routing fills (116% with the stock tree). Detailed routing
ended with no violations, and the ECO stage found no limit violations.
``pclk`` keeps a tree built from its port (15 buffers, 0.015 ns of skew at
ss), which is as good as the stock one.

The cost is cells and clock power. ``pix_clk`` has 671 buffers and delay
cells against 537 for the stock tree on the same placement, and its
registers sit 5 to 8 cells from the port. The flow's power report at ss
with default activity gave 5.55 mW in the clock network against 4.66 mW,
1.7% more power in all.

4. What sets the delay
======================

The latest register at ss is reached through the root (0.46 ns at
0.25 pF), an arm (0.48 to 0.58 ns), a tap (0.31 to 0.38 ns), a delay
chain, the gate (0.35 ns) and one or two levels behind it. The insertion
delay is set by the tag gates. Each holds the tags of every stage of a lane,
299 and 460 registers spread over the whole lane, and even hung on the
root net their trees take 2.0 to 2.2 ns after the root. Every other gate is
delayed to meet them, by 0 to 1.1 ns. A lower delay would need a copy of
each tag gate per channel, which changes the netlist.

5. What failed
==============

The following trials were dropped. They ran on the Run 011 placement, and
the figures are at ss.

* The tree builder also built the tap nets, after the trees behind the
  gates. It balanced each tap to its deepest gate, and the taps ended
  1.0 ns apart.
* The deep gates hung on the channel arms. The arms slowed from 1.00 to
  1.27 ns, and every gate behind them with them.
* All trees were built in one call. The builder then delayed the trees
  that launch into the deep ones by up to 1.9 ns to spare hold cells
  (CTS-0957), so the deep trees are now built in a call of their own.
* The builder gave double spacing to the upper half of each tree behind a
  gate. That put the rule on 221 nets, and the channel mouths went from
  123% to 132%.
* The balance was timed on global-route estimates in place of placement
  estimates. The extracted skew was 0.40 ns against 0.27, because detailed
  routing takes back most of the detours that the global route takes round
  the memories.
* The trunk nets were named like their buffers. The sign-off extraction
  then left them without wire parasitics and read a latency of 2.18 ns, a
  skew of 0.63 ns and a hold slack of 0.002 ns. The nets now have names of
  their own.

6. Not checked
==============

Only slack, clocks and electrical of the sign-off command were run on this
layout, so drc, lvs, routing, antennas, power, IR drop and the function
checks are open. The balance is done on placement estimates, and the
gates in the channels come out 0.10 to 0.17 ns later once extracted than
those in the band. A second balance on the extracted wires in the ECO
stage, which only swaps delay cells, would take most of that away, but was
not tried. Memory read slacks rest on the typical-only SRAM view and are
estimates.
