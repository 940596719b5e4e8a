==================================================
 Run 031: the 90 MHz grade, rank table and trials
==================================================

1. Rank table on release 2.0
============================

The routed release 2.0 layout (a clean build of ``297ef22``, the layout of
``b8f12b8``) was timed at 11.111 ns with the 2.0 functional constraints
and the slow-corner parasitics of its sign-off, in the layout tool
(``signoff/endpoint_slack.tcl``), and its late ends were grouped by rank
position (``signoff/rank_positions.py``). The worst end was a scan input
at -1.024 ns. 258 register ends in 22 rank positions were short, besides
seven scan heads and seven scan outputs. The table stands in the
Specification, Section 4.4. The same script at 12.5 ns gave +0.365 ns
where the sign-off of Run 030 gave +0.285 ns (the scan input), so the
table's figures carry about 0.08 ns of difference in basis.

2. Trials
=========

Each pipeline unit was synthesized alone at 12.5 and 11.111 ns
(``make unit-trials``). The areas are given in the following table, for one
lane.

=======================  ==========  ===========  ======
Unit                     12.5 ns     11.111 ns    More
=======================  ==========  ===========  ======
``psp_accumulator``      2,364 um2   2,372 um2    +9
``psp_arctangent``       41,183      42,464       +1,281
``psp_unwrapper``        9,055       9,228        +173
``psp_phase_to_height``  14,036      14,338       +302
``psp_fusion``           14,021      14,169       +148
``psp_divider``          10,093      10,131       +38
=======================  ==========  ===========  ======

The divider stands inside the fusion unit and is counted in both rows.
The whole block synthesized at 11.111 ns with the unchanged RTL has 24,760
cells and 1,765,304 um2 with the macros, against 22,501 cells and
1,758,888 um2 at 12.5 ns (5,974 um2 more from the same 4,940 registers).
Its placement left every register end of the functional mode with at
least 0.67 ns at ideal clocks, and only the scan inputs and outputs short,
so no rank was moved and the RTL stayed as in release 2.0.

The layouts tried are given in the following table. Slacks are the
sign-off command's at 90 MHz (``--only timing,power`` or ``slack,clocks,
power``) unless the flow's are named; area is the floorplan check's measure
(standard cells without taps and fill) on the final layout.

===================================  ============  ===========  ==========  ========  ========  ===========
Layout                               Setup, ss     Hold, ff     Sign-off    Power,    Clock,    Cell area,
                                                                skew        mW        mW        final, um2
===================================  ============  ===========  ==========  ========  ========  ===========
2.0 flow with the clock trim         +1.031        +0.051       0.355       61.43     8.37      309,123
no clock trim                        +1.031        +0.102       0.394       61.41     8.35      309,093
no trim, global route margin 0       +0.732 (the   +0.058 (the  not run     not run   not run   306,859
                                     flow's)       flow's)
===================================  ============  ===========  ==========  ========  ========  ===========

The trimmed layout's 80 MHz sign-off of the same checks gave +2.420 ns of
setup, 58.25 mW, 38.01 mW for the macros and 7.47 mW for the clock
network. The clock trim gained no setup slack and cost 0.05 ns of hold, so
it was taken out of the flow (``3150432``). Without a setup margin the
repair at global route still sized 1,687 cells up, saving 2,264 um2 for
0.23 ns less setup in the flow's figures, so the margin stayed.

The memory clock leads of the untrimmed layout are 0.191 to 0.322 ns at
ss, every gate within 9.9 to 10.9 um of its pin.

3. Channel mouths over ten draws
================================

Ten placement draws (seeds 1 to 10, the flow's own draw first) of the
untrimmed layout's commit ``3150432`` were taken to the first global route
and compared with the same ten draws of release 2.0 (``f2746ae``, whose
global route equals that of ``b8f12b8``). The means and the paired
differences are given in the following table.

=====================  =======  =======  ===========  ==============
Figure                 2.0      3.0      Difference   Standard error
=====================  =======  =======  ===========  ==============
lane 0 mouth           55.9%    55.1%    -0.9         1.3
centre mouth           60.4%    61.8%    +1.4         1.4
lane 1 mouth           50.6%    52.0%    +1.5         1.7
tightest area          119.6%   122.9%   +3.3         2.2
die over 100%          2.3%     3.3%     +1.0         0.6
=====================  =======  =======  ===========  ==============

The flow's own draw reads 52.4, 58.7 and 46.7% at the mouths (61.2, 57.1
and 54.5% in release 2.0), 129% at the tightest area and 2.6% of the die
over 100%. The global routes of the ten draws end with 0 to 5 tracks of
overflow, 13 in all (12 in release 2.0).

A synthesis aimed at a late derate of 1.05 in place of 1.10 had 786 cells
and 1,315 um2 less. Over the same draws it gave 55.2, 60.0 and 53.7% at
the mouths, 124.2% at the tightest area and 3.1% of the die over 100%,
and one draw was 0.95 ns short at global route, so it was not taken.

4. ECO change file
==================

The trial change file was written again for the untrimmed 3.0 layout by
tracing the same roles as in Run 029. The names are given in the
following table.

================================  ==============  ==============================
Role                              Release 2.0     Release 3.0, routed
================================  ==============  ==============================
paddr[4], after its input buffer  ``net2163``     ``net2231``
paddr[3], after its input buffer  ``net2162``     ``net2230``
inverted paddr[2], one load       ``net305``      ``_01423_``
read data bit 1                   ``_00948_``     ``_01436_``
read data bit 0                   ``_00941_``     ``_01429_``
``prdata_q[1]`` input gate        ``_19506_/A2``  ``_21954_/A2``
``prdata_q[0]`` input gate        ``_19499_/A2``  ``_21947_/B2``
================================  ==============  ==============================

The stage's report::

    changes            21
    cells rewired      7
    nets rerouted      11 changed: _01423_ _01429_ _01436_ eco_address_low eco_read_one eco_read_one_low
                       eco_read_zero eco_word_other net2230 net2231 spare_regs_0_tie_lo
    other nets touched 1 by the router: _01447_
    cells moved        0 of 79504
    unrouted nets      0
    antenna violations 0

``_01447_`` is a net of the APB read multiplexer beside the spare group
(a ``nor3_1`` to two ``nand2`` cells), whose wires the router moved on
met1 to met4. Its function is unchanged. The planted fault
``eco_long_net`` still joins ``_00134_``, read data bit 5 of lane 0's
coefficient memory.

5. Not checked
==============

The rank table rests on one layout tool's timing of one release 2.0
layout. The unit trials time each unit alone with assumed input and output
delays, so their areas show the trend and not the block's figure. The
mouth comparison covers ten draws; the differences of the centre and lane 1
mouths and of the tightest area lie within about one standard error.
