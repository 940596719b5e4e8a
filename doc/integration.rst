=====================================
Montijo-PSP integration notes
=====================================

1. Design
=========

Montijo-PSP is the fringe height engine of one 512-column stripe. On sky130
it is one flat hard block, ``montijo_psp``, built from sky130_fd_sc_hd cells
and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. The block keeps the
ports, pin order and latency of the IHP SG13G2 part, so the stripe fabric
connects to it unchanged. What each port carries is given in the Interface,
Section 1. From release 3.0 one layout serves two speed grades of the pixel
clock, 90 MHz and 80 MHz, each with a sign-off of its own (Specification,
Section 4.4). The chip picks the grade by the clock it drives and by the
grade's constraints and Liberty figures; nothing in the block changes.
Release 3.1 (layout commit ``11dbb7d``, RTL of ``911e9d9``) is the current
release. It is release 3.0 with every memory read timed at the access
simulated on the macro's transistor netlist at the slow corner,
synthesized and laid out again. The sign-off command passes it at both
grades (Runs 037 to 039), but it is not signed off: on the access of the
macro's extracted layout the memory reads miss at ss at both grades, the
row that ``signoff/pending`` lists (Section 9.2). Where figures of an earlier release stand beside those
of the current one, they are for comparison. Every release, with the commit
to rebuild it from and its figures, is given in Section 9.

The main physical figures are given in the following table.

=========================  =================================================
Figure                     Value
=========================  =================================================
Die                        1,860.70 x 1,166.88 um, long side south
Core                       1,850.58 x 1,156.00 um, offset 5.06, 5.44 um
Signal and clock routing   met1 to met4
Supply pins                VPWR and VGND straps on met5
Signal pins                158 on the south edge (met2), 102 on the west
                           edge (met3)
=========================  =================================================

2. Ports and pin order
======================

The south edge carries the three streams, the pixel clock and its reset in
the stripe fabric's bit order. The west edge carries APB, ``irq`` and scan
beside the south band. South pins stand on met2 at a pitch of 11.04 um,
starting at x = 63.71 um. West pins stand on met3 at a pitch of 1.36 um,
from y = 9.18 um to y = 146.54 um, all beside the south band.

The pin groups are given in the following table, in rising coordinate (west
to east on the south edge, south to north on the west edge). Within a group
the bits rise with the coordinate.

=====  ========================================================  ====  =====
Edge   Group                                                     Dir   Count
=====  ========================================================  ====  =====
south  ``s_coef_tdata[0]`` to ``[31]``                           in    32
south  ``m_height_tdata[0]`` to ``[23]``                         out   24
south  ``s_sample_tdata[0]`` to ``[15]``                         in    16
south  ``s_coef_tvalid``, ``s_coef_tready``,                     both  14
       ``s_coef_tlast``, ``s_coef_tuser``,
       ``s_sample_tvalid``, ``s_sample_tready``,
       ``s_sample_tlast``, ``s_sample_tuser``,
       ``pix_rst_n``, ``pix_clk``, ``m_height_tuser``,
       ``m_height_tlast``, ``m_height_tready``,
       ``m_height_tvalid``
south  ``s_sample_tdata[16]`` to ``[31]``                        in    16
south  ``m_height_tdata[24]`` to ``[47]``                        out   24
south  ``s_coef_tdata[32]`` to ``[63]``                          in    32
west   ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``  in    5
west   ``paddr[0]`` to ``[11]``                                  in    12
west   ``pwdata[0]`` to ``[31]``                                 in    32
west   ``prdata[0]`` to ``[31]``                                 out   32
west   ``pready``, ``pslverr``, ``irq``                          out   3
west   ``scan_en``, ``test_mode``                                in    2
west   ``scan_in[0]`` to ``[7]``                                 in    8
west   ``scan_out[0]`` to ``[7]``                                out   8
=====  ========================================================  ====  =====

The pin file ``montijo_psp.pins`` lists every pin on a line of its own in
the same order, after a line ``edge south`` or ``edge west``. The floorplan
reads this file, so it is the reference for the order.

3. Clocks, resets and modes
===========================

The clock and reset pins are given in the following table. The two clocks
are asynchronous to each other, and every path between them inside the
block ends at a synchronizer.

=============  ============================  ===========  ===========
Pin            Use                           ``func``     ``shift``
=============  ============================  ===========  ===========
``pix_clk``    pixel clock, streams          90 or 80     25 MHz
                                             MHz
``pclk``       APB clock                     40 MHz       25 MHz
``pix_rst_n``  pixel reset, active low       any time     held high
``presetn``    APB reset, active low         any time     held high
``scan_en``    scan shift enable             held low     held high
``test_mode``  register clock gates open,    held low     held high
               resets taken straight from
               the pins
=============  ============================  ===========  ===========

Every memory read takes the low phase of ``pix_clk``: the macro returns
the word after the falling edge at its clock pin, and the capture register
takes it at the next rising edge (Specification, Section 5.5). On the
access of the macro's transistor netlist, the low time of ``pix_clk`` at the
block's pin must therefore be at least 5.47 ns at both grades, so the high time may be at most 5.64 ns at 90 MHz (50.8% of
the period) and 7.03 ns at 80 MHz (56.2%). This is the half period less the
slack of the worst read at ss with the macro's own read data edge, 0.085 ns
at 90 MHz and 0.780 ns at 80 MHz (``make check-sram-edges``, Run 038), with
the constraints' 0.4 ns of setup uncertainty kept. The sign-off, which
takes the view's sharp edge, gives 0.331 and 1.026 ns (Run 037), that is a
low time of 5.23 ns. Both rest on the access of the macro's transistor
netlist. The macro's extracted layout reads in 7.6 to 7.9 ns at ss, and on
that figure the reads would need a low time of about 10.5 ns, which leaves
no high time at 90 MHz and 2.0 ns at 80 MHz: the memory reads are not shown
to meet ss at either grade (Specification, Section 5.5; ``signoff/pending``).

Each reset is asserted asynchronously and released through two flip-flops
of its own clock. A reset must be held low for at least 75 ns, and both
clocks must run during it. Either reset may be applied alone, as the
Interface, Section 5 describes. In ``shift`` the tester drives both clock
pins, and chains 0 to 6 shift on ``pix_clk`` and chain 7 on ``pclk``.

The ``pix_clk`` tree starts at the pin in the middle of the south edge.
From release 2.0 every macro clock pin in use is driven by a clock gate of
its own inside the block, which passes only the edges that carry an access
of its port (Specification, Section 5.2). The chip sees no new port, pin or
clock, and ``test_mode`` does not open these gates.

The block's insertion delay, the mean clock arrival at its registers, is
given in the following table from the release 3.1 sign-off (Run 037), with
release 3.0 (Run 034) beside it. It is the same at both grades.
The stripe fabric balances its own clock against these figures, and the port
budgets of Section 5 count from the same mean arrival. The Liberty views of
Section 6 carry the latency and the checks at each pin.

==============  ===============  ===============  ===============  ===============
Corner          ``pix_clk``, ns  ``pclk``, ns     ``pix_clk``, ns  ``pclk``, ns
                release 3.1      release 3.1      release 3.0      release 3.0
==============  ===============  ===============  ===============  ===============
ss_100C_1v60    2.826            1.369            3.107            1.759
tt_025C_1v80    1.550            0.764            1.703            0.981
ff_n40C_1v95    1.019            0.513            1.120            0.649
==============  ===============  ===============  ===============  ===============

In release 3.1 the ``pix_clk`` insertion delay is 0.28 ns shorter at ss
than in release 3.0 and the ``pclk`` one 0.39 ns shorter, from the new
placement. The ``pix_clk`` registers at the ports sit within 0.143 ns of
the mean at ss, the clock slew at every register is at most 108.7 ps at
tt, the project's clock check gives a spread of the ``pix_clk`` register
arrivals of 0.244 ns at ss, and the sign-off's ``clock_skew_ns`` reads
0.285 ns (Run 037).

In release 3.0 the ``pclk`` insertion delay is 0.58 ns longer at ss than in
release 2.0: the placement of release 3.0 spread the 169 ``pclk`` registers
over a wider area, and the tree's wire doubled (5.6 mm against 2.8 mm), so
the tree has four levels everywhere. The ``pix_clk`` registers at the ports
sit within 0.127 ns of the mean at ss, the clock slew at every register is
at most 109.9 ps at tt, and the project's clock check gives a spread of the
``pix_clk`` register arrivals of 0.267 ns at ss (0.227 ns in release 2.0,
with its clock trim). The sign-off's ``clock_skew_ns`` measures differently
and reads 0.394 ns (0.303 ns in release 2.0).

In release 2.0 the ``pix_clk`` skew over all registers is 0.227 ns at ss
(0.345 ns in release 1.1), the registers at the ports sit within 0.087 ns
of the mean at ss (0.186 ns), and the clock slew at every register is at
most 111.1 ps at tt (115.2 ps). The insertion delay rose by 0.31 ns at ss.
The tree's balance target, which its latest unit sets, rose from 2.714 to
2.991 ns, and the clock trim lifts the earliest register groups towards the
latest registers (Specification, Section 8.6). On the placement of release
2.0 the registers behind two of lane 0's unwrapper gates spread over more
than 800 um, so those gates get deep trees of their own from the root (Run
028).

3.1 Scan chains
---------------

The eight chains are given in the following table. In ``shift`` both clocks
run at 25 MHz (40 ns), and ``scan_en`` and ``test_mode`` are held high.
Each chain shifts on the rising edge of its clock, and no chain ends on the
first stage of a synchronizer.

=========  ===========  ==========  =================================
Chain      Clock        Flip-flops  Ports
=========  ===========  ==========  =================================
0, 1, 3    ``pix_clk``  681         ``scan_in[n]``, ``scan_out[n]``
2, 4 to 6  ``pix_clk``  682         ``scan_in[n]``, ``scan_out[n]``
7          ``pclk``     169         ``scan_in[7]``, ``scan_out[7]``
=========  ===========  ==========  =================================

4. Power
========

4.1 Supply straps
-----------------

The block's supply pins are its met5 straps, which are the SoC grid's straps
over the block, so the chip grid must continue them at the same pitch and
offset. Straps are 1.74 um wide and run east to west in VGND and VPWR pairs,
1.66 um apart. The positions are given in the following table, measured from
the lower edge of the die.

===========================  ==========================================
Strap                        Position of the center line
===========================  ==========================================
VGND, full width             49.83 um + n x 51.00 um, n = 0 to 21
VPWR, full width             53.23 um + n x 51.00 um, n = 0 to 21
VPWR and VGND, core width    644.30 and 647.70 um,
                             1,150.90 and 1,154.30 um
===========================  ==========================================

The pitch and offset follow from the memories. A turned memory's met4
supply ring can be reached only from met5, and its lower stripes (vssd1
1.36 to 3.10 um and vccd1 4.76 to 6.50 um above its lower edge) run parallel
to met5. Each column holds two memories 479.78 um tall with a gap of
30.22 um, so the column pitch is 510.00 um, exactly 10 x 51.00 um. The lower
memories stand at y = 149.60 um, which puts the center of vssd1 at
151.83 um = 49.83 + 2 x 51.00 um and that of vccd1 at 155.23 um =
53.23 + 2 x 51.00 um. The upper memories at y = 659.60 um fall ten pitches
higher. The first VGND strap is therefore 44.39 um above the core's lower
edge.

4.2 Budget
----------

The supply is 1.80 V nominal (1.60 V at the slow corner, 1.95 V at the fast
one). The block's power figure has two parts. Liberty gives the power of the
cells and the macros at the workload's activity, and the specification's
limits add a fixed 4 mW for each macro (32.0 mW). The power of release 3.1
at the typical corner on the sustained workload is given at both grades in
the following table, from the sign-off of each grade (Run 037), beside
release 3.0 (Run 034).

===============================  ============  ============  ============  ============  ================================
Part                             3.0, 80 MHz   3.0, 90 MHz   3.1, 80 MHz   3.1, 90 MHz   Goal, 80 / 90 MHz
===============================  ============  ============  ============  ============  ================================
SRAM macros, Liberty             6.0 mW        6.7 mW        6.0 mW        6.7 mW
Clock network                    7.5 mW        8.3 mW        7.2 mW        8.0 mW        at most 8.0 / 9.0 mW
Other logic                      12.8 mW       14.3 mW       12.7 mW       14.2 mW
Macro allowance                  32.0 mW       32.0 mW       32.0 mW       32.0 mW
``macro_power_mw``               38.0 mW       38.7 mW       38.0 mW       38.7 mW       at most 39.0 / 39.5 mW
Block, ``power_mw``              58.2 mW       61.4 mW       57.8 mW       61.0 mW       at most 60.0 / 64.0 mW
===============================  ============  ============  ============  ============  ================================

At 80 MHz the Liberty share of release 3.1 is 25.8 mW: 18.2 mW of internal
power, 7.5 mW of switching power and 0.1 mW of leakage, and its other logic
is 8.6 mW of flip-flops and 4.0 mW of combinational cells. At 90 MHz it is
29.0 mW (20.4 internal, 8.5 switching, 0.1 leakage). The block draws
about 32 mA at 1.80 V at 80 MHz and about 34 mA at 90 MHz. Release 2.0
drew 58.0 mW at 80 MHz (Run 030). The figures
of earlier releases follow.

===============================  =============  ==============  ==============================================
Part                             1.1 (Run 027)  2.0 (Run 030)   Basis
===============================  =============  ==============  ==============================================
SRAM macros                      18.5 mW        6.0 mW          Liberty, the typical view
Clock network                    7.2 mW         7.3 mW          Liberty, clock buffers, delay cells, clock gates
Other logic                      12.6 mW        12.7 mW         Liberty, flip-flops and combinational cells
Cells and macros                 38.3 mW        26.0 mW         sum of the three parts above
Macro allowance                  32.0 mW        32.0 mW         4 mW for each of the 8 macros, from the limits
Block                            70.3 mW        58.0 mW         Liberty and the allowance, an estimate
===============================  =============  ==============  ==============================================

In release 2.0 the Liberty share of 26.0 mW is 18.3 mW of internal power,
7.6 mW of switching power and 0.1 mW of leakage, and its other logic is
8.7 mW of flip-flops and 4.0 mW of combinational cells. The block draws
about 32 mA at 1.80 V. In release 1.1 the Liberty share of 38.3 mW was
30.7 mW of internal power, 7.5 mW of switching power and 0.1 mW of leakage,
with 8.6 mW of flip-flops and 4.0 mW of combinational cells, and the block
drew about 39 mA.

The sign-off reports the macros' Liberty power and the allowance together as
its macro figure (50.5 mW in release 1.1). That figure already holds the
4 mW a macro, which must not be added to it again.

Nearly all of the macros' Liberty power is clock energy, which the typical
view charges on every edge of a macro clock pin, whatever the chip select
is. In release 1.1 the twelve clock pins in use were clocked in every cycle
and took 18.4 mW of the 18.5 mW. From release 2.0 each pin is clocked only
on the edges that carry an access, and the expected saving is derived in the
Specification, Section 5.4. The Liberty power of each memory, without the
allowance, is given in the following table.

=====================  ==========  =============  ==================
Memory                 Clock pins  1.1 (Run 027)  2.0 (Run 030)
=====================  ==========  =============  ==================
``u_lane0.u_sc_mem``   2           3.085 mW       1.922 mW
``u_lane0.u_pm_mem``   1           1.546 mW       0.393 mW
``u_lane0.u_cf_mem``   1           1.546 mW       0.392 mW
``u_lane0.u_wh_mem``   2           3.079 mW       0.297 mW
``u_lane1.u_sc_mem``   2           3.086 mW       1.924 mW
``u_lane1.u_pm_mem``   1           1.546 mW       0.393 mW
``u_lane1.u_cf_mem``   1           1.546 mW       0.393 mW
``u_lane1.u_wh_mem``   2           3.079 mW       0.297 mW
all eight              12          18.513 mW      6.011 mW
=====================  ==========  =============  ==================

The figures come from the sign-off power run at tt on the sustained
workload's activity, with parasitics from the routed layout. The activity
comes from a simulation without cell delays, so glitch power is left out,
and the SRAM figures rest on the typical-only view.

The specification allows a static IR drop of 3% of the supply on each rail,
at 4 mW for each SRAM. The chip grid's drop up to the met5 straps adds to
the block's, so the block takes 0.1% of it and leaves 2.9% to the chip grid.
The block's sign-off holds it to that share. Its own drop, from the met5
straps to the cells, is 0.011% (0.20 mV) on VGND and 0.019% (0.34 mV) on
VPWR in the 3.1 layout at 90 MHz, and 0.011% and 0.017% at 80 MHz (Run 037;
0.012% and 0.013% at 90 MHz in release 3.0, 0.011% and 0.016% in release
2.0), an estimate on the SRAM view.

At the 90 MHz power, every segment and via of the grid below met5 carries at
most 62.0% of its average current limit in the technology LEF, with wires
taken at their layer's minimum width and vias as a single cut (``make
check-supply-current``, Runs 032, 034 and 037; 59.7% in release 2.0 at 80 MHz,
71.4% in release 1.1). The worst is the via4 from a memory's ring stripe to
its met5 strap, at 1.55 mA against 2.49 mA a cut; the real vias there have
several cuts. The worst met4 segment carries 0.94 mA, 46% of the limit at
the minimum width of 0.3 um and about 9% at the straps' 1.6 um. The analysis
feeds every met5 strap along its length, so the current in the straps
themselves is the chip grid's to judge with its bumps.

5. Timing at the ports
======================

The port budgets of the Specification, Section 9 are given in the following
table as the constraints apply them. They are the same in nanoseconds at
both grades, so at 90 MHz the logic inside the block has 1.389 ns less on
every port path. Delays outside the block count from the
mean arrival of the clock at the block's registers, not from the clock pin.
Every input is timed with a sky130_fd_sc_hd__buf_4 driver and each clock pin
with a sky130_fd_sc_hd__clkbuf_8.

=======================================================  ===========  =======  =======  =====
Ports                                                    Clock        Max, ns  Min, ns  Load
=======================================================  ===========  =======  =======  =====
``s_sample_*``, ``s_coef_*`` inputs                      ``pix_clk``  5.0      0.0
``s_sample_tready``, ``s_coef_tready``                   ``pix_clk``  5.0      0.0      10 fF
``m_height_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``  ``pix_clk``  6.0      0.0      20 fF
``m_height_tready``                                      ``pix_clk``  6.0      0.0
APB inputs                                               ``pclk``     10.0     0.0
``prdata``, ``pready``, ``pslverr``, ``irq``             ``pclk``     10.0     0.0      10 fF
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``    ``pix_clk``  10.0     0.0      10 fF
``scan_in[7]``, ``scan_out[7]``                          ``pclk``     10.0     0.0      10 fF
=======================================================  ===========  =======  =======  =====

The maximum of an input is the time after the clock edge at which the input
settles outside the block, and that of an output is the time that the logic
outside the block needs before the next edge. Both resets have no clock.
Each reaches its first flip-flop within one pixel period of the grade
(11.111 ns at 90 MHz, 12.5 ns at 80 MHz) and has no hold check. In
``func`` the setup checks from the scan inputs and to the scan outputs are
taken out, since there ``scan_en`` is low and the scan ports carry nothing
that the functional mode uses; their hold checks stay, and ``shift`` times
their setup (Specification, Section 7.4).
Clock uncertainty is 0.4 ns for setup and 0.05 ns for hold. In ``shift`` both clocks run at 40 ns and
the same budgets hold.

The Liberty views hold the functional mode only. They leave out the block's
internal bounds on clock-domain crossings and resets, which can only make
them tighter than the block. Shift-mode timing at the chip is checked on the
netlist with its SPEF.

6. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff/`` and lists each
file with its source database and checksum in ``MANIFEST.txt``. Views are
built, never committed. The views of release 3.1 were built by ``make
signoff`` from a clean clone of commit ``11dbb7d`` (Run 037), and name the
release in ``MANIFEST.txt`` and in the first line of each constraints file;
those of release 3.0 from commit ``3511a4b``, which holds the layout of
``a137fd5`` and the mended testbench (Run 034), those of release 2.0 from
commit ``b8f12b8`` (Run 030), those of release 1.1 from
commit ``18e607a`` (Run 027) and those of release 1.0 from commit
``a5e0678`` (Run 018). From release 3.0 the constraints come once for each
mode and grade. The Liberty views are written at the 90 MHz grade; their
arcs and checks do not depend on the period. They are given in the following table.

========================================  ==========================================================  ==============================
File                                      Content                                                     Use
========================================  ==========================================================  ==============================
``montijo_psp.gds``                       final GDS, with drawn metal under every pin shape of the    chip assembly, DRC and LVS
                                          top cell
``montijo_psp.lef``                       abstract: signal pins on met2 and met3 at the south and     chip floorplan and routing
                                          west edges, the met5 straps as supply pins, obstructions
                                          over the rest
``montijo_psp.v``                         routed netlist                                              chip netlist, simulation
``montijo_psp.pg.v``                      routed netlist with supply connections                      chip LVS and power analysis
``montijo_psp.<corner>.lib``              timing model at ss_100C_1v60, tt_025C_1v80 and              chip timing with the block as
                                          ff_n40C_1v95, each written with only its own corner loaded  one cell
                                          and from constraints without driving cells
``montijo_psp.<corner>.spef``             parasitics extracted with the kit's max, nom and min RC     flat chip timing with the
                                          rules                                                       netlist
``montijo_psp.<mode>_<grade>.sdc``        constraints of each mode (``func``, ``shift``) and grade    block budgets at the chip
                                          (``90``, ``80``) as the timer reads them on the routed
                                          layout
``montijo_psp.pins``                      pin order (Section 2)                                       stripe fabric wiring
``montijo_psp.ihp.v``                     IHP SG13G2 reference netlist                                reference simulation
========================================  ==========================================================  ==============================

Every view except the IHP netlist and the pin file comes from the routed
database. Until that database exists, ``make handoff-views`` writes the
other views from the placed one, with parasitics estimated from placement
and ideal clocks, and the manifest says so. Such views are for trials only.

The SRAM macros have a typical view only. The block's timing derates their
read arcs to the access measured on the macro's transistor netlist at ss,
4.33 ns with its margin, at every corner (Specification, Section 5.5), and
takes the view's input checks as they are, so the Liberty figures of the
memory paths are estimates.

The sky130 netlist and the IHP reference are simulated side by side on the
sustained workload (``make ihp-compare``), and their height streams must be
equal bit for bit and cycle for cycle. ``make scan-shift`` shifts a pattern
through all eight chains of the layout netlist and checks each chain's
length and content.

7. Spare cells and metal-only changes
=====================================

7.1 Spare cells
---------------

From release 1.1 the block carries 32 groups of spare cells, 480 cells in
all (3,844 um2), for functional fixes that are wired in metal alone. Each
group holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``buf_4`` and ``dfrtp_2``,
two unconnected ``diode_2`` and its own tie cell (``conb_1``). Every spare
input is on the group's tie net ``spare_<group>_tie_lo`` and every output
is open. A cell is named ``spare_<group>_<name>``, with the names
``inv_a``, ``inv_b``, ``nand2_a``, ``nand2_b``, ``nor2_a``, ``nor2_b``,
``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``buf``, ``dfrtp``, ``diode_a``,
``diode_b`` and ``tie``. The groups stand beside the registers that a fix
would touch (Specification, Section 8.7). Their places in the layout of
release 3.1 are given in the following table, as the lower left corner of
each group's two rows.

====================  ==========================================  ========  ========
Group                 Registers                                   x, um     y, um
====================  ==========================================  ========  ========
``regs_0``            APB registers                               32.7      51.7
``crossings_0``       crossings                                   87.9      46.2
``seq_0``             sequencer                                   368.9     103.4
``seq_1``             sequencer                                   980.3     127.8
``lane0_acc_0``       accumulator, lane 0                         909.4     312.8
``lane0_atan_0``      arctangent, lane 0                          183.5     81.6
``lane0_atan_1``      arctangent, lane 0                          487.6     54.4
``lane0_atan_2``      arctangent, lane 0                          738.8     92.5
``lane0_unwrap_0``    unwrapper, lane 0                           447.1     185.0
``lane0_unwrap_1``    unwrapper, lane 0                           449.4     329.1
``lane0_height_0``    phase to height, lane 0                     449.4     911.2
``lane0_height_1``    phase to height, lane 0                     435.6     1074.4
``lane0_fusion_0``    fusion and divider, lane 0                  421.8     519.5
``lane0_fusion_1``    fusion and divider, lane 0                  443.0     756.2
``lane0_cf_0``        coefficient memory captures, lane 0         426.9     889.4
``lane0_pm_0``        phase memory captures, lane 0               425.5     350.9
``lane0_sc_0``        sine and cosine memory captures, lane 0     911.3     405.3
``lane0_wh_0``        weighted sum memory captures, lane 0        908.5     881.3
``lane1_acc_0``       accumulator, lane 1                         1101.2    84.3
``lane1_atan_0``      arctangent, lane 1                          1271.4    70.7
``lane1_atan_1``      arctangent, lane 1                          1539.6    78.9
``lane1_atan_2``      arctangent, lane 1                          1730.1    84.3
``lane1_unwrap_0``    unwrapper, lane 1                           1392.4    195.8
``lane1_unwrap_1``    unwrapper, lane 1                           1388.3    350.9
``lane1_height_0``    phase to height, lane 1                     1381.8    960.2
``lane1_height_1``    phase to height, lane 1                     1403.9    1044.5
``lane1_fusion_0``    fusion and divider, lane 1                  1398.4    557.6
``lane1_fusion_1``    fusion and divider, lane 1                  1380.9    761.6
``lane1_cf_0``        coefficient memory captures, lane 1         1413.6    894.9
``lane1_pm_0``        phase memory captures, lane 1               1412.2    331.8
``lane1_sc_0``        sine and cosine memory captures, lane 1     922.8     386.2
``lane1_wh_0``        weighted sum memory captures, lane 1        924.6     903.0
====================  ==========================================  ========  ========

Each release from 2.0 on places the groups again by the same query on its
own placement, so these places differ from those of earlier releases. Every
group stands within 31.8 um of its target in the 3.1 layout (27.2 um in
release 3.0 and 28.9 um in release 2.0; Runs 028, 032 and 037).

7.2 Metal-only change
---------------------

A functional fix after the base layers are made follows these steps. Only
mcon, met1 to met4 and via to via3 may change. The cells, li1 and every
layer below it, met5, the pins and the outline stay as they are.

1. The RTL, model and testbench change is written as one patch,
   ``eco/NAME.patch``, against the frozen sources. ``make eco-source
   ECO=NAME`` applies it to a copy under ``build/eco/NAME/src``, ``make
   eco-sim ECO=NAME`` runs every bench run on the copy, and ``make eco-synth
   ECO=NAME`` synthesizes the copy and proves the netlist equal to its RTL.
2. The fix is designed from the spares of the nearest group, with the
   changed logic read from the copy's synthesized netlist against the
   release netlist. It is written as a change file, ``eco/NAME.changes``,
   one change a line: ``net NAME`` declares a new net, ``connect INST PIN
   NET`` moves a pin to a net, and ``disconnect INST PIN`` leaves a pin open.
3. ``make eco-metal ECO=NAME`` takes the routed database of the release,
   applies the change file, removes the wires of the touched nets alone and
   routes them again. It stops if a cell was moved or added, or if the
   antenna check finds a violation. A violation is mended by joining one of
   the group's diodes to the net in the change file
   (``connect spare_<group>_diode_a DIODE NET``). It writes the database,
   netlist, parasitics, timing report and GDS under
   ``build/eco/NAME/flow``, with the cells rewired and the nets rerouted in
   ``eco_metal.txt``.
4. The variant has a sign-off configuration of its own, which includes
   the block's limits, names the copy as its design and the copy's
   synthesis as its synthesized netlist, and holds the base layers, pins,
   pin order and outline to the routed release database.

The stage was tried on a change of the ID register's revision field, which
the sign-off command passed as a variant and which was not released (Run
026 on release 1.1, Run 029 on release 2.0, Runs 032 and 034 on release
3.0, Runs 037 to 039 on release 3.1). The variant keeps the release's
memory reads, so it is not signed off either.

A change file names cells and nets of one synthesized netlist and of the
routed database's buffering, and synthesis renames them from one release to
the next. The metal-only path of release 1.1, with the change file of its
commit, therefore serves the masks of release 1.1 only, that of release
2.0 the masks of release 2.0 only, and so on for releases 3.0 and 3.1.
The trial change file was written again for the routed database of release
2.0 (Run 029), of release 3.0 (Run 031) and of release 3.1 (Run 037), and
the release 3.1 variant's sign-off runs at 90 MHz, the layout's own grade
(Run 037). Section 9 names the commit that holds each release's change
file.

8. Not checked by the block's sign-off
======================================

The following items were not checked by the block's sign-off, and the chip
must cover them.

* Minimum and windowed metal density. The kit's density deck bounds each
  layer's density from above over the whole block, and the block meets it
  with no metal fill: li1 18.1%, met1 20.4%, met2 15.2%, met3 7.3%, met4
  7.6% and met5 7.2%, against at most 60% (76% on met5), with the SRAM
  macros' own metal counted (Run 023). The deck has no lower bound and no
  windows. The abstract covers met1 to met4 over the whole block, so a
  chip-level fill cannot reach inside it: where the chip's rules ask for a
  minimum density, fill must be added to the block's GDS.
* The inside of the SRAM macros, which DRC and LVS take as the kit's black
  boxes.
* SRAM timing, power and IR drop beyond the typical view. The macros have
  only a typical Liberty view. Their read access was simulated on the kit's
  transistor netlist, without the macro's wiring, at ss and tt, and the
  constraints time every read with it (Specification, Section 5.5). The
  macro's extracted layout, with its wiring, reads 2.3 times more slowly at
  ss, and on that access the reads miss (``signoff/pending``). The
  input checks, the power and the IR drop of the macros rest on the typical
  view, so every memory path, the block's power and its IR drop are
  estimates. The view charges the same clock energy on an edge without an
  access, so the saving of the memory clock gates rests on it too.
* The macro's own wiring in the antenna ratios at the memory inputs. The
  kit's abstract gives the inputs no gate area, so the layout's copy of it
  gives each 0.06 um2, and the antenna check holds the block's wires to
  that. The kit's transistor netlist of the macro puts 0.222 um2 of gate
  behind each clock pin and 0.600 um2 behind every other input
  (``make check-memory-gates``, Run 024), so the assumed area is 3.7 to 10
  times smaller than the real one and the check is stricter than the rule.
  The metal inside the macro from each pin to its gates is not in the
  abstract and was not counted.
* Glitch power, since the power run takes its activity from a simulation
  without cell delays.
* Supply current beyond the average limits of Section 4.2: RMS and peak
  currents, and the current in the met5 straps, which depends on the chip's
  bumps.
* Timing between the block and the chip in ``shift`` through the Liberty
  views, which hold ``func`` only (Section 5).

9. Releases
===========

9.1 Release table
-----------------

The releases are given in the following table. Each release's layout is
rebuilt by ``make signoff`` from a clean checkout of the commit named for it
under "Rebuilt from". The sign-off command passed each release at the
grades named, but none is signed off: every release reads its memories in
the low phase of ``pix_clk``, and on the access of the macro's extracted
layout those reads miss at ss, by over 4 ns at both grades on release 3.1
(Run 038). The earlier releases, with the same reads timed at a shorter
access, were not timed at the extracted layout's.

=======  ============  ===========  ====================  ==========================================
Release  Layout        Rebuilt      Runs                  Content
                       from
=======  ============  ===========  ====================  ==========================================
1.0      ``a5e0678``   ``a5e0678``  018, 019; 021 to 024  the block; SIGNOFF PASS, not signed off
                                                          (memory reads, above)
1.1      ``18e607a``   ``18e607a``  025 to 027            1.0 with spare cells and the metal-only
                                                          ECO stage; SIGNOFF PASS, not signed off
                                                          (memory reads, above)
2.0      ``b8f12b8``   ``b8f12b8``  028 to 030            1.1 with a clock gate at every memory
                                                          clock pin and the clock trim, RTL of
                                                          ``911e9d9``; SIGNOFF PASS at 80 MHz,
                                                          not signed off (memory reads, above)
3.0      ``a137fd5``   ``3511a4b``  031 to 034            2.0 at 90 and 80 MHz by faster
                                                          arithmetic, no clock trim, the same RTL,
                                                          the mended ``register_events`` run;
                                                          SIGNOFF PASS at both grades, not signed
                                                          off (memory reads, above)
3.1      ``11dbb7d``   ``11dbb7d``  036 to 039            3.0 with every SRAM read timed at the
                                                          access simulated at ss, synthesized and
                                                          laid out again; SIGNOFF PASS at both
                                                          grades, not signed off: the reads miss
                                                          at ss on the extracted SRAM layout's
                                                          access (``signoff/pending``)
=======  ============  ===========  ====================  ==========================================

9.2 Release 3.1
---------------

Release 3.1 is the current release. It is release 3.0 with every SRAM read
timed at the access that the kit's transistor netlist of the macro gives at
ss, 1.60 V, 100 C, 3.94 ns from the falling clock edge with 20 fF, against
0.34 to 0.48 ns on the macro's typical view (Specification, Section 5.5;
Run 036). The constraints of both modes time every read arc at that figure
plus 10%, 4.33 ns, at every corner, and ``make check-sram-reads`` holds
each read data pin in use to it at both grades. On that access the reads
fit the low phase of ``pix_clk`` at both grades, with 0.331 ns to spare at
90 MHz and 1.026 ns at 80 MHz in the sign-off, which takes the view's sharp
edge at the read data pins, and with 0.085 and 0.780 ns with the macro's
own edge of 1.2 to 1.4 ns, which ``make check-sram-edges`` times (Run 038);
the chip must then give ``pix_clk`` a low time of at least 5.47 ns (Section
3). The macro's extracted layout reads 2.3 times more slowly at ss than its
transistor netlist, and on its access, 7.62 to 7.87 ns, the reads miss the
low phase by 4.235 ns at 80 MHz and 4.930 ns at 90 MHz (``make
check-sram-extracted``, Run 038). That miss stands in ``signoff/pending``
as a row of the project's own, which ``make signoff`` runs and prints
(Run 039), so release 3.1 is not signed off, although the sign-off command
passes it at both grades. The capture is not retimed, and the RTL, the
latency of 44 cycles and the line of 8,192 cycles are unchanged.

The constraints changed, so the block was synthesized and laid out again
from the same RTL and scripts. Synthesis builds the same 4,940 flip-flops
with 309 fewer cells, and the layout has 28,034 placed cells and 299,318
um2 of cells against 28,217 and 309,093 um2 in release 3.0. The trial ECO's
change file names the cells and nets of the new layout. From a clean clone
of ``11dbb7d`` with an empty ``build/``, beside the locked limits, ``make
signoff`` gave SIGNOFF PASS at 80 MHz, at 90 MHz and for the trial ECO
variant, and ``make release`` passed the release bars at both grades (Run
037). From a clean clone of ``64890c5``, whose constraints differ in
comments only and whose ``make signoff`` adds ``check-sram-edges``, the
same synthesized netlist, routed netlist and DEF were built again, byte for
byte, and ``make signoff`` gave SIGNOFF PASS at both grades and for the
trial ECO variant, with every figure of Run 037 (Run 038). From a clean
clone of ``851a564``, whose ``make signoff`` also runs
``check-sram-extracted`` through the listed check, the same layout was
built again byte for byte; the sign-off command passed it at both grades
and the ECO variant with the same figures, and the run printed the listed
miss at both grades and ended by saying that the design is not signed off
(Run 039). The figures of release 3.1 are those of the README.

On the flow's own draw the channel mouths read 58.7, 58.9 and 53.5% at the
first global route, the tightest area 119% and 3.9% of the die over 100%
(release 3.0: 52.4, 58.7 and 46.7%, 129% and 2.6%). No other placement
draws of release 3.1 were taken, so the observation of release 3.0 below
stands for it too.

Release 3.1 is rebuilt with ``git checkout 11dbb7d`` (or the latest commit,
since later commits change only records, documents, comments, the memory
simulation scripts and the project's own checks, and build the same
layout) and ``make signoff``, then ``make release`` for the bars. Its metal-only ECO path, with the change file of that commit, serves
the masks of release 3.1 only.

9.3 Release 3.0
---------------

Release 3.0 is a 90 MHz speed grade of the block, one layout with a
sign-off at each of two grades of the pixel clock, 90 MHz (11.111 ns), the
layout's own, and the requirements' 80 MHz (12.5 ns). It reads its
memories in the same low phase as release 3.1, timed at a shorter access,
so it is not signed off either (Section 9.1). Its
layout is that of commit ``a137fd5``, its RTL that of commit ``911e9d9``
(unchanged since release 2.0), and its testbench that of commit
``3511a4b``. From a clean clone of ``3511a4b`` with an empty ``build/``,
beside the locked limits, ``make signoff`` gave SIGNOFF PASS at 80 MHz, at
90 MHz and for the trial ECO variant, and ``make release`` passed the
release bars at both grades (Run 034).

The ports, pin order, latency of 44 cycles, 8,192 cycles a line, outline,
macros and their places, limits and the locked parts of the bench are those
of release 2.0, for a camera whose frame store reads at 90 MHz (10,986
lines per second). The grade is closed by faster arithmetic alone. A table
of each short rank position of release 2.0 at 90 MHz, with the cost of
each way to close it, showed 258 register ends in 22 positions short by up
to 0.74 ns, more positions than the 11 free ranks. Synthesis at the grade's
period builds their adders, comparisons and products faster for about
5,700 um2 at placement and closes every one with more than 1 ns to spare,
so no rank moves and the RTL is unchanged (Specification, Section 4.4). In
the functional mode the scan ports' setup checks are false paths, with a
proof on the netlist in every sign-off (Specification, Section 7.4). The
clock trim of release 2.0 is left out, since at 90 MHz it gained no setup
slack and cost 0.05 ns of hold. The IHP reference netlist gives the same
outputs as the routed sky130 netlist on the bench's sustained workload,
beat for beat and cycle for cycle, at two WEIGHT settings (Run 034).

The bench's ``register_events`` run of release 2.0 learned the ``pclk``
edge of a line-done event as a count of edges on two lines, which holds
only while lines end at one ``pclk`` phase, that is at 12.5 ns, and it
failed at every phase tried at 11.111 ns (Run 032). The run now learns the
event's delay as an interval of time from the ``irq`` rise of every line
and holds each line a few cycles so that the edge is predicted uniquely
(Specification, Section 11.1). It passes at eight ``pclk`` phases at
11.111 ns, three at 12.5 ns and three at 11.765 ns (``make event-sweep``),
and it fails at both grades on two planted faults of the event path, one
of which the release 2.0 run passed (Run 033). Only the tests package
changed; the other bench files, the reference model and the limits are
those of the lock.

The RTL is frozen as it stands at ``911e9d9``. Any later change to
``rtl/`` needs a reason from a report, a review or a failing test, and a
functional change after the base layers are made goes through ``eco/``
(Section 7.2). The frozen outline has a core of 1,850.6 x 1,156.0 um
(2,139,270 um2) and a die of 1,860.7 x 1,166.9 um (2,171,214 um2). The
planned size was corrected after the first synthesis, since no arctangent
iteration count in the allowed range comes near the request's estimate of
about 37,000 placed cells, and from release 3.0 it follows the 3.0 netlist
(Specification, Section 8.1).

The channel mouths stay an open observation of release 3.0. The aim of no
area over 100% at the first global route is unmet (2.6% of the die over,
the tightest area at 129% on the flow's own draw). Over the same ten
placement draws as release 2.0, the lane 0 mouth reads 0.9 points lower and
the centre and lane 1 mouths 1.4 and 1.5 points higher, differences that
lie within about one standard error of the paired differences; the tightest
area reads 3.3 points higher (standard error 2.2), and the share of the die
over 100% is +1.0 point, with a standard error of 0.6 (Run 031). The mouths
are therefore not shown to be no worse than release 2.0's. The cause is the
2% more cell area of the faster arithmetic in the same outline; one other
synthesis tried was not better. Detailed routing ends clean.

Release 3.0 is rebuilt with ``git checkout 3511a4b`` and ``make
signoff``, then ``make release`` for the bars. Commit ``3511a4b`` holds the
layout scripts, constraints and RTL of ``a137fd5`` and builds the same
layout. Its figures were setup +1.031 ns at 90 MHz and +2.420 ns at 80 MHz
at ss, hold +0.102 ns at ff, 28,217 placed cells and 480 spares, 309,093
um2 of cells, 61.4 mW at 90 MHz and 58.2 mW at 80 MHz, and an IR drop of
0.013% at 90 MHz (Run 034). Its memory reads were timed on the typical view
of the macro with 10%, which Run 036 showed to understate the access at ss
about 10 times. Its metal-only ECO path, with the change file of that
commit, serves the masks of release 3.0 only.

9.4 Earlier releases
--------------------

Each metal-only ECO path serves only the masks of its own release, since a
change file names cells and nets that synthesis renames from one release to
the next (Section 7.2).

Release 2.0 is rebuilt with ``git checkout b8f12b8`` and ``make signoff``;
its sign-off runs at 80 MHz only. Its figures were setup +0.285 ns at ss, hold
+0.065 ns at ff, 26,007 placed cells and 480 spares, 297,374 um2 of cells,
58.0 mW and an IR drop of 0.016% (Run 030). Its metal-only ECO path, with
the change file of that commit, serves the masks of release 2.0 only:
synthesis at the 90 MHz grade renamed the cells and nets of release 3.0,
whose change file is its own.

Release 1.1 is rebuilt with ``git checkout 18e607a`` and ``make signoff``.
Its figures were setup +0.388 ns at ss, hold +0.096 ns at ff, 26,004 placed
cells and 480 spares, 294,226 um2 of cells, 70.3 mW and an IR drop of
0.017% (Run 027). Its metal-only ECO path serves the masks of release 1.1
only.

Release 1.0 is rebuilt with ``git checkout a5e0678`` (or ``0c9771a``, its
last commit, which builds the same layout) and ``make signoff``. Its
figures were setup +0.338 ns at ss, hold +0.097 ns at ff, 26,012 placed
cells, 290,297 um2 of cells, 70.3 mW and an IR drop of 0.016% (Run 018).

10. Building and make targets
=============================

The test command is ``make test``, which CI runs through ``.ci/run``. It
runs the lock, design, bench and mutant checks of the sign-off command,
every bench run in the four-state simulator, the ``register_events`` run at
one ``pclk`` phase at each of 11.111, 12.5 and 11.765 ns and on its two
planted faults at 11.111 and 12.5 ns, synthesis, the layout through
detailed placement, the floorplan check, the memory read check, the memory
gate check, the supply current check on its failing case, the equivalence
proof of the placed netlist, the early sign-off of the constraints, the
scan-port proof of the placed netlist and the listed check on its cases.

``make signoff`` rebuilds everything from the committed files to GDS at the
90 MHz grade, runs the project's own checks, writes the hand-off views, runs
the whole sign-off at 80 MHz (``signoff/montijo_psp.toml``) and at 90 MHz
(``signoff/montijo_psp_90.toml``), lists the late ends by rank position,
checks the supply currents of the 90 MHz IR drop analysis, and then builds
the trial ECO and runs its whole sign-off as its own variant at 90 MHz. A
check of the project's own whose miss stands in ``signoff/pending`` is run
at both grades and its failure printed as the listed miss, and the run goes
on; it fails if that check passes, fails without the row or reaches no
verdict. The run's last lines name each row of the project's own that
stands, and while one stands the design is not signed off, whatever the
sign-off command's verdicts. ``make release`` then runs the sign-off
command's release bars on that layout at both grades, and ends with the
same lines. The main targets are given in the following table; the rules that
run the installed tools themselves are listed in Montijo-PSP tool bindings,
Section 3.

=========================  ========================================================
Target                     Result
=========================  ========================================================
``test``                   what CI runs, as above
``synth``                  sky130 netlist, ``build/synth/montijo_psp.v``
``synth-ihp``              IHP reference netlist, ``build/ihp/montijo_psp.v``
``place``                  placed layout with scan chains, ``build/flow``
``gds``                    routed layout and GDS, ``build/flow/final.*``
``sim``                    every bench run in the four-state simulator
``checks``                 scan shift, scan-port proof, four-state reset, IHP
                           comparison, register-event sweep and faults
``event-sweep``            ``register_events`` at 14 pairs of pixel period and
                           ``pclk`` phase (``event-sweep-short``: 3)
``event-faults``           ``register_events`` on each planted fault of the event
                           path at both grades, where it must fail
``scan-ports``             the proof behind the scan ports' setup exceptions in
                           ``func``, on the layout's netlist
``check-floorplan``        floorplan and scan targets of the placed design
``check-clocks``           skew, insertion delay, SRAM clock lead and the gate at
                           each SRAM clock pin
``check-memory-gates``     gate area behind each SRAM input, from the kit's
                           transistor netlist, against the abstract's
``check-sram-reads``       every SRAM read arc in use, as each mode's constraints
                           time it at both grades, against the access measured
                           at ss
``check-sram-edges``       every SRAM read of the routed layout at both grades
                           with the macro's own read data edge at ss, and each
                           read data pin's load against the load simulated
``check-sram-extracted``   the same with the extracted SRAM layout's access at
                           ss, a listed miss that fails (``signoff/pending``)
``listed-sram-extracted``  ``check-sram-extracted`` as ``make signoff`` runs it:
                           its failure printed as the listed miss
``signoff-status``         the rows of the project's own in ``signoff/pending``,
                           and whether the design is signed off
``listed-check-cases``     the listed check on its cases, where it must fail on
                           three
``sram-access``            SRAM read access and output hold from the kit's
                           transistor netlist at ss and tt, ``build/sram_access``
                           (about 50 minutes, not in ``make test``)
``sram-extract``           capacitance extraction of the SRAM's layout for
                           ``sram-access``
``sram-wiring``            the extracted wiring behind each SRAM read data pin
``sram-access-layout``     SRAM reads on the extracted layout at ss with 5 fF
                           (about 1.5 hours, not in ``make test``)
``sram-lvs``               the extracted SRAM layout against the kit's
                           transistor netlist
``check-supply-current``   current of each supply segment and via against the
                           LEF's limits, after the sign-off run
``handoff``                GDS, LEF, Liberty and SPEF by corner, netlist, SDC by
                           mode and grade, pin order and IHP netlist,
                           ``build/handoff``
``paths``                  five worst setup ends at each grade and hold ends of the
                           routed layout, and the five worst register and memory
                           paths of ``func`` at each grade
``rank-positions``         late ends of the routed layout at 90 MHz by rank
                           position, ``build/rank``
``layout-picture``         ``doc/layout.png`` and ``doc/spares.png``
``eco-source``             the patched copy of ``eco/$(ECO).patch`` (``ECO``
                           defaults to the trial, ``id_revision``)
``eco-sim``                bench runs on that copy
``eco-synth``              synthesis of that copy and its proof
``eco-metal``              the metal-only change ``eco/$(ECO).changes`` on the
                           routed layout, ``build/eco/$(ECO)/flow``
``eco-signoff``            the ECO variant's whole sign-off
``signoff-90``             the whole sign-off of the 90 MHz grade alone
``signoff``                all of the above and the whole sign-off runs
                           (``SIGNOFF_FLAGS=--record`` records their figures)
``release``                the sign-off command's release bars on that layout, at
                           both grades
=========================  ========================================================

``PIX_CLK_PERIOD`` sets the pixel clock period of the constraints, 11.111 ns
(the layout's grade) when it is not set; the sign-off configurations set it
for each grade. The bad inputs on which each own check is seen to fail are
in ``tests/cases``. No test file is taken from elsewhere, so there is no
``tests/fixtures``.
