================================================
 Run 025: spare cells in the release 1.1 layout
================================================

1. Run
======

Release 1.0 carries no spare cells, so a functional fix after its base
layers are made would need every mask again. A new stage after the tie
repair (``flow/spares.tcl``) adds 32 groups of the mix of the
Specification, Section 8.7, each at the median place of a share of its
unit's registers as placement puts them, at least 10 um clear of every
channel mouth, column gap, north margin and memory halo, and fixes them
before detailed placement. The RTL, constraints, outline, pins and every
other stage are those of release 1.0. The layout was built from commit
``a350890`` with 8 layout threads and compared with release 1.0 rebuilt
from ``0c9771a``, whose final DEF is byte for byte that of Run 024. The
channel mouths were then compared over five placement draws (the placer's
seed 1 to 5, 3 threads each) of each release, at the first global route
after the clock tree, before any repair. The whole sign-off of the
layout is Run 027.

2. Results
==========

The stage placed the groups within 28 um of their targets, and covered
1,385 um2 of placed cells in all, which detailed placement moved aside by
at most 9.2 um (1,097 um in all, against 44 um in release 1.0)::

    groups 32, spare cells 480 (ties included), 800 tied inputs, 3844 um2, 1.41 % of 271863 um2 of other cells
    PASS  spare cells  32 groups, 480 cells (32 a21oi_2, 32 buf_4, 32 conb_1, 32 dfrtp_2, 64 diode_2,
          64 inv_2, 32 mux2_2, 64 nand2_2, 64 nor2_2, 32 o21ai_2, 32 xor2_2), 800 tie loads, fixed,
          0.7 um beyond the keep-outs of 11 blockages and 8 memories, none on a chain or clock

Every group holds the same 14 spares and one tie cell, which drives its 25
tied inputs, so the tie repair's 81 tie cells stand as in release 1.0. The
groups' places are listed in the Integration Notes, Section 7.1, and drawn
in ``doc/spares.png`` (``make layout-picture``). Once the faults of
Section 3 were mended, the sign-off reported nothing on the spares (Run
027), so no ``[[allow]]`` entry names them. The layouts compare as given
in the following table, from the flow's own reports.

===================================================  ================  ================
Figure                                               Release 1.0       Release 1.1
===================================================  ================  ================
tie cells                                            81                113 (81 + 32)
antenna repair diodes (spare diodes aside)           316               349
placed timing at ss, setup / hold, ns                +0.30 / +0.25     +0.30 / +0.25
first global route at ss, setup, ns                  +0.066            +0.246
routed at ss, setup / hold, ns                       +0.364 / +0.374   +0.398 / +0.382
routed at ff, hold, ns                               +0.094            +0.094
utilization of the core less memories                44.3%             44.9%
===================================================  ================  ================

The usage of each channel mouth (usage over capacity of met1 to met4 in the
gcells of the mouth's blockage, ``reports/mouth_congestion.txt``) and the
router's own summary are given in the following table. The first lines are
the flow's own draw, then the means over five draws.

===============================  =================  =================
Figure                           Release 1.0        Release 1.1
===============================  =================  =================
lane 0 mouth, flow's draw        56.6%              57.2%
center mouth, flow's draw        58.4%              57.6%
lane 1 mouth, flow's draw        53.7%              53.4%
tightest area, flow's draw       116%               117%
die over 100%, flow's draw       3.2%               3.3%
lane 0 mouth, mean of 5          57.8%              58.0%
center mouth, mean of 5          58.9%              58.7%
lane 1 mouth, mean of 5          53.0%              53.2%
tightest area, mean of 5         117.8%             117.2%
die over 100%, mean of 5         3.9%               3.3%
===============================  =================  =================

Between draws a mouth's usage moves by up to 14 points
(lane 0: 52.5 to 63.1% in 1.0, 50.0 to 63.7% in 1.1), and the means
differ by 0.2 points at most. The tightest area of the flow's draw has
moved from the bottom corner of the lane 0 inner column (483, 166 um) to
the lane 0 channel beside it (483, 814 um). No group stands within 10 um
of a mouth, and no spare net crosses one, since every tie net stays inside
its group. One further trial kept the groups 40 um from the mouths: the
five-draw means were 58.0, 58.6 and 52.6%, so the lane 0 mouth did not
move, and the 10 um keep-out stands.

3. Faults found on the way
==========================

The first whole sign-off of the layout failed on two faults of the stage
and one of the project's scan test, each mended before Run 027:

* The tie nets had the names of their tie cells, and the netlist reader of
  the sign-off stops on that (``Cannot add cell `\spare_crossings_0_tie'
  because a signal with the same name was already created``), which failed
  every check that reads the routed netlist. The nets are now
  ``spare_<group>_tie_lo``.
* The stage tied signal pins alone, so the 32 spare flip-flops' clock pins
  were open (``32 register clock pins have no clock``, and 32 undriven
  pins in the structure check). Clock pins are tied too, 800 inputs in
  all.
* The scan shift test counted the spare flip-flops as flops without a scan
  input and stopped (``32 flops of the netlist have no scan input``). It
  now leaves out flops named ``spare_*``, and the floorplan check holds
  that no spare is on a chain.

4. Not checked
==============

The mouth figures are the router's usage after its first pass, which
resolves most overflow, and not a detailed-route measure. The groups'
worth for a real fix rests on the trial of Run 026 alone.
