=================================================
 Run 026: trial of the metal-only ECO stage
=================================================

1. Run
======

The metal-only ECO stage was tried on one small functional change: the ID
register's revision field, bits [7:0], from 0x01 to 0x02, so that ID reads
0x4D50_5302. The patch ``eco/id_revision.patch`` changes the RTL, the
bench's expected ID and the interface's register table (the model holds
no ID). ``make eco-source`` applied it to a copy under
``build/eco/id_revision/src``, ``make eco-synth`` synthesized the copy and
proved it equal to its RTL, and ``make eco-metal`` applied the change file
``eco/id_revision.changes`` to the routed database of release 1.1. The
variant then went through the whole sign-off with
``signoff/montijo_psp_eco.toml``.
The layout and the files are those of commit ``27befc7``, and the variant's
figures below are from that run. ``make signoff`` now runs the
variant's sign-off after the block, and Run 027 repeats it with the recorded figures.
The trial is not released.

2. The change
=============

In the routed netlist each read-data register ``u_regs.prdata_q[k]`` loads
through an ``a22o`` whose B side takes read word bit k from the read
multiplexer and the load enable with the address check. The change takes
word 0 from the address inverters that the multiplexer already has, and
forces bit 1 high and bit 0 low in that word, with five spares of the APB
group ``regs_0``::

    nand2_a  = ~(~paddr[4] & ~paddr[3])       eco_address_upper
    nor2_a   = ~(eco_address_upper | paddr[2]) eco_word_zero
    nor2_b, inv_a = read bit 1 | word zero    into _19813_/A2
    mux2     = word zero ? 0 : read bit 0      into _19806_/B2 (A1 stays on the tie net)

The stage reported::

    changes            21
    cells rewired      7
    nets rerouted      11 changed: _00968_ _00969_ _00973_ _00976_ _00983_ eco_address_upper eco_read_one
                       eco_read_one_low eco_read_zero eco_word_zero spare_regs_0_tie_lo
    other nets touched 0 by the router
    cells moved        0 of 78859
    antenna violations 0

3. Sign-off of the variant
==========================

The whole sign-off of the variant passed every check but the record, which
failed only because ``runs/signoff.csv`` had no row for the variant yet::

    PASS  frozen       6 of 6 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  rtl          7 of 7 items passed, 298 s
    PASS  gatesim      18 of 18 items passed, 707 s
    PASS  bench        13 of 13 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 756 s
    PASS  lvs          199 of 199 items passed, 840 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for montijo_psp-eco: run once with --record, and commit it
    SIGNOFF FAIL montijo_psp-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures of the variant against release 1.1 (Run 027) are given in the
following table. Memory paths, power and IR drop rest on the typical-only
SRAM view and are estimates.

====================================  =============  =============
Figure                                Release 1.1    ECO variant
====================================  =============  =============
cells added, removed, resized, moved  (start)        0, 0, 0, 0
nets rerouted                         (start)        11
setup at ss, ns                       +0.388         +0.388
hold at ff, ns                        +0.096         +0.096
power, mW (estimate)                  70.3           70.3
IR drop, % (estimate)                 0.017          0.017
DRC violations                        0              0
LVS                                   pass           pass
antenna                               pass           pass
synthesized cells                     22,777         22,734
mutants caught                        30/30, 20/20   30/30, 20/20
====================================  =============  =============

No group was left out: ``faults`` has nothing to judge, since the planted
faults belong to the block's configuration; ``rebuilt`` and ``levels`` have
no view or hardened block. The locked limits are included, and the lock
check passed on its files (its limits item is judged only under the
block's own name).

4. Findings
===========

The frozen layer list of the sign-off names the layers that must stay
unchanged, and a via counts on its cut and on both metals that it joins.
On copies of the start DEF, one changed met2 segment failed ``layer/met2``
with met2 listed, a moved li1-to-met1 contact failed ``layer/mcon``,
``layer/met1`` and, with li1 listed, ``layer/li1``. The plan's list (mcon,
met1 to met4, via to via3) would therefore fail every metal-only change.
The variant freezes via4 and met5, and ``base_layers`` holds the cells
with their li1 and every layer below: a changed met5 strap failed
``layer/met5``, and a moved spare tie cell failed ``base_layers``.

The synthesis of the patched copy differs from the release netlist in gate
names throughout (22,734 cells against 22,777), so the change was written
from the RTL's difference, the D inputs of ``prdata_q[0]`` and ``[1]`` in
word 0, and ``equiv`` proves it against the copy's synthesis register by
register. The patched bench failed on the unpatched RTL in 8 of 9 runs
(``register 000 reads 4d505301, expected 4d505302``; ``register_events``
reads no ID), and the copy's proof failed on the unpatched netlist with
the difference at ``prdata[0]``.

The router mends an antenna violation that a change of layer cannot mend
with a diode and fill cells of its own, so the stage's own antenna check
never sees it. The stage stops on those new cells and names the net. The
planted fault ``eco_long_net`` joins the D input of the spare flip-flop of
``lane1_height_0`` to read-data bit 5 of the lane 0 coefficient memory,
about 1 mm away, and stops the stage::

    eco_metal: antenna violation on _00134_, which the router mended with new cells
    (ANTENNA_317 FILLER_ANT_1 FILLER_ANT_2); connect a spare diode to the net in the change file

With ``spare_lane1_height_0_diode_a`` joined to that net in the change
file, the stage finished with no antenna violation and no cell added.

5. Not checked
==============

The trial covers one change in the APB group. Timing of the trial's new
paths at 40 MHz was read from the sign-off's slack alone, and no group
other than ``regs_0`` and ``lane1_height_0`` was wired.
