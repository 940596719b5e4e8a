=====================================
Montijo-PSP fringe height engine
=====================================

1. Design
=========

Montijo-PSP computes solder-paste heights for one 512-column stripe of the
inspection camera. The frame store replays each sensor line as 32 passes of
256 beats. Each beat carries one even and one odd pixel. Lane 0 takes the even
pixels and lane 1 the odd ones, one pixel a cycle each, so a line takes
32 x 256 = 8,192 pixel clocks and leaves as 256 beats of fused heights
(9,766 lines per second at 80 MHz, 10,986 at 90 MHz).

The engine is one flat hard block, ``montijo_psp``, with eight
256 x 32 SRAM macros. The same RTL synthesizes on IHP SG13G2 as the
reference build, and both builds give the same heights bit for bit.

The main figures are given in the following table.

============================  ==============================================
Figure                        Value
============================  ==============================================
Pixel clock                   ``pix_clk``, two speed grades of one layout
                              (release 3.0): 90 MHz, the layout's own, and
                              80 MHz
APB clock                     40 MHz (``pclk``), asynchronous
Pixels per line               512, two lanes of 256
Passes per line               32 (4 views x 2 fringe periods x 4 steps)
Cycles per line               8,192
Latency                       44 cycles, fixed
Arctangent iterations         ``ATAN_ITERATIONS``, 18 (range 12 to 18)
Memories                      8 x sky130_sram_1kbyte_1rw1r_32x256_8
Memory clock gates            12, one for each clock pin in use (release 2.0)
============================  ==============================================

2. Pass schedule
================

The pass index p (0 to 31) is split as view v = p[4:3], fringe period
f = p[2] and phase step k = p[1:0]. Each lane handles the pixel of beat b
(0 to 255) at memory address b. The work done in each pass is given in the
following table.

===========  ==================================================================
Pass         Work, per pixel
===========  ==================================================================
every pass   accumulator step k (Section 3.2)
8v+1         the view's coefficient word is written into the coefficient memory
8v+3         arctangent of period 0, phase and modulation written into the
             phase memory
8v+7         arctangent of period 1, unwrap against the stored period-0 phase,
             phase to height, weighted sums updated
31           the sums are divided and the fused height leaves
===========  ==================================================================

3. Arithmetic
=============

3.1 Conventions
---------------

Every value is an integer. ``a >>> n`` is an arithmetic shift right, which
rounds towards minus infinity, and ``a >> n`` is the same on an unsigned value.
Phases are unsigned fractions of a turn. A 16-bit phase of 65,536 is one turn,
and sums of phases are taken modulo one turn. The reference model gives every
formula below as a SystemVerilog function, and the RTL must match it bit for
bit for every input.

The word formats are given in the following table.

===================  =======  ========  ===========================================
Quantity             Bits     Type      Scale
===================  =======  ========  ===========================================
sample I             16       unsigned  sensor counts
C, S                 16       signed    half a step difference
phase                16       unsigned  turn / 65,536
modulation m         17       unsigned  counts x CORDIC gain (about 1.647)
stored modulation    16       unsigned  min(m, 65,535)
ratio R              16       unsigned  4.12 (RATIO register)
unwrapped phase P    20       unsigned  4.16 turns
weight w             6        unsigned  0 to 63
c0, c1, c2           12,12,8  signed    Section 3.5
height h             16       unsigned  height counts
confidence           8        unsigned  sum of weights, 0 to 252
===================  =======  ========  ===========================================

3.2 Accumulator
---------------

Let I be the lane's sample of the pass and W the word read from the sine and
cosine memory at address b. Steps 0 and 1 store the raw samples, steps 2 and 3
form half the differences. The arctangent therefore gets
C = (I0 - I2) >>> 1 and S = (I1 - I3) >>> 1.

======  =================================  ===================================
Step k  Memory access                      Result
======  =================================  ===================================
0       write C field [15:0] = I           none
1       write S field [31:16] = I          none
2       read W, write C field              C = (W[15:0] - I) >>> 1
3       read W                             C = W[15:0] (signed),
                                           S = (W[31:16] - I) >>> 1,
                                           sent to the arctangent
======  =================================  ===================================

The differences are formed at 17 bits, so the shifted results always fit in
16 signed bits.

3.3 Arctangent
--------------

The arctangent is a CORDIC in vectoring mode with N = ``ATAN_ITERATIONS``
iterations. The vector is held in 20-bit signed x and y with two fraction
bits, and the angle z in 20 bits of a turn.

The quadrant fold comes first::

    if C < 0:  x0 = -C << 2,  y0 = -S << 2,  z0 = 2^19
    else:      x0 =  C << 2,  y0 =  S << 2,  z0 = 0

Iteration i (0 to N-1) then is::

    if y_i < 0:  x = x_i - (y_i >>> i),  y = y_i + (x_i >>> i),  z = z_i - A_i
    else:        x = x_i + (y_i >>> i),  y = y_i - (x_i >>> i),  z = z_i + A_i

with z taken modulo 2^20 and A_i = round(2^20 x atan(2^-i) / 2 pi), as given
in the following table.

===  ========  ===  ======  ===  ======
i    A_i       i    A_i     i    A_i
===  ========  ===  ======  ===  ======
0    131072    6    2607    12   41
1    77376     7    1304    13   20
2    40884     8    652     14   10
3    20753     9    326     15   5
4    10417     10   163     16   3
5    5213      11   81      17   1
===  ========  ===  ======  ===  ======

The results after iteration N-1 are::

    phase      = ((z_N + 8) >> 4) mod 2^16
    modulation = x_N >> 2                        (17 bits)
    stored     = min(modulation, 65535)

The unit always has nine iteration stages. Stage s (1 to 9) performs
iterations 2s-2 and 2s-1 where they are below N and passes its values on
unchanged otherwise, so N changes the area and never the latency. The
magnitude of a full-scale vector, C = S = 32,767, is 76,310 and needs the
seventeenth bit. It is stored saturated.

3.4 Unwrapper
-------------

In pass 8v+7 the unwrapper takes the period-1 phase phi1 and stored
modulation m1 from the arctangent, and reads the period-0 word
{m0[31:16], phi0[15:0]} that pass 8v+3 wrote for the same pixel. R is the
working copy of RATIO[15:0], THRESHOLD and SHIFT those of WEIGHT[15:0] and
WEIGHT[19:16]::

    beat = (phi0 - phi1) mod 2^16
    t    = (R x beat) >> 12                       (4.16 turns)
    n    = ((t - phi0 + 2^15) >>> 16) mod 16      (fringe order)
    P    = n x 2^16 + phi0                        (20 bits)
    mmin = min(m0, m1)
    w    = 0                          if mmin < THRESHOLD
           min(mmin >> SHIFT, 63)     otherwise

3.5 Phase to height
-------------------

The coefficient word for the pixel and view holds c2 in bits [31:24], c1 in
[23:12] and c0 in [11:0], each signed::

    Q    = (P x P) >> 20
    lin  = (c1 x P) >>> 15
    quad = (c2 x Q) >>> 11
    hs   = c0 x 16 + lin + quad
    h    = 0 if hs < 0,  65535 if hs > 65535,  hs otherwise

3.6 Fusion and division
-----------------------

Pass 8v+7 adds the pixel's weight and weighted height to the sums
{sw[31:24], swh[23:0]} kept in the weighted-sum memory. View 0 starts the
sums without a read, views 1 and 2 read, add and write back, and view 3 reads,
adds and passes the sums to the divider without a write::

    sw  = sw_read  + w                  (8 bits, at most 252)
    swh = swh_read + w x h              (24 bits)

The divider gives the fused pixel, rounded to the nearest height::

    height     = floor((2 x swh + sw) / (2 x sw))    if sw > 0,  else 0
    confidence = sw

The quotient always fits 16 bits, because the weighted mean of 16-bit heights
is at most 65,535. A pixel that is below THRESHOLD in every view therefore
leaves with height 0 and confidence 0. The divider produces two quotient bits
a stage over eight stages, after one stage that forms the dividend and
divisor.

The output beat carries lane 0 in ``m_height_tdata[23:0]`` and lane 1 in
[47:24], each as {confidence[7:0], height[15:0]}.

4. Pipeline
===========

4.1 Units
---------

Each lane has the units given in the following table. The sequencer
``u_seq`` (``psp_sequencer``) counts beats and passes, checks framing,
issues every memory address and sends a tag with each pixel. The tag holds
the pass, the beat and a filler flag (Section 6.4). The APB register file
``u_regs`` (``psp_apb_regs``) runs on ``pclk``. Register slices
``u_sample_slice``, ``u_coef_slice`` and ``u_height_slice``
(``psp_stream_slice``, two entries) stand at the ports.

=========================  ========================  =======================================  ======
Instance (in ``u_lane0``,  Module                    Function                                 Ranks
``u_lane1``)
=========================  ========================  =======================================  ======
``u_acc``                  ``psp_accumulator``       Section 3.2                              3
``u_atan``                 ``psp_arctangent``        quadrant fold, nine iteration stages     10
``u_unwrap``               ``psp_unwrapper``         Section 3.4                              3
``u_height``               ``psp_phase_to_height``   Section 3.5                              3
``u_fusion``               ``psp_fusion``,           sums, then on view 3 the division        2 + 9
                           ``psp_divider``
=========================  ========================  =======================================  ======

4.2 Advance and gating
----------------------

The pipeline advances as one. A single registered advance enable is low only
while the output slice is full, and it gates every stage and every memory
access. The pipeline advances whether or not a sample beat is taken, so a
cycle without input leaves an empty slot, and the last pixels of a line never
wait for later input.

A memory read issued on an advancing edge is captured on the next edge,
stalled or not, because the macro drives its output only until just after
that edge. A hold register behind each capture register saves the earlier
word on the first stalled edge, and the consumer takes it first when the
pipeline advances again. The path from the macro to the capture register
has no logic.

Each stage's data registers load only when the pipeline advances and the
pixel entering that stage belongs to a pass that uses the stage. Valid and tag
registers load on every advancing edge. No clock gate serves a group of
stages, because a gate enabled from a group's input would hold the last
pixels of a pass until the next pass that uses the group. The arctangent
works in 2 passes of 8, the unwrapper, height and fusion stages in 1 of 8 and
the divider in 1 of 32. The memory clock pins have gates of their own
(Section 5.2).

4.3 Latency
-----------

Latency is counted in ``pix_clk`` cycles from the edge at which the last
sample beat of a pixel pair (pass 31) is transferred to the edge at which its
height beat is first offered with ``m_height_tvalid`` high, which equals the
number of register ranks on the way. It is exactly 44 for every iteration
count and every beat, with the output not stalled. The ranks are given in the
following table.

==========================================  ======
Step                                        Ranks
==========================================  ======
input slice                                 1
sequencer issue register                    1
accumulator, with the sums read             3
arctangent                                  10
unwrapper                                   3
phase to height                             3
fusion                                      2
divider                                     9
result registers after the divider          11
output slice                                1
latency (bound 48)                          44
==========================================  ======

The units need 30 of the lane's 41 ranks. The rest hold the narrow result
after the divider, where they cost the least, and closure may move them to
any stage that needs time. The total never changes. Release 3.0 moves none
of them (Section 4.4).

4.4 Speed grades
----------------

From release 3.0 one layout serves two grades of ``pix_clk``: 90 MHz
(11.111 ns), the layout's own, and the requirements' 80 MHz (12.5 ns), each
with SIGNOFF PASS and the release bars passed (Run 034). Neither grade is
signed off, since the memory reads miss at ss on the access of the macro's
extracted layout (Section 5.5). The latency stays 44 cycles and a line 8,192 cycles at both. The 90 MHz grade
takes 1.389 ns from every full-cycle path and 0.694 ns from the half-period
memory reads.

The short rank positions of release 2.0 at 90 MHz are given in the
following table. They come from the routed 2.0 layout with the slow-corner
parasitics of its sign-off, timed at 11.111 ns with the 2.0 constraints
(Run 031). Both lanes count as one position, the rank is the lane's rank of
Section 4.3, and the depth is the number of combinational cells on the
position's worst path. 258 register ends in 22 positions are short, besides
the scan ports (Section 7.4). The last two columns give the same positions
in the release 3.0 layout at 90 MHz (Run 031; Runs 032 and 034 for the
release).

==========================  ====  ==========  ====  =====  ==========  =====
Position                    Rank  2.0 slack   Ends  Depth  3.0 slack   Depth
==========================  ====  ==========  ====  =====  ==========  =====
fusion weighted height      19    -0.738 ns   9     23     +1.284 ns   22
unwrapper scaled beat       14    -0.642      23    26     +1.055      26
arctangent stage 9          12    -0.630      6     19     +1.523      16
divider stage 0             21    -0.600      3     22     +1.454      19
divider stage 8             29    -0.547      2     19     +1.243      18
arctangent stage 4          7     -0.544      36    34     +1.369      26
arctangent stage 6          9     -0.519      30    29     +1.373      25
arctangent stage 5          8     -0.515      30    33     +1.311      23
height first rank           16    -0.475      38    20     +1.030      23
fusion weighted sum         20    -0.466      4     29     +1.513      24
arctangent stage 7          10    -0.418      9     24     +1.358      21
arctangent stage 2          5     -0.382      15    32     +1.212      24
height quadratic term       17    -0.368      7     21     +1.385      21
arctangent stage 3          6     -0.313      12    27     +1.638      34
divider stage 7             28    -0.291      7     20     +1.431      20
arctangent stage 8          11    -0.234      7     29     +1.454      21
accumulator sums            2     -0.227      3     19     +1.185      19
arctangent stage 1          4     -0.209      9     33     +1.525      26
divider stage 1             22    -0.176      4     22     +1.494      19
divider stage 5             26    -0.075      2     21     +1.808      20
divider stage 3             24    -0.014      1     18     +1.347      21
divider stage 6             27    -0.007      1     19     +1.391      19
==========================  ====  ==========  ====  =====  ==========  =====

Each position can be closed in one of two ways, whose costs are given in the
following table. A moved rank cuts the position's path in two and frees a
result rank of 24 bits a lane. Its width is that of the values at the cut,
from the registers on either side, so the area is an estimate at 26.3 um2 a
scan flip-flop. Faster arithmetic was tried by synthesizing each unit alone
at both periods (``make unit-trials``, Run 031) and then the whole block.

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 18

   * - Way
     - Positions
     - Area, both lanes
     - Depth
   * - rank moved into an arctangent stage, between its iterations
     - one stage each
     - 60 - 24 bits: about 1,900 um2 a rank
     - about half
   * - rank moved into the divider, between its quotient steps
     - one stage each
     - 32 - 24 bits: about 400 um2 a rank
     - about half
   * - rank moved into the height stage's products
     - height first rank
     - about 98 - 24 bits: about 3,900 um2
     - about half
   * - rank moved into the scaled beat, the weighted height or the weighted
       sum
     - one position each
     - about 54, 30 and 36 - 24 bits: about 1,600, 300 and 600 um2
     - about half
   * - faster arithmetic by synthesis at the grade's period
     - every position
     - arctangent 2,560, height 600, unwrapper 350, fusion and divider 300,
       accumulator 20 um2 (units alone); 5,974 um2 for the block, 5,703 um2
       placed
     - 0 to 8 cells fewer, stage 3 of the arctangent 7 more (table above)

Ranks alone cannot close the grade: 22 positions are short and 11 ranks are
free, and the nine arctangent stages alone would take nine of them for
about 17,000 um2, past the area budget (Section 8.1). Synthesis at the
grade's period builds every adder, comparison and product of the short
positions as a faster structure, for about 5,700 um2 at placement, and
closes all of them with more than 1 ns to spare. The chosen set is
therefore faster arithmetic alone: the RTL is unchanged from release 2.0, no
rank moves, and no value, pass, memory address or order of memory accesses
changes. The arctangent's stage 3 path is longer in cells and still has
more slack. The worst functional ends of release 3.0 at 90 MHz are the
height stage's first rank and the unwrapper's scaled beat, from the working
copy of RATIO into the product (Run 032).

5. Memories
===========

5.1 Ports and use
-----------------

Each lane has four macros behind two wrappers. Each wrapper has the same
ports on both kits. A read issued at one edge is registered at the next, and
every access is gated by the advance enable. The memories are given in the
following table.

=============  =====================  ============================  =========================================
Instance       Wrapper                Word                          Use
=============  =====================  ============================  =========================================
``u_sc_mem``   ``psp_sram_two_port``  {S[31:16], C[15:0]}           write port in steps 0 to 2 (byte mask),
                                                                    read port in steps 2 and 3
``u_pm_mem``   ``psp_sram_one_port``  {m0[31:16], phi0[15:0]}       written in 8v+3, read in 8v+7
``u_cf_mem``   ``psp_sram_one_port``  {c2[31:24], c1[23:12],        written in 8v+1, read in 8v+7
                                      c0[11:0]}
``u_wh_mem``   ``psp_sram_two_port``  {sw[31:24], swh[23:0]}        in 8v+7, written in views 0 to 2,
                                                                    read in views 1 to 3
=============  =====================  ============================  =========================================

The macro instance inside each wrapper is ``u_macro``. On a one-port memory,
port 1 is tied off (``csb1`` high, ``clk1`` low). Steps 0 and 1 write one half
of the sums word through the byte mask.

A read and a write never meet on one address, because the write trails the
read of the same pixel by a few stages and a pass has 256 pixels. A read is
issued only where its data is used, and every word read has been written
earlier in the same line, so uninitialized contents never reach an output.
The memory model of the testbench checks both rules, and the wrapper also
asserts the first (Section 5.3).

5.2 Clock gates
---------------

From release 2.0 every memory clock pin in use has a clock gate of its own,
so a macro is clocked only on the edges that carry an access. The gates are
instances of the clock-gate wrapper ``psp_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4`` on sky130, ``sg13g2_slgcp_1`` in the
reference build) and stand inside the memory wrappers on both kits. Each
gated clock goes only to ``clk0`` or ``clk1`` of ``u_macro`` (``A_CLK`` or
``B_CLK`` on IHP). On a one-port memory ``clk1`` stays tied low as before,
so each lane has six gates and the block twelve.

The gates of a lane are given in the following table, with the share of
cycles in which each port carries an access (Sections 2 and 5.1) and the
height of its clock pin above the lower edge of the die. Each gate stands
beside that pin. Lane 1 is the mirror image of lane 0, with the same
heights.

=============  ====  ================  ========  ====  =======  ===============
Memory         Port  Gate              Pin       Duty  Channel  Pin at y, um
=============  ====  ================  ========  ====  =======  ===============
``u_sc_mem``   0     ``u_port0_gate``  ``clk0``  3/4   lane     599.95
``u_sc_mem``   1     ``u_port1_gate``  ``clk1``  1/2   center   179.03
``u_pm_mem``   0     ``u_port0_gate``  ``clk0``  1/4   lane     179.03
``u_cf_mem``   0     ``u_port0_gate``  ``clk0``  1/4   lane     689.03
``u_wh_mem``   0     ``u_port0_gate``  ``clk0``  3/32  lane     1,109.95
``u_wh_mem``   1     ``u_port1_gate``  ``clk1``  3/32  center   689.03
=============  ====  ================  ========  ====  =======  ===============

The enable of a gate is its port's issue for the coming edge, which is the
same signal that drives the port's chip select. It contains the advance
enable, so a gate opens on exactly the edges that carry an access and stays
closed on a stalled edge. The accesses are those of release 1.1 on the same
edges, and the latency stays 44 cycles. The enable is timed as a full-cycle
path into the gate (Section 9).

The issue, capture and hold registers of each wrapper
(``psp_read_capture``) stay on the ungated ``pix_clk``. A read issued at
one edge is captured at the next, and that edge usually carries no access of
its own. On a gated clock the capture register would keep the earlier word
(after the read of beat 255 of a pass, for example), and the hold register
would never load on a stall. These registers are also scan flip-flops, which
must shift with the rest of their chains.

The test enable of every memory clock gate is tied low, so ``test_mode``
does not open them. No macro is on a scan chain, and shift needs no memory
clock. In ``shift`` a gate follows its enable, as the chip selects did in
release 1.1, and the contents of the memories are not kept. No output
depends on them, because every word read is written earlier in its line.

5.3 Checks of the gating
------------------------

The testbench of release 1.1 is used unchanged. It takes every access at a
macro's pins against the accesses that the pixels owe (Section 11.1), so a
gated edge that should have carried an access, or an access on an edge that
should not, fails it on the RTL and on the netlists alike. The netlists are
flat and the testbench does not reach inside the block, so the rules of the
gating are asserted in the wrapper RTL, on the ungated ``pix_clk`` and
outside reset. The assertions are given in the following table.

=============================  ========  ===================================================
Assertion                      Wrapper   Rule
=============================  ========  ===================================================
``no_read_write_collision``    two-port  a read and a write never meet on one address
``no_read_during_write``       one-port  a read and a write are never requested on one edge
``port0_gate_open``            both      an edge with a port-0 access has the port-0 gate
                                         open
``port1_gate_open``            two-port  an edge with a read has the port-1 gate open
``port0_gate_closed``          both      the port-0 gate is open only on an edge with a
                                         port-0 access
``port1_gate_closed``          two-port  the port-1 gate is open only on an edge with a read
=============================  ========  ===================================================

The macro model of the testbench checks a read that meets a write only when
``clk0`` is already high at the edge of ``clk1``. Once the two clocks are
gated apart, that depends on which gated clock the simulator evaluates
first, so ``no_read_write_collision`` is the check that counts. In the
netlist runs the assertions are gone, and the testbench's schedule check
reports a closed gate as a missing access.

5.4 Power
---------

The typical view of the macro charges 9.59 pJ on every rising and every
falling edge of ``clk0`` and ``clk1``, whatever ``csb`` is. A pin clocked in
every cycle at 80 MHz therefore takes 2 x 9.59 pJ x 80 MHz = 1.53 mW. In
release 1.1 all twelve pins in use were clocked in every cycle and took
18.4 mW at tt on the sustained workload (Run 027). With the gates a pin is
clocked only at its port's duty (Section 5.2). The duties of a lane add up to
3/4 + 1/2 + 1/4 + 1/4 + 3/32 + 3/32 = 1.94 clocked pin-cycles a cycle,
against 6 without gates, and the chip selects in the activity of Run 027 add
up to 1.93. The pins of both lanes then take 2 x 1.94 x 1.53 = 5.9 mW.

The expected power at tt on the sustained workload is derived in the
following table, beside release 1.1 and the goals of release 2.0. The
macro figure of the sign-off adds the 4 mW a macro that the specification's
limits set (32.0 mW) to the macros' own power. The twelve gates add about
0.05 mW to the clock network, which its goal of 7.5 mW allows. Each figure is
rounded on its own.

=====================================  =============  ============  ============
Part, mW                               1.1 (Run 027)  2.0 expected  2.0 goal
=====================================  =============  ============  ============
macro clock pins                       18.4           5.9
macro data pins and leakage            0.1            0.1
macro allowance of the limits          32.0           32.0
``macro_power_mw``                     50.5           38.0          at most 39.0
``clock_power_mw`` (clock network)     7.2            7.2           at most 7.5
other logic                            12.6           12.6
``power_mw``                           70.3           57.9          at most 59.0
=====================================  =============  ============  ============

Release 2.0 measures 38.0 mW for ``macro_power_mw`` (6.0 mW of it the
macros' own), 7.3 mW for ``clock_power_mw`` and 58.0 mW for ``power_mw`` at
tt on the sustained workload (Run 030). The clock network gains 0.16 mW over
release 1.1, most of it in the delay cells of the clock trim (Section 8.6). These figures rest on the
typical-only view of the macro and are estimates. That view charges the same
energy on an edge without an access as on one with an access, so a macro
that draws less on such an edge would save less from the gates than the
table shows.

Release 3.0 keeps the ranks, widths and duties of release 2.0: no rank
moves (Section 4.4), the netlist has the same 4,940 flip-flops behind the
same clock gates, and only the logic between them is built faster, with
about 2% more cell area. Its power at tt on the sustained workload is
derived from release 2.0 (Run 030) in the following table. Every part but
the macros' allowance and leakage scales with the clock. The clock network
loses the 38 delay cells of the clock trim, which release 3.0 leaves out
(Section 8.6), and keeps its flip-flops and gates, so it is taken as
release 2.0's at 80 MHz. The other logic gains about 3% for the faster
arithmetic. The goals carry the margin that the plan set for moved ranks
(about 0.3 mW of clock power at 80 MHz), which release 3.0 does not use.

=====================================  ==========  =========  ========  =========  ========
Part, mW                               2.0 at 80   3.0 at 80  goal      3.0 at 90  goal
=====================================  ==========  =========  ========  =========  ========
macros' own Liberty power              6.0         6.0                  6.8
macro allowance of the limits          32.0        32.0                 32.0
``macro_power_mw``                     38.0        38.0       39.0      38.8       39.5
``clock_power_mw`` (clock network)     7.3         7.3        8.0       8.2        9.0
other logic                            12.7        13.1                 14.7
``power_mw``                           58.0        58.4       60.0      61.7       64.0
=====================================  ==========  =========  ========  =========  ========

The sign-offs of the release 3.0 layout measure 38.0 mW for
``macro_power_mw``, 7.5 mW for ``clock_power_mw`` and 58.2 mW for
``power_mw`` at 80 MHz, and 38.7, 8.3 and 61.4 mW at 90 MHz (Run 032). The clock network reads 0.2 mW over the
derivation at both grades, although its tree has 674 buffers against 708 in
release 2.0; the cause was not traced. These figures rest on the typical-only view of
the macro and are estimates.

5.5 Read access
---------------

The macro returns a read word after the falling edge of its clock pin, and
its capture register takes it at the next rising edge, so each read has the
low phase of ``pix_clk``. The kit's only view of the macro is typical, and
its read arcs (0.339 to 0.484 ns) come from no simulation of the macro.
The read access was therefore simulated on the kit's transistor netlist of
the macro at ss, 1.60 V, 100 C and at tt, 1.80 V, 25 C (``make sram-access``,
Run 036). Words that toggle every data bit were written through port 0 and
read on both ports at the two ends of the address range, and every read
returned its word at the next rising edge. The worst access, from the
falling clock edge to a read data pin, is given in the following table.

==================  ==========  ==========  =============================
Corner              20 fF load  5 fF load   slowest pin
==================  ==========  ==========  =============================
ss, 1.60 V, 100 C   3.94 ns     3.27 ns     ``dout1``, rising
tt, 1.80 V, 25 C    2.71 ns     2.19 ns     ``dout1``, rising
==================  ==========  ==========  =============================

The read data pins return to zero in the high phase of the clock, while the
macro precharges, so a word that ends in 0 is on the pin before the falling
edge, and the access is set by the bits that rise. A word stays on the pins
for at least 3.36 ns (ss), 1.85 ns (tt) and 1.24 ns (ff, 1.95 V, -40 C,
Run 038) after the next rising edge that carries an access, with 5 fF on
each pin, and it stays while the clock is held low. At tt the access is 5.6 times the typical view's slowest arc, so
the view cannot time the reads.

The netlist has no wiring. In the macro's extracted layout the wiring
behind a read data pin carries 6.7 to 9.4 fF at port 0 and 3.3 to 4.1 fF at
port 1, and in the layout of release 3.1 a read data net carries at most
6.1 fF with the capture register's input pin, so no pin drives more than
15.5 fF (port 0) and 9.3 fF (port 1), within the 20 fF simulated (Run 038).
The wiring of the bit lines and word lines is not in the figure.

The macro's wiring slows it. Its extracted layout (capacitance only),
which matches the transistor netlist device for device but for the width of
some transistors that are held off, simulated at ss with 5 fF on each pin
returns every word only when the low
phase is long: with a 10 ns low phase the access is 7.87 ns at port 0 and
7.62 ns at port 1, 2.3 times the transistor netlist's with the same load,
and with the low phase of 6.25 ns the word reaches the pins 1.35 to 1.64 ns
after the next rising edge and leaves again when that edge's precharge
starts, so no read returns its word (Run 038). On that figure the reads do
not fit the low phase of ``pix_clk`` at either grade, and they stand as a
miss (Section 9), which ``make signoff`` times at both grades (``make
check-sram-extracted``) and prints as the listed miss of
``signoff/pending``; while it stands the block is not signed off. At tt, 1.80 V, 25 C, the extracted layout's word reaches
the pins 4.6 to 5.2 ns after the falling edge. The transistor netlist's figure is the one that is timed:
the constraints time every read arc at the ss figure at 20 fF plus 10%,
4.33 ns, at every corner (Section 9), and ``make check-sram-reads`` holds
each of the 256 read data pins in use to that figure in both modes at both
grades.

The read data pins rise slowly, which the view does not show: from 20% to
80% of the supply a rising bit takes the following times at ss (Run 038).

=====  ===========  ==========  ==========
Port   5 fF         14 fF       20 fF
=====  ===========  ==========  ==========
0      0.616 ns     1.045 ns    1.273 ns
1      0.665 ns     1.089 ns    1.346 ns
=====  ===========  ==========  ==========

A slow edge raises the capture register's setup time, and the sign-off
times the capture with the view's edge of 0.016 ns and takes no assigned
transition. ``make check-sram-edges`` therefore times every read of the
routed layout at ss at both grades with the read arcs at port 1's access
with 14 fF plus 10% (4.07 ns), and with port 0's transition at 20 fF and
port 1's at 14 fF, plus 10%, at their read data pins; each pin's load with
the macro's own wiring must stay within its port's load. In release 3.1
the worst read keeps +0.085 ns at 90 MHz and +0.780 ns at 80 MHz this way,
against +0.314 and +1.009 ns with the view's edge on the same parasitics
(Run 038). The memory's input checks and power still rest on the typical
view.

6. Sequencer and framing
========================

6.1 Lines
---------

A line starts with the sample beat that has ``s_sample_tuser`` high, which
is beat 0 of pass 0. The sequencer then takes 8,192 sample beats in order. In
pass 8v+1 it pairs a coefficient beat with each sample beat, in order, at
the outputs of the two input slices. Each slice holds two beats and is ready
whenever it has room, so at the ports either stream may run up to two beats
ahead of the other, and the coefficient slice may take up to two beats
before their pass. Beat 255 of every pass has ``s_sample_tlast`` high, and
beat 255 of every coefficient block has ``s_coef_tlast`` high. Beat 0 of the
view-0 block has ``s_coef_tuser`` high.

A line starts when the sequencer takes the beat with ``tuser`` from the input
slice, and only when the received copy of CTRL.ENABLE is 1. Otherwise that
beat waits in the input slice, which takes one more beat, and then the sample
stream stops. The copy of CTRL, and a holding copy of RATIO and WEIGHT, are
taken when the line starts, so a copy received while the beat waits is used.
The working copies of RATIO and WEIGHT are loaded from the holding copy at
beat 0 of pass 1. By then the previous line has left the unwrapper, and pass
7 is the first to use them, so a configuration that has reached the pixel
domain before a line starts is used for exactly that line and the lines
after it.

6.2 Framing faults
------------------

Each taken sample beat is checked as follows, in this order.

1. A beat with ``s_sample_tuser`` high inside a line abandons that line and
   sets the sample error. The beat then starts a new line as beat 0 of
   pass 0, subject to CTRL.ENABLE.
2. A beat whose ``s_sample_tlast`` differs from (beat = 255) abandons the
   line, sets the sample error and is discarded.

Each taken coefficient beat abandons the line, sets the coefficient error and
is discarded with its sample beat if its ``s_coef_tlast`` differs from
(beat = 255) or its ``s_coef_tuser`` differs from (pass = 1 and beat = 0).

Both errors of one beat are flagged, and the line is abandoned once.

6.3 Waiting and realignment
---------------------------

After an abandoned line or a pixel reset the sequencer waits for the next
``s_sample_tuser``. While it waits, sample beats without ``tuser`` and every
coefficient beat, with or without ``tuser``, are taken and discarded.

After a line that ended normally, the sequencer also waits. The first sample
beat without ``tuser`` in that state sets the sample error, and it and the
beats after it are discarded until a ``tuser``.

Coefficient alignment is lost at a pixel reset and at every abandoned line.
While it is lost, coefficient beats without ``tuser`` that are offered inside
a line, up to beat 0 of pass 1, are discarded, and the first beat with
``tuser`` is taken at beat 0 of pass 1 and restores the alignment. The frame
store offers a line's coefficient blocks only from that line's pass 1, with
the sample beats of their pass, so a line always takes its own coefficients.

6.4 Abandoned lines
-------------------

The output carries whole lines only, unless a pixel reset cuts a line that
is leaving (Section 7.2). A line abandoned before pass 31 gives no output. A
line abandoned in pass 31 is completed by the sequencer with filler pixels
for the beats that remain, one beat a cycle, and each filler leaves with
height 0 and confidence 0. Fillers issue no memory access. A beat with
``tuser`` that abandoned the line waits in the input slice, which takes one
more beat, until the last filler has been issued, and then starts the new
line.

Pixels of an abandoned line that are already in the pipeline complete their
memory writes and give no output, unless they belong to pass 31.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table. Uncertainty is 0.4 ns for setup
and 0.05 ns for hold in every mode. From release 3.0 the constraints take the
pixel clock period of the speed grade from ``PIX_CLK_PERIOD``: 11.111 ns at
90 MHz, the layout's own grade and the default, or 12.5 ns at 80 MHz. The
external delays stay the same in nanoseconds at both grades.

===========  ===========  ====================================  =======
Clock        Port         ``func``                              ``shift``
===========  ===========  ====================================  =======
``pix_clk``  ``pix_clk``  11.111 ns (90 MHz) or 12.5 ns         40 ns
                          (80 MHz)
``pclk``     ``pclk``     25 ns, asynchronous                   40 ns
===========  ===========  ====================================  =======

7.2 Resets
----------

Each reset is asserted asynchronously and released through
``psp_reset_synchronizer``, two stages of its own clock. Both clocks run
during a reset, and each reset must be held low for at least 75 ns (three
``pclk`` cycles), which covers both synchronizers and the configuration
handshake.

A pixel reset alone clears the sequencer, the pipeline's valid and tag
registers, the three slices, the pixel copies of the configuration and the
pixel side of the configuration crossing. It holds both ``tready`` outputs
low and keeps the APB registers. After it, both ``tready`` outputs stay low
until the configuration has been received again, at most 400 ns after the
later of the two resets ends. The line that was running gives no output, and
an output line that is leaving stops without its remaining beats and its
``m_height_tlast``. The beats in the input slices are dropped unchecked, so a
framing fault of a beat still there is not flagged.

An APB reset alone returns the registers to their reset values and clears
both ends of the event crossings. The pixel domain finishes its line on the
copies it holds. When the APB reset ends, the registers' reset values are
sent to the pixel domain and apply from the next line.

7.3 Crossings
-------------

The crossings are given in the following table. Each uses
``psp_synchronizer`` (two flip-flops) and is bounded by
``set_max_delay -ignore_clock_latency`` of one pixel period of the grade
(11.111 ns at 90 MHz, 12.5 ns at 80 MHz), in both modes, with
``set_false_path -hold``. The reset inputs take the same bound.

==================  ===========  ==============================================================
Crossing            Direction    Scheme
==================  ===========  ==============================================================
configuration       ``pclk`` to  held data (CTRL, RATIO, WEIGHT) with a request toggle and an
                    ``pix_clk``  acknowledge toggle
configuration need  ``pix_clk``  level, high from a pixel reset until the configuration arrives
                    to ``pclk``
line done           ``pix_clk``  event toggle with acknowledge
                    to ``pclk``
sample error        ``pix_clk``  event toggle with acknowledge
                    to ``pclk``
coefficient error   ``pix_clk``  event toggle with acknowledge
                    to ``pclk``
running             ``pix_clk``  level
                    to ``pclk``
pixel reset         ``pix_clk``  level, from the pixel reset synchronizer
                    to ``pclk``
APB reset           ``pclk`` to  ``presetn`` through a ``pix_clk`` reset synchronizer
                    ``pix_clk``
==================  ===========  ==============================================================

The APB side sends the configuration after every register write to CTRL,
RATIO or WEIGHT, after its own reset, and whenever the synchronized
configuration need is high and no transfer is in flight. The sender loads
the held data, then toggles the request, and loads no new data until the
acknowledge matches the request. While either domain is in reset, and for
three ``pix_clk`` cycles after the later release, the pixel side takes the
synchronized request as its reference without loading, so a reset never
creates a transfer.

An event in the pixel domain sets a pending flag. The toggle flips when a
flag is pending and the previous toggle has been acknowledged, so events
that come closer together than the handshake merge into one. Lines end at
least 256 cycles apart, so no line-done event is merged. Both ends of each
event crossing are reset by ``presetn`` only, the pixel side through the
``pix_clk`` copy of that reset, two ``pix_clk`` edges (three with a late
resolution) after ``presetn`` rises, so an event raised before then is not
counted. A pixel reset therefore creates no event and loses none that the
sequencer has raised.

7.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, the tester drives both clock pins at 25 MHz, every clock
gate of the registers is open and both resets are taken straight from their
pins. The memory clock gates are not opened (Section 5.2). Chains 0 to
6 hold the ``pix_clk`` flip-flops and chain 7 those on ``pclk``, so no chain
crosses clocks. Scan flip-flops are swapped in after the floorplan, and the
chains are stitched by location after the first global placement. No chain
ends on a synchronizer's first stage.

The limits budget the scan ports at 10 ns outside in ``func`` as in
``shift``. At 11.111 ns a 10 ns input delay, 0.4 ns of uncertainty and a
scan flip-flop's 0.92 ns scan-data setup at ss exceed the period with no wire
at all, and the scan outputs of release 2.0 would miss by about 0.5 ns.
From release 3.0 the functional constraints therefore take out the setup
checks from every scan input and to every scan output, with these reasons.
In ``func`` ``scan_en`` is held at 0, so a scan input reaches only the scan
data pin of its chain head, which the flip-flop's multiplexer leaves
unobserved, and a scan output carries the state of its chain's tail, which
the tester reads only in ``shift``. The budgets stay as the limits give
them, ``shift`` times the scan ports' setup as before, and hold is timed in
both modes. Dedicated registers at the scan ports were the other way; they
would add eight flip-flops to the chains and change the scan shift test for
no functional gain, so they were not taken.

The reasons are proved on the layout's netlist by the project's scan-port
check: through buffers, inverters and delay cells, and with antenna diodes
left out, each scan input reaches exactly one pin, the scan data pin of a
scan flip-flop; that head's scan enable comes from ``scan_en`` alone, with an
even number of inversions; and from the head, each flip-flop's output reaches
the scan data pin of exactly one further scan flip-flop, whose scan enable
comes from ``scan_en`` alone, until the walk ends at the scan output of the
same number. The check runs on the routed netlist in every sign-off and on
the placed one in CI, and fails on a chain head whose scan enable is taken
from its own data net (``scan_enable_from_logic``).

8. Floorplan and clocking
=========================

8.1 Size
--------

The block owner's request estimated about 37,000 placed cells. The first
synthesis of the full RTL (Run 001) gave 19,934 cells at 12 arctangent
iterations, 22,071 at 16 and 23,023 at 18, so no count in the allowed range
of 12 to 18 comes near the estimate. The planned size is therefore corrected
to 26,400 placed cells at ``ATAN_ITERATIONS`` = 18, the count of the first
layout that the sign-off command passed: 22,777 synthesized cells of the frozen RTL, with the port
buffers, the clock trees, tie cells and the buffers of slew and hold repair
added in layout (Run 011). Taps and fill cells are not counted. The
specification's limits hold 53,000 cells, twice the corrected size, as the
planned size that bounds synthesis, and the design is neither padded nor
cut to meet a figure.

From release 3.0 the planned size follows the 3.0 netlist: 28,217 placed
cells and 480 spare cells (Run 032), 7% over the 26,400 above. The reason is
faster arithmetic, which synthesis gives the arctangent, height, unwrapper,
fusion, divider and accumulator units at the 90 MHz grade's period of
11.111 ns (Section 4.4), with no rank moved and the RTL unchanged. The
cells' area grows by 5,703 um2 at placement (Section 8.2). Release 3.1,
synthesized again under the constraints that time the memory reads at their
measured access (Section 5.5), places 28,034 cells and the same 480 spares
(Run 037).

8.2 Outline
-----------

The core is a 1.6:1 rectangle with the long side south, sized so that
standard cells fill 45% of the core area less the macro area. A turned macro
is 397.5 um wide and 479.78 um tall, so the eight macros take 1,525,700 um2.
The cell area is read from the synthesized netlist, with the growth of the
scan flip-flops and of placement added, and was 276,018 um2 at the first
full placement. The core area is then 276,018 / 0.45 + 1,525,700 =
2,139,073 um2, and the core is 1,850.1 x 1,156.0 um (the plan's estimate of
400,000 um2 gave 1,966 x 1,229 um). The RTL was frozen at commit
``b285cf9``, and the outline with it: a core of 1,850.6 x 1,156.0 um
(2,139,270 um2) and a die of 1,860.7 x 1,166.9 um (2,171,214 um2). The
layout of release 1.0 holds 290,297 um2 of standard cells in that outline
(Run 018), and that of release 1.1 holds 294,226 um2, of which 3,844 um2
are spare cells (Run 027).

Release 3.0 keeps the outline, so the faster arithmetic of the 90 MHz grade
has an area budget of 15,500 um2 over release 2.0. The floorplan check
measures the standard cells without taps and fill against the core less the
macros (613,570 um2), within 45 plus or minus 2.5%. At placement, where
release 2.0 had 275,953 um2 (45.0%), release 3.0 has 281,656 um2 (45.9%,
5,703 um2 more), spares and the repairs of placement included. The same
measure on the final layouts, with the clock tree, hold buffers, antenna
diodes and the sizing after the tree, gives 296,090 um2 (48.3%) for
release 2.0 and 309,093 um2 (50.4%) for release 3.0, 13,003 um2 more, so
the budget holds at both stages (Run 031). Of the growth after placement,
about 7,000 um2 comes from the sizing of the repair at global route, which
sizes all cells together when an end lies within its margin. The budget's
bound of about 291,400 um2 is held as a difference from release 2.0:
read as an absolute bound on the final layout, release 2.0 itself
(296,090 um2) would be over it. Release 3.1 has 281,384 um2 (45.9%) at
placement and 299,318 um2 (48.8%) on the final layout, 5,431 and 3,228 um2
over release 2.0 (Run 037).

8.3 Macros
----------

The macros stand in four columns of two below a north margin of about
20 um, with a gap of about 30 um inside each column. Both are adjusted by a
few tenths of a micron so that every macro's ring stripes lie under a met5
strap pair (Section 8.5). The outer columns stand flush with the core's west
and east edges, and the width left beside the four columns is split between
the two lane channels and the center channel as 118 to 100, because the lane
channels face 252 memory pins and the center channel 168. The widths across
the core are given in the following table, from west to east. Lane 1 is the
mirror image of lane 0. The east column is set from the east edge and
rounded down to the site grid, so it stands 0.4 um inside that edge and the
lane 1 channel is half a micron narrower than lane 0's (Run 013).

=========================  =========
Part                       Width, um
=========================  =========
lane 0 outer column        397.5
lane 0 channel             91.5
lane 0 inner column        397.5
center channel             77.7
lane 1 inner column        397.5
lane 1 channel             91.0
lane 1 outer column        397.5
east edge                  0.4
total                      1,850.6
=========================  =========

Global placement keeps out of three kinds of area, which the legalizer may
still use for the cells that it moves. The mouths of the channels, 25 um
above and below the lower memories' south edge, keep room for the wires that
turn into the south band. The 30 um gap inside each column is closed by
memories on both long sides, and the north margin above each column carries
the upper memories' address and select pins to the channels, so both are
kept for wires.

The outer column holds the one-port memories, coefficients above phase, with
their port-0 side facing the lane channel. Their port 1 is tied off, and its
two inputs on the outer side (``clk1``, ``addr1[0]``) are reached through the
5 um between the core and die edges. The inner column holds the
two-port memories, weighted sums above sine and cosine sums, with the write
side facing the lane channel and the read side the center channel. The
columns take 22.1 + 2 x 479.78 + 30.2 = 1,011.8 um from the north edge,
which leaves a south band of 144.2 um across the full width.

The data flow follows the floorplan. Samples enter at the center of the south
edge and are summed under the sine and cosine memory. The arctangent runs in
the south band and the center channel, writes and reads the phase memory from
the lane channel, and passes up that channel through the unwrapper and the
height stage. It then comes down through fusion and the divider to the height
pins. The sequencer sits at the center of the south band and the APB
registers in its south-west corner.

8.4 Pins
--------

The south edge carries the 158 stream pins in the stripe fabric's bit order,
which is the pin order of the block. The west edge carries the APB, ``irq``
and scan pins, 102 in all, beside the south band. The order is given in the
Integration Notes, Section 2.

8.5 Power grid
--------------

Signals and clocks use met1 to met4, and met5 carries supply only. The grid
has met1 rails, met4 straps over the standard-cell area and met5 straps
across the whole block. The met5 straps are the SoC grid's straps over the
block and the block's supply pins, and the IR drop is counted from them. An
SRAM's supply ring can be reached only from met5, because obstructions fence
its met4 stripes on every other side. On a turned macro those stripes run
east to west, parallel to met5. The met5 straps therefore come in VGND and
VPWR pairs 1.66 um apart, and every macro is placed at a height where its
lower ring stripes lie fully under one pair. The column pitch is a multiple
of the strap pitch.

8.6 Clock tree
--------------

The ``pix_clk`` tree is built from the floorplan. Its root stands at the
pin in the middle of the south edge and drives five arms with double
spacing, one at the foot of each channel and one on each side of the band.
The sinks above the band belong to the nearest channel, cut into six taps
along its length, and the band is cut into three taps under each column.
Each clock gate of the registers is placed at the mean place of its
registers and hangs on its tap, and the nine gates whose registers span a
whole lane (the tag gates among them) hang on the root net. Arms, taps and
gates are balanced at the slow corner with delay cells, and each memory
clock pin is aimed 0.25 ns ahead of the mean of its capture registers. The
tag gates, with 299 and 460 registers over a whole lane, set the insertion
delay (Run 014).

From release 2.0 each memory clock gate stands beside its macro clock pin
(Section 5.2) and takes the pin's place in the tree. The tree places the
gate on the first free sites outside the halo at the pin, 10 to 11 um from
it, and fixes it there. A gate whose one sink
is a macro clock pin hangs on the tap that the pin used and is taken as that
memory's unit. The pin keeps its aim, and the delay cells stand ahead of the
gate, which drives its pin alone. Four gates (``u_pm_mem`` port 0 and
``u_sc_mem`` port 1 of each lane) stand about 4 um above the channel mouths,
where each adds one cell and one enable net. Over the same ten
placement draws as release 1.1, the mean usage of the mouths at the first
global route is 55.9, 60.4 and 50.6% against 56.2, 59.7 and 52.8%, the
tightest area reads 119.6% against 118.2% and the share of the die over
100% 2.3% against 3.2%. The differences lie within the spread of the draws
(Run 028). Gates fixed beside their pins before
placement drew the enable logic towards the mouths and raised the centre
mouth to 62.4%, so the tree places them.

Release 3.0 places about 2% more cell area in the same outline (Section
8.2). Over the same ten placement draws as release 2.0, the mean usage of
the mouths at the first global route is 55.1, 61.8 and 52.0% against 55.9,
60.4 and 50.6%, the tightest area reads 122.9% against 119.6%, and the share
of the die over 100% is 3.3% against 2.3% (Run 031). The lane 0 mouth is
lower; the centre and lane 1 mouths and the tightest area are higher by
about one standard error of the paired differences (1.4, 1.7 and 2.2
points), and the share over 100% by 1.6 standard errors (0.6 points), so
the mouths are not shown to be no worse than in release 2.0. A synthesis
aimed 5% less tightly, with 1,300 um2 less cell area, did not lower them
(lane 1 53.7%, tightest 124.2%, die over 100% 3.1%) and left one draw
0.95 ns short at global route, so it was not taken. The global routes of
the ten draws end with 0 to 5 tracks of overflow (13 in all), as those of
release 2.0 do (0 to 5, 12 in all), and the flow's own draw with none.

SRAM clock pins may arrive up to 0.5 ns before the capture registers, which
helps the half-period reads. More would run into the macro model's output
hold of 1 ns after the rising edge, which its Liberty does not time, so the
project's clock check measures this lead at the slow and fast corners. From
release 2.0 the check also holds the lead to at least 0.15 ns at the slow
corner, because a tree that pads a memory clock gate like a register group
leaves a lead near zero that the upper bound alone would pass. In release 2.0
the lead is 0.220 to 0.377 ns at ss and at most 0.142 ns at ff (Run 030).

The tree is balanced on placement estimates. Once routed, the units in the
channels arrive up to 0.12 ns later than the estimate, while those in the
south band arrive as estimated, so release 1.1 ended with 0.345 ns of skew
at ss. From release 2.0 the ECO stage measures every clock gate and register
group on the extracted wires of the slow corner after detailed routing. A
unit whose earliest register starts more than 0.22 ns before the latest
register of ``pix_clk`` gets the shortest delay chain that lifts it within
that spread, as long as its own latest register stays below the clock's, and
the chains are routed incrementally. A memory clock gate whose capture
registers are lifted gets a chain too when its lead comes within 0.1 ns of
the 0.5 ns limit. In release 2.0, 38 register groups are trimmed with one
cell each, and the skew at ss is 0.227 ns (0.340 ns before the trim, Run
028).

Release 3.0 leaves the trim out. Skew is a means and not a target, and at
90 MHz the trimmed layout had the same worst setup slack at ss as the
untrimmed one (+1.031 ns in both) and 0.05 ns less hold at ff (+0.051
against +0.102 ns), so the routed tree stands as built (Run 031). Its
insertion delay at ss is 3.1 ns, as in release 2.0. The sign-off's
``clock_skew_ns`` and the project's clock check measure skew differently:
the sign-off's figure reads 0.394 ns for release 3.0 (0.303 ns in release
2.0), and the project's check, the spread of the register arrivals, gives
0.267 ns at ss (0.227 ns in release 2.0 with its trim, Run 032). The tree
of release 3.1, built by the same script on its own placement, has an
insertion delay of 2.8 ns at ss, 0.285 ns by the sign-off's figure and
0.244 ns by the project's check, and memory clock leads of 0.176 to
0.291 ns at ss (Run 037).

8.7 Spare cells
---------------

From release 1.1 the block carries spare cells, so that a functional fix
after the base layers are made can be wired in metal alone. The spares stand
in groups, and each group can build a typical fix of a few gates and one
register. A group holds the cells in the following table, 120.1 um2 in two
rows of about 23 and 27 um.

==============================  =====  =============================================
Cell                            Count  Use
==============================  =====  =============================================
``sky130_fd_sc_hd__inv_2``      2      inversion
``sky130_fd_sc_hd__nand2_2``    2      gates, decodes
``sky130_fd_sc_hd__nor2_2``     2      gates, decodes
``sky130_fd_sc_hd__a21oi_2``    1      and-or term
``sky130_fd_sc_hd__o21ai_2``    1      or-and term
``sky130_fd_sc_hd__mux2_2``     1      select, enable into a register
``sky130_fd_sc_hd__xor2_2``     1      parity, compare
``sky130_fd_sc_hd__buf_4``      1      driving a longer net
``sky130_fd_sc_hd__dfrtp_2``    1      one register bit with reset
``sky130_fd_sc_hd__diode_2``    2      antenna repair of the new nets
``sky130_fd_sc_hd__conb_1``     1      the group's tie cell
==============================  =====  =============================================

The drive-2 cells can drive a net across a channel without a buffer, and
the diodes are there because a repair diode cannot be added once the base
layers are fixed, while a new net into a small gate input can break the
met1 antenna ratio at about 70 um. Every input of a spare is tied low by the
group's own tie cell, every output is left open and the diodes are not
connected, so no spare switches, loads a clock tree or joins a scan chain.
The tie cell keeps one free site on each side, as the placement padding of
every tie cell does.

There are 32 groups (480 cells, 3,844 um2, 1.4% of the other standard
cells). They are created and fixed after the tie repair of placement, since
that repair would give every tied pin a tie cell of its own, and before
detailed placement, which moves the other cells out of their way. The
groups of a unit split its registers, as the layout places them, into equal
shares along the longer side of their box, and each group stands at the
nearest free place to the median point of its share. A place must lie at
least 10 um clear of every channel mouth, column gap, north margin and
memory halo, and cells that it covers count against it. The units and their
groups are given in the following table.

==================================  ======  ================================================
Registers                           Groups  Where they stand
==================================  ======  ================================================
APB registers                       1       south-west corner of the band
crossings and reset synchronizers   1       beside the APB registers
sequencer                           2       west and center of the band
accumulator, each lane              1       lane 0 in the center channel, lane 1 in the band
arctangent, each lane               3       south band
unwrapper, each lane                2       lower halves of the lane channels
phase to height, each lane          2       upper halves of the lane channels
fusion and divider, each lane       2       middle of the lane channels
capture registers, each memory      1       beside the memory's data pins in its channel
==================================  ======  ================================================

The plan put the memory capture registers, the unwrapper and the height
stage in the upper halves of the channels. The layout places the height
stage and the captures of the upper memories there, but the unwrapper and
the captures of the lower memories stand in the lower halves, above the
channel mouths, and their groups stand beside them. Every group lies within
28 um of its target in release 1.1 (Run 025). Release 2.0 places the
groups again by the same query on its own placement, each within 28.9 um
of its target (Run 028). The spare cells are
counted apart from the function's placed cells, which they neither pad nor
replace.

9. Budgets
==========

The timing budgets at ss, 1.60 V, 100 C with 5% OCV, the SRAM's read
access measured at ss (Section 5.5) and scan flip-flops in place are given
in the following table, at both speed grades. The external delays are the
same in nanoseconds at both.

=================================  =========================  =========================
Path                               80 MHz                     90 MHz
=================================  =========================  =========================
register to register, ``pix_clk``  12.5 ns less 0.4 ns        11.111 ns less 0.4 ns
                                   uncertainty and derates    uncertainty and derates
SRAM read to capture register      6.25 ns, the low phase,    5.556 ns, the low phase,
                                   less an access of 4.33 ns  less the same access
                                   (Section 5.5)
sample and coefficient inputs      5.0 ns outside, a buffer   the same; 5.7 ns inside
                                   and the slice register
                                   inside
height outputs                     6.0 ns outside, slice      the same; 4.7 ns inside
                                   register and one output
                                   buffer
``m_height_tready``                6.0 ns outside, into the   the same
                                   slice and the advance
                                   register
``s_*_tready`` outputs             5.0 ns outside, from a     the same
                                   register
APB inputs and outputs             10 ns outside each way of  the same (``pclk`` stays
                                   25 ns, registered both     40 MHz)
                                   ways
scan ports in ``shift``            10 ns outside each way of  the same
                                   40 ns
scan ports in ``func``             10 ns outside; setup not   the same
                                   timed (Section 7.4), hold
                                   timed
crossings and reset inputs         at most 12.5 ns            at most 11.111 ns
memory clock gate enable           12.5 ns from the issue     11.111 ns, the same way
                                   registers to the gate,
                                   less its setup, 0.4 ns
                                   uncertainty and derates.
                                   No timing exception.
=================================  =========================  =========================

The memory reads are timed with the access measured at ss on the macro's
transistor netlist (Section 5.5). The other memory figures rest on the
typical-only view of the macro, and all are estimates. With that access, at
90 MHz the memory reads keep 0.331 ns of slack at ss in the sign-off's
timing and the memory clock gate enables 3.643 ns, against
1.026 and 5.032 ns at 80 MHz (Run 037). With the macro's own read data
edge the reads keep 0.085 ns at 90 MHz and 0.780 ns at 80 MHz (Section 5.5,
Run 038), so they need a low phase of ``pix_clk`` of at least 5.47 ns at
both grades (Integration Notes, Section 3). With the access of the macro's
extracted layout (Section 5.5) they miss by 4.24 ns at 80 MHz and 4.93 ns
at 90 MHz, and would need a low phase of about 10.5 ns: the memory reads
are not shown to meet ss at either grade.

Power is planned at 32 mW for the SRAMs (4 mW each) and about 30 mW of logic
at the typical corner. Static IR drop must stay within 3% on each rail. The
power goals of release 3.0 at both grades are given in Section 5.4.

10. Reference build
===================

Kit content stands only in the memory and clock-gate wrappers (``rtl/sky130``
and ``rtl/ihp``) and in the constraints. On IHP the memory wrappers map to
RM_IHPSG13_2P_256x32_c2_bm_bist and the clock gate to sg13g2_slgcp_1, so
the reference carries the same twelve memory clock gates. The IHP
reference is synthesized at the 80 MHz grade's clocks, proved equal to the
RTL and simulated on the sustained workload. The comparison is functional,
so one reference serves both grades of release 3.0. Its height stream must equal that of the
routed sky130 netlist bit for bit.

11. Verification
================

11.1 Bench runs
---------------

The self-checking testbench drives the ports alone and compares every height
beat with the reference model. Each run is named by its ``+test`` plusarg.
Every run checks the latency of 44 cycles on every beat while the output is
not stalled, 256 beats and one ``tlast`` a line, the AXI4-Stream rules on
every port, the APB rules, every register read and every memory access. All
runs but ``register_events`` also read the registers in the background. The
runs are given in the following table.

=====================  =======================================================================
Run                    Content
=====================  =======================================================================
``workload``           back-to-back lines of random samples and coefficients, with dark and
                       clipped pixels; prints ``FIGURE line_cycles`` and
                       ``FIGURE latency_cycles`` and gives the activity for power
``stalls``             random stalls on all three streams, then an output stall at every
                       beat of pass 31
``framing``            every framing fault of the Interface, Section 2.1, in several passes
                       and in pass 31, an early ``tuser``, a short coefficient block and both
                       errors on one beat
``coef_faults``        a coefficient fault and a pixel reset in each view, and a line
                       abandoned in pass 0, each followed by a checked line
``reset_alone``        each reset alone and both together at 75 ns in mid-traffic, from a
                       random start state, with an access in the first cycle after each
``reset_events``       resets after an odd and an even number of line ends, and a pixel
                       reset just before and just after each kind of event
``register_events``    IRQ_STATUS and LINE_COUNT accesses at the edge of an event and one
                       edge either side, the edge predicted from each line's end, and
                       bursts of two and of six sample errors inside one handshake
``config_resets``      a reset in each of the twelve ``pclk`` cycles after a configuration
                       write
``config_timing``      the register map, RATIO and WEIGHT written in pass 31 and in pass 0,
                       and ENABLE cleared during a line
=====================  =======================================================================

The memory model of the testbench asserts that no word is read and written
in one cycle and that no byte is read before it has been written. From
release 2.0 the wrapper's own assertion is the check of the first rule
(Section 5.3). The memory model also holds every port of the eight memories
to the schedule of Sections 2 and 5. For each pixel that the sequencer
takes, the testbench queues the accesses that its pass owes to the memories
of its lane: the address, the byte mask of each write, and the data that the
model gives for each write to the sums, phase and coefficient memories. Each
macro takes the next entry at every access, so an access that is not due
fails the run at once, and one that was never made fails it at the end.
Fillers and discarded beats owe no access, and a pixel reset drops what the
pixels in flight owe. A line that used the data of an earlier line would
differ from the model, because every line carries new random data.

Every APB read is compared with the register model of the testbench.
IRQ_STATUS, STATUS and LINE_COUNT follow the pixel domain through the
crossings, so each change has a window in which either value is accepted.
A line-done event is timed at the transfer of its ``m_height_tlast`` beat. A
framing event is timed at the edge at which the sequencer takes its beat
from the input slice, one cycle after its transfer, or after the output
stall that holds it there. A line runs from its first beat to its last beat,
or to the beat that abandons it. The windows are given in the following
table.

==========================  ===============  ==================================================
Change                      Window           Reason
==========================  ===============  ==================================================
event in IRQ_STATUS,        25 to 300 ns     at least the second synchronizer stage, at most
STATUS and LINE_COUNT       after its edge   its own crossing and one wait for the acknowledge
                                             of the toggle in flight
STATUS.RUNNING              150 ns after     four ``pix_clk`` cycles to the sequencer, four
                            each edge        ``pclk`` cycles of synchronizer and sampling
STATUS.PIXEL_RESET          150 ns after     the same, from each edge of ``pix_rst_n``
                            each edge
==========================  ===============  ==================================================

The RUNNING window is longer where a line start waits for ENABLE to be
received, for fillers or behind an output stall. A line that ends in
fillers reads 1 until the last filler has been issued (Interface,
Section 3.2). The sequencer issues at most one filler a cycle, so the bench
requires RUNNING to read 1 from the abandoning beat until one cycle less
than the fillers have passed, unless a pixel reset comes first, and it reads
STATUS half-way through the fillers of each line abandoned in pass 31 in
``framing``. Both STATUS levels may read either value for 150 ns after an
APB reset, when their synchronizers restart.

The model follows Section 7.3 for events: an event that comes while a
toggle is unacknowledged is sent after the acknowledge, and the events that
come while it waits merge with it. Merged events therefore set their bit
inside the window of the last of them, so a clear after that window leaves
the bit clear, while a crossing that sent each event alone would set it
again. ``register_events`` checks this with six sample errors on
consecutive beats. Framing faults are sent only while the output is not
stalled, because the sequencer stops behind a stall and would move the
event out of its window.

From release 3.0 the ``register_events`` run predicts, for each line, the
``pclk`` edge at which its line-done event sets IRQ_STATUS and LINE_COUNT
from the time at which that line ends. The event crosses by the toggle
crossing of Section 7.3, so it reaches the registers at the first ``pclk``
edge at least a fixed delay after the line's last beat, whatever the phase
of the two clocks. The run learns that delay as an interval of time from the
rise of ``irq`` on every line, and predicts the ``irq`` rise of a line, and
two edges before it the event edge, as the one edge that every delay in the
interval gives for the time at which the line ends. Each line after the
first is held for 0 to 63 cycles in pass 16: the second where a ``pclk``
edge splits the interval learned on the first most evenly, and each of the
six tested lines where its prediction keeps the widest margin from the
edges on either side. The run checks that each line ends at its predicted
``pix_clk`` edge and that ``irq`` rises at the predicted ``pclk`` edge, and,
on the first two lines, that LINE_COUNT takes the event at the edge at which
IRQ_STATUS does (Interface, Section 3.2), from reads two edges apart. On the
six tested lines it writes LINE_DONE of IRQ_STATUS one edge before, at and
one edge after the event edge, and LINE_COUNT in the same way, as in release
2.0. No line needs to end at a given ``pclk`` phase. The release 2.0 run
learned the event edge as a count of ``pclk`` edges on two lines and
expected it at the same count on six more, which holds only while lines end
at one phase, that is at 12.5 ns alone; at 11.111 ns it failed at every
``pclk`` phase tried (Run 032).

The run passes on the RTL at eight ``pclk`` phases at 11.111 ns, three at
12.5 ns and three at 11.765 ns (85 MHz) (``make event-sweep``; one phase at
each period in ``make test``), and at both grades in the sign-off, on the
RTL and on both netlists (Run 033). Two planted faults of the event path
fail it at both grades, in the sign-off and in ``make event-faults``:
IRQ_STATUS taking the line-done event one ``pclk`` edge after LINE_COUNT
(``line_done_status_late``), which the release 2.0 run passed, since it
learned the two registers' edges apart, and a clear that wins over the event
on the same edge (``status_clear_wins``). Because the run learns the delay,
it cannot see a crossing that takes the event one ``pclk`` edge later in
both registers: the event window above bounds that delay, and Section 7.3
gives the crossing.

Every mutant of the sign-off command's draw is caught (Run 015). The three
that survived before changed only memory accesses that no port shows: a
filler pixel's phase and coefficient reads and a second write of a
coefficient word on an empty slot. The schedule check catches each of them.

11.2 Other checks
-----------------

The project's own checks cover what the sign-off command does not measure.
They are given in the following table.

=====================  =======================================================================
Check                  Content
=====================  =======================================================================
scan shift             a pattern shifted through each of the eight chains of the layout's
                       netlist, checked for length and content at ``scan_out``
scan ports             from release 3.0, the proof behind the functional mode's scan port
                       exceptions on the layout's netlist (Section 7.4)
register events        from release 3.0, the bench's ``register_events`` run on the RTL at
                       14 pairs of pixel period and ``pclk`` phase, and on two planted
                       faults of the event path at both grades, where it must fail
                       (Section 11.1)
four-state reset       the RTL in four states, with no control output unknown after either
                       reset
IHP comparison         the bench's ``workload`` run on the routed sky130 netlist, once as it
                       stands and once with WEIGHT at its reset value, with the IHP netlist
                       fed from the same ports, every output but ``scan_out`` equal in
                       every cycle and all 1,024 height beats compared in each
floorplan              utilization, keep-outs, pin sides and order, macro orientation and
                       legality, supply pins, chains and routing layers of the placed design,
                       and the spare groups: count and mix, fixed places clear of every
                       blockage and halo, inputs on their own tie net, outputs open, none
                       on a chain or clock
ECO stage              a metal-only change stops when a cell moves or is added, and names
                       the net where the router mended an antenna violation with new cells
clocks                 skew and insertion delay at every corner and mode, and the SRAM clock
                       lead on the capture registers, at most 0.5 ns at ss and ff and, from
                       release 2.0, at least 0.15 ns at ss, and each SRAM clock pin driven
                       by a clock gate of its own within 20 um
memory gates           the gate area behind each SRAM input in the kit's transistor netlist
                       of the macro, at least the 0.06 um2 that the layout's abstract gives
                       the antenna check
supply current         every segment and via of the supply grid, from the sign-off's IR drop
                       analysis, within its average current limit in the technology LEF, at
                       its layer's minimum width and one cut a via
=====================  =======================================================================

Each of these checks is seen to fail on a bad input of its own, planted by
the sign-off command in a copy of the project (Run 017; the memory gate
check, Run 024; the spare groups and the ECO stage, Run 026 and Run 027; the
clock check's lower bound, on a tree built without the memory clock lead,
Run 030). The supply current check is seen to fail in every ``make test``,
on a case with a via over its limit. So is the listed check, by which
``make signoff`` runs a check whose miss stands as a row of the project's
own in ``signoff/pending``: on a failure that no row lists, on a pass while
its row stands and on a check that stops short of its verdicts. The bench's hold on STATUS.RUNNING
through fillers is planted the same way: RUNNING taken from the line state
alone fails ``framing`` (Run 022). So are the wrapper assertions of
Section 5.3. A port-1 gate enable one cycle late in the sine and cosine
memories (``memory_gate_enable_late``), and a read of the sums memory at the
address being written in that cycle (``read_meets_write``), each fail the
bench (Run 030). A chain head whose scan enable is taken from its own data
net fails the scan-port check (``scan_enable_from_logic``, Run 032). The
two faults of the line-done event path fail ``register_events`` at both
grades (Section 11.1, Run 033). The IHP
comparison repeats the workload with WEIGHT at its
reset value, since a random SHIFT of 11 keeps every confidence under 128,
and it reports the height bits that never change in the compared beats. None
stays fixed (Run 020).
