==========================================
 Run 029: metal-only ECO trial on 2.0
==========================================

1. Run
======

The trial change of Run 026 (the ID revision from 0x01 to 0x02, from five
spares of group ``regs_0``) names cells and nets of the 1.1 netlist, and
synthesis renamed them with the memory clock gates of release 2.0. The
change file was written again for the routed 2.0 layout by tracing, from
``u_regs.prdata_q[0]`` and ``[1]`` and from ``paddr[4:2]``, the nets that
play the roles of the 1.1 ones. The RTL, model and bench patch of the trial
(``eco/id_revision.patch``) still applies exactly. The stage ran on the
layout of Run 028 before the clock trim, and then on the release layout in
Run 030.

2. Names
========

The nets and pins of the change are given in the following table.

================================  ==============  ==============================
Role                              Release 1.1     Release 2.0, routed
================================  ==============  ==============================
paddr[4], after its input buffer  ``_00973_``     ``net2163``
paddr[3], after its input buffer  ``_00968_``     ``net2162``
inverted paddr[2], one load       ``_00969_``     ``net305``
read data bit 1                   ``_00983_``     ``_00948_``
read data bit 0                   ``_00976_``     ``_00941_``
``prdata_q[1]`` input gate        ``_19813_/A2``  ``_19506_/A2``
``prdata_q[0]`` input gate        ``_19806_/B2``  ``_19499_/A2``
================================  ==============  ==============================

Two hazards were met on the way. The synthesized net ``_00938_`` now
carries paddr[4] itself rather than its inverse, so names taken from the
synthesized netlist alone would have built the wrong decode. On the trial
layout with the gates fixed before placement (layout B of Run 028), a first
file that kept the 1.1 decode from the shared address inverters made the router
reroute two nets that the change does not touch, one of them the root of
the ``pclk`` tree, which the stage reports as other nets touched. The 2.0
file therefore decodes from the address input buffers and the one-load
inverter (``nor2_a``, then ``nand2_a``, giving "not word 0"), sets bit 1 by
``inv_a`` and ``nand2_b`` and bit 0 by ``mux2`` with its A0 left on the tie
net. The layout nets (``net2163``, ``net2162``, ``net305``) come from the
flow's port buffering and repair, so the file belongs to this layout.

3. Results
==========

The stage's report on the release 2.0 layout (Run 030)::

    changes            21
    cells rewired      7
    nets rerouted      11 changed: _00941_ _00948_ eco_address_low eco_read_one eco_read_one_low
                       eco_read_zero eco_word_other net2162 net2163 net305 spare_regs_0_tie_lo
    other nets touched 0 by the router:
    cells moved        0 of 78701
    unrouted nets      0
    antenna violations 0

The patched copy synthesized to 22,865 cells and its proof gave
``Verdict: EQUIVALENT``, and its nine bench runs passed. The variant's whole
sign-off (``make eco-signoff``) gave ``SIGNOFF PASS montijo_psp-eco: 30
passed`` on the layout of Run 028 before the trim (a clean clone of
``517c5d2``), with ``frozen`` 6 of 6, and again on the release layout in
Run 030.

The planted fault ``eco_long_net`` keeps its connection, the spare
flip-flop of group ``lane1_height_0`` joined to ``_00134_`` (read data bit 5
of lane 0's coefficient memory, about 1 mm to the west and 1.6 mm of route).
The stage stops with ``antenna violation on _00134_, which the router mended
with new cells``. Without the router's diode the met4 side-area ratio is
816.5 against 400, and with the group's spare diode joined the stage
finishes clean.

4. Not checked
==============

The new APB read paths were judged by the sign-off's slack check alone. The
trial covers one change in one group.
