==========================================
Run 001: first synthesis of the full RTL
==========================================

1. Run
======

The full RTL was synthesized for sky130hd at the functional constraints
(``pix_clk`` 12.5 ns, ``pclk`` 25 ns) with the slow cell library
(ss, 1.60 V, 100 C) and the typical-only SRAM view, derated by 10%.
Registers keep their names and polarity, so constant and equal registers
stay. The run was repeated at 12 and 18 arctangent iterations to show how
far ``ATAN_ITERATIONS`` moves the size. The tool's own lines are kept in the
synthesis excerpt under ``tools/logs``.

2. Timing aim
=============

At the constraints' late derate of 5%, synthesis left 0.10 ns of the
12.5 ns period by its layout estimate. That is less than one scan
multiplexer costs a path on sky130 (about 0.18 ns), before any loss in
placement and the clock tree. Synthesis now aims at a late derate of 10%
and times its reports at 5% again. The change is given in the following
table (16 iterations).

==========================  =============  ================
Figure                      5% aim         10% aim
==========================  =============  ================
cells                       21,710         22,071
standard-cell area, um2     228,254        229,720
estimated slack, ns         +0.10 at 5%    +0.08 at 10%
==========================  =============  ================

3. Results
==========

The results at each iteration count are given in the following table. The
slack is the estimate of the layout (wires, clock tree and port buffers) at
the 10% aim. Standard-cell area leaves out the eight macros
(1,525,700 um2).

==========  ======  =========  ==============  ========  ==========================================
Iterations  Cells   Registers  Cell area, um2  Slack,ns  Latest path
==========  ======  =========  ==============  ========  ==========================================
12          19,934  4,888      214,533         +0.19     arctangent stage 2, y to y
16          22,071  4,996      229,720         +0.08     unwrapped phase to the P x P square
18          23,023  5,050      237,056         +0.07     arctangent stage 1, y to x
==========  ======  =========  ==============  ========  ==========================================

The latest paths are the two-iteration arctangent stages and the square in
the phase-to-height stage, each about 11.7 ns of cells at the slow corner.
The sixteen half-period SRAM reads have 5.2 ns of slack with ideal clocks
(0.39 ns access after the falling edge, with the 10% derate). That figure
rests on the typical-only SRAM model and is an estimate.

A plain timing of the netlist before buffering is dominated by nets that
synthesis leaves to layout repair: the pixel reset from its synchronizer to
about 850 clear pins, and seven enable nets of up to 80 pins, such as the
load enable that ``m_height_tready`` gives the output slice. These are not
timing faults of the logic.

4. Size against the floorplan
=============================

The macro columns fix the core at 1,966 x 1,229 um, which leaves 890,500 um2
beside the macros. The synthesized cells fill 25.8% of that, against the
45% target and the planning estimate of 400,000 um2. The iteration count
moves the cell area by about 10% between 12 and 18, so it cannot close that
gap. Taps, port buffers, scan and the clock tree will add to the figure,
which the first placed netlist measures.

5. Not checked
==============

Synthesis does not time hold, and its slack uses ideal clocks. No placed
timing exists yet. The equivalence of the netlists is in Run 003.
