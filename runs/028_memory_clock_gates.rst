======================================================
 Run 028: memory clock gates in the release 2.0 layout
======================================================

1. Run
======

Release 2.0 puts a clock gate in front of every memory clock pin in use,
twelve in all (Specification, Section 5.2), to recover the macros' clock
energy that the power report of Run 027 showed. The RTL change is commit
``911e9d9``. The locked testbench passed all nine of its runs on the new
RTL, and the two planted faults of the gating each failed it by the
wrapper's assertions:

* ``memory_gate_enable_late`` (the sine and cosine memories' port 1 gate
  takes the read issue a cycle late) stopped the workload run with
  ``read issued with the port 1 clock gate closed`` before the memory
  model's ``1 accesses missing``.
* ``read_meets_write`` (the same memory read at the address being written)
  failed all nine runs with ``read and write meet on address``, beside the
  model's own ``read and write meet on word``.

The layout was then built three ways from the same synthesis (22,501
cells, 117 clock gates against 105), each with 8 layout threads, and the
channel mouths were compared over the placer's seeds 1 to 5 (3 threads
each) at the first global route, as in Run 025. The memory gate script
stages were:

* A: the tree script places each memory gate beside its pin after
  placement and takes it as the memory's unit (commit ``1e48484``).
* A with the gates fixed on free sites at the pin (``d23289c``), the same
  as ``f2746ae`` on this netlist.
* B: the floorplan fixes the gates beside their pins before placement
  (``2a7fd97``).

Layout A of commit ``f2746ae`` went through the whole sign-off (Section 6), and with
the clock trim of Section 5 (commit ``c4e9d71``) it is the layout of
release 2.0.

2. Gates and leads
==================

Left to the legalizer, eleven gates stood 9 to 16 um from their pins and
the lane 1 sine and cosine memory's port 0 gate 46 um, in the crowded lane
channel. The clock check's new item failed it (``46.2 FAIL``). Fixed on
the first free sites outside the halo, every gate stands 9.9 to 10.9 um
from its pin. The leads of the clock check are given in the following
table, with release 1.1 (Run 027) beside them.

===========================================  ==============  ==============
Figure                                       Release 1.1     Layout A
===========================================  ==============  ==============
lead at ss, smallest / largest, ns           0.212 / 0.335   0.181 / 0.345
lead at ff, largest, ns                      0.107           0.138
pix_clk mean arrival at ss, ns               2.813           3.033
pix_clk skew at ss, ns                       0.345           0.340
balance target of the tree at ss, ns         2.714           2.991
delay cells of the balance                   164             148
===========================================  ==============  ==============

With the gates padded as register groups, the review's failing case
(finding 20), the leads at ss came out at -0.138 to +0.073 ns, and the
clock check failed all twelve pins against its lower bound of 0.15 ns::

    ss_100C_1v60   func   u_lane0.u_pm_mem.u_macro/clk0       -0.138      0.15   FAIL
    memory clock lead under 0.15 ns at ss_100C_1v60 in func: u_lane1.u_wh_mem.u_macro/clk1 0.073 ns
    FAIL clocks: 24 items missed or did not run

3. Channel mouths
=================

The usage of each mouth (``reports/mouth_congestion.txt``) and the
router's summary at the first global route are given in the following
table. The first lines are the flow's own draw, then the means over five
draws. Release 1.1 is Run 025's trial set of the same seeds.

===============================  ===========  ===========  ===========
Figure                           Release 1.1  Layout A     Layout B
===============================  ===========  ===========  ===========
lane 0 mouth, flow's draw        57.2%        61.2%        54.8%
center mouth, flow's draw        57.6%        57.1%        54.7%
lane 1 mouth, flow's draw        53.4%        54.5%        49.2%
tightest area, flow's draw       116%         117%         130%
die over 100%, flow's draw       3.3%         4.2%         2.4%
setup at first global route, ns  +0.420       +0.427       -0.506
lane 0 mouth, mean of 5          57.9%        57.1%        56.0%
center mouth, mean of 5          58.5%        60.0%        62.4%
lane 1 mouth, mean of 5          53.4%        49.9%        49.9%
tightest area, mean of 5         116.2%       120.0%       124.8%
die over 100%, mean of 5         3.4%         2.5%         2.7%
===============================  ===========  ===========  ===========

Layout B drew the enable logic towards the pins at the mouths. Its centre
mouth rose by 3.9 points on the mean and its tightest area by 8.6, and its
own draw missed setup at the first global route on a capture to
accumulator path, so the gates are placed by the tree again.

Five draws leave layout A's centre mouth 1.5 points and its tightest area
3.8 points over release 1.1 on the mean, against a draw-to-draw spread of
up to 9 points a mouth, so five more draws of both (seeds 6 to 10, 2 threads
each) were run. Over the ten draws the means and the paired differences are
given in the following table.

===================  ===========  ===========  ==========  ====================
Figure, mean of 10   Release 1.1  Layout A     Difference  Standard error of it
===================  ===========  ===========  ==========  ====================
lane 0 mouth         56.2%        55.9%        -0.3        1.3
center mouth         59.7%        60.4%        +0.7        1.5
lane 1 mouth         52.8%        50.6%        -2.2        1.2
tightest area        118.2%       119.6%       +1.4        1.9
die over 100%        3.2%         2.3%         -0.9        0.4
===================  ===========  ===========  ==========  ====================

The centre mouth and the tightest area read higher by less than one
standard error of their differences, and the lane 1 mouth and the share of
the die over 100% read lower by more than one. The mouths of release 2.0
are taken as no worse than those of release 1.1 within the spread of the
draws. At the flow's own draw the lane 0 mouth reads 4.0 points over
release 1.1, which the draws at other seeds do not repeat (the lane 0 mean
is 0.3 points lower). Each mouth gains one or two gates and their enable
nets, beside the chip-select nets that already crossed it.

One placement draw (seed 4 of layout A) stopped in the spare stage, where
lane 1's unwrapper group found no place within 150 um of its registers.
The stage now widens its search once to 300 um and reports the distance
(177.5 um on that draw). The flow's own draw places every group within
28.9 um of its target.

4. Power
========

Two partial sign-offs (``--only timing,power,goals``) on the first layout
with unfixed gates and on layout A gave, at tt on the sustained workload:

===============================  ===========  ===========  ===========
Figure, mW                       Release 1.1  first        Layout A
===============================  ===========  ===========  ===========
``macro_power_mw``               50.5         38.0         38.0
``clock_power_mw``               7.2          7.2          7.2
``power_mw``                     70.3         57.8         58.0
===============================  ===========  ===========  ===========

All three power goals of release 2.0 pass on both. Setup and hold of
layout A at sign-off were +0.338 ns at ss and +0.097 ns at ff.

5. Clock skew
=============

The skew at ss rose from 0.258 ns in release 1.0 to 0.345 ns in release 1.1,
and stands at 0.340 ns in layout A (0.272 ns on the first layout). It comes
from two parts, measured on layout A by the mean arrival at the registers
of each gate and register group, on the placement estimate after the tree
and on the routed extraction at ss:

* The balance leaves the units between 2.89 and 3.07 ns on its own
  estimate, against its target of 2.99 ns. Delay steps of 0.1 to 0.15 ns
  leave a unit up to half a step early, and units behind a shared arm or
  tap that is already late cannot be made earlier.
* Routing adds 0.05 to 0.12 ns to the units in the channels (the lane 1
  tag gate 3.030 to 3.143 ns, its wh capture gate 2.993 to 3.079 ns) and
  nothing to those in the south band (lane 1 result gate 2.890 to
  2.879 ns).

The balance target itself rose from 2.714 to 2.991 ns, and with it the
insertion delay. On this placement the registers behind lane 0's unwrapper
gates 1 and 2 spread over more than 800 um, so those gates hang on the root
net with deep trees of their own, and lane 0's height gate 2 no longer
does (ten such gates against nine in release 1.1).

The earliest registers (lane 1's result slice, 2.876 ns) and the latest
(lane 1's beat pipeline behind the tag gate, 3.216 ns) stand at those two
ends. Neither part comes from the memory gates, and release 1.1 had the
same spread (0.182 ns on the estimate, 0.345 ns routed).

Since only the routed wires show the second part, the ECO stage now trims
the tree after detailed routing (``flow/clock_trim.tcl``, Specification,
Section 8.6). On the extracted wires at ss it lifts every clock gate and
register group whose earliest register starts more than 0.22 ns before
the latest register of ``pix_clk`` by the shortest delay chain that brings
it within that spread without passing the latest, and routes the chains
incrementally. A prototype on the routed database of layout A, before any
routing of the new cells, gave 2.989 to 3.216 ns. In the flow it trimmed 38
units with one ``clkbuf_1`` each::

    clock trim: pix_clk registers from 2.877 to 3.216 ns at ss_100C_1v60, floor 2.996 ns
    clock trim: u_lane1.u_pm_mem.u_capture.u_capture_gate.u_cell sky130_fd_sc_hd__clkbuf_1, earliest 3.129 ns
    clock trim: 38 units trimmed with 38 cells, pix_clk registers from 2.989 to 3.216 ns

The first version also gave lane 0's phase memory gate a chain, since its
lead of 0.344 ns lay over 0.30 ns, and routed the lead came out at 0.153 ns,
just over the check's bound. A memory gate is now trimmed only when its lead
comes within 0.1 ns of the 0.5 ns limit, and none was. The trimmed layout
compares with layout A as given in the following table, from the clock
check and a partial sign-off (``--only timing,power,routing,antenna``).

===========================================  ==============  ==============
Figure                                       Layout A        Trimmed
===========================================  ==============  ==============
pix_clk skew at ss / tt / ff, ns             0.340 / - / -   0.227 / 0.129 / 0.102
port registers against the mean at ss, ns    0.138           0.087
lead at ss, smallest / largest, ns           0.181 / 0.345   0.220 / 0.377
pix_clk insertion delay at ss, ns            3.067           3.118
setup at ss, ns                              +0.338          +0.285
hold at ff, ns                               +0.097          +0.065
``clock_power_mw``                           7.24            7.32
``power_mw``                                 57.96           58.04
===========================================  ==============  ==============

The trim brings the skew under the 0.258 ns of release 1.0 for 0.05 ns of
setup and 0.03 ns of hold, and routes clean.

6. Whole sign-off of layout A
=============================

``make signoff SIGNOFF_FLAGS=--record`` and ``make release`` ran on a clean
clone of commit ``517c5d2`` (layout A, before the trim), beside the locked
limits, as a check of the gates before the trim. Both passed, with the lock
and every planted fault, the ECO variant included::

    PASS  faults       12 of 12 items passed, 110 s
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS supply current: 118152 segments and vias, the worst at 59.7% of its limit
    SIGNOFF PASS montijo_psp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels

The three new faults (``memory_gate_enable_late``, ``read_meets_write``,
``memory_clock_lead_lost``) were caught there as in Sections 1 and 2. The
layout of release 2.0 differs from this one by the trim alone, and its
sign-off is Run 030.

7. Not checked
==============

The mouth figures are the router's usage after its first pass. The
skew's parts were read on layout A alone, and the trim was tried on this
layout alone.
