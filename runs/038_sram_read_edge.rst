=================================================
 Run 038: memory reads with the macro's own edge
=================================================

1. Question
===========

Run 036 found that the macro's read data pins rise slowly at ss, while its
typical view gives them a 0.016 ns transition, so the sign-off times the
capture registers for a sharp edge. With 1.0 to 2.0 ns assigned at every
read data pin, the reads of release 3.1 read -0.07 to -0.46 ns at 90 MHz,
and ``signoff/pending`` listed them as not shown to meet ss at that grade.
Those transitions were guesses taken from the 10% to 90% rise with 20 fF;
the standard cells' views, which time the capture registers, measure
transitions from 20% to 80%, and the load that the macro's output stage
really drives was not known. This run measures both, and times every read
of release 3.1 with the macro's own edge.

2. Method
=========

``signoff/sram_read_access.py`` (commit ``4332e50``) now also reports, for
each port and load, the worst 20% to 80% transition of the read data pins
and the time from the falling clock edge to 80% of the supply, takes any
load, and has a short sequence for slow netlists: port 0 writes both words,
then both ports read them in turn, so that every data bit rises on both
ports after a read of the other word; it stops at the sample of the last
read (64 ns in place of 95 ns) and leaves out the checks with the clock
held low. A deck that is unchanged and ran to its end is read again with
``--reuse`` rather than run again, which is how the 20 fF figures below come
from the decks of Run 036.

``signoff/sram_pin_wiring.py`` (``make sram-wiring``) sums the capacitance of
each read data pin's net in the macro's extracted layout (``make
sram-extract``, Magic, flattened, 372,916 capacitors): the macro's own wiring
from its output stage to the pin, which the kit's transistor netlist lacks.
The load that each read data pin drives in release 3.1, wire and pins, was
read from its slow-corner parasitics.

The sign-off refuses an assigned transition in the constraints: a trial
copy of ``func.sdc`` with ``set_assigned_transition`` at the read data pins
failed its ``sdc`` check ("set_assigned_transition replaces what the layout
and libraries give"). ``signoff/check_sram_edges.tcl`` (``make
check-sram-edges``, commit ``3691137``) therefore times the routed layout a
second way, at the slow corner's parasitics and at both grades: the read
arcs derated to the slower port's simulated access at the pin's 50% point,
and each port's 20% to 80% transition assigned at its read data pins, both
plus 10%. It fails where a read has negative setup slack, where a read data
pin in use has no timed path, or where a pin's load in the layout, with the
macro's own wiring behind it, exceeds the load simulated for its port.
``make signoff`` runs it after the hand-off views.

3. Results
==========

3.1 Load
--------

The macro's own wiring behind a read data pin, in its extracted layout, and
the load that the pin drives in the layout of release 3.1, wire and the
capture register's input pin, at the slow corner, are given in fF in the
following table.

=====  =============  =========  ===================  ===============
Port   Own wiring     Median     Layout               Sum, most
=====  =============  =========  ===================  ===============
0      6.67 to 9.40   7.96       2.83 to 6.13         15.53
1      3.27 to 4.08   3.48       3.12 to 5.21         9.29
=====  =============  =========  ===================  ===============

The most loaded pins are ``u_lane1.u_cf_mem`` ``dout0[5]`` and
``u_lane0.u_sc_mem`` ``dout1[13]``. The wire alone carries 1.14 to 4.45 fF,
the figure that Run 036 gave for these nets. In the extracted layout each
read data net reaches the drains of one p-channel and one n-channel
transistor, an inverter's output, and the 20 fF of Run 036 stands above
the sum at both ports.

3.2 Edge on the transistor netlist
----------------------------------

The kit's transistor netlist at ss, 1.60 V, 100 C gave the following
figures for the worst rising bit, in ns from the falling clock edge (5 and
14 fF with the short sequence, 20 fF from the decks of Run 036).

=====  ====  ===========  ==========  ===========
Port   Load  50% point    20 to 80%   80% point
=====  ====  ===========  ==========  ===========
0      5     2.803        0.616       3.131
0      14    3.220        1.045       3.753
0      20    3.453        1.273       4.084
1      5     3.269        0.665       3.623
1      14    3.701        1.089       4.243
1      20    3.939        1.346       4.619
=====  ====  ===========  ==========  ===========

Every read returned its word. The short sequence reproduced Run 036 at
5 fF: port 1 at 3.269 ns on the same bit, port 0 at 2.803 against 2.798 ns
(the full sequence also times bit 31, which the short one reads only
falling), and the least output hold at 3.367 against 3.360 ns. The 20% to
80% transition is about 1.3 ns at 20 fF, not 2 ns: the rise has a long
tail above 80%.

3.3 Extracted layout
--------------------

The short sequence ran to its end on the extracted netlist at ss with 5 fF
on each pin (the layout's own read data nets carry 2.8 to 6.1 fF), in 92
minutes on one thread, and every read went wrong: at each sample the read
data pins were low. The script's listing of the arrivals gave::

    port 1 edge 1: 16 of 16 ones rise, at 7.631 to 7.651 ns; next rising edge at 6.250 ns
    port 0 edge 2: 16 of 16 ones rise, at 7.752 to 7.855 ns; next rising edge at 6.250 ns
    port 1 edge 2: 16 of 16 ones rise, at 7.618 to 7.660 ns; next rising edge at 6.250 ns
    port 0 edge 3: 16 of 16 ones rise, at 7.756 to 7.886 ns; next rising edge at 6.250 ns
    port 1 edge 3: 16 of 16 ones rise, at 7.601 to 7.620 ns; next rising edge at 6.250 ns

Each word reached the pins 1.35 to 1.64 ns after the next rising edge and
fell away about 1.7 ns later, as that edge's precharge began. To tell a
slow read from a read started by the rising edge, the same netlist was run
with a 20 ns clock, 10 ns low (``--sequence pair --period 20``, 90 minutes).
Every read then returned its word, with the following figures in ns from
the falling edge, 5 fF on each pin.

=====  ===========  ==========  ===========  ============
Port   50% point    20 to 80%   80% point    Output hold
=====  ===========  ==========  ===========  ============
0      7.868        1.490       8.634        5.113
1      7.621        1.229       8.272        4.885
=====  ===========  ==========  ===========  ============

The word comes out as late with a 10 ns low phase as with 6.25 ns, so the
read is slow: the macro's extracted layout at ss needs about 7.6 to 7.9 ns
after the falling edge, 2.3 times the transistor netlist with the same
load (3.27 and 2.80 ns). The extraction carries capacitance only, no
resistance, and the kit's extraction rules give diffusion no wiring
capacitance, so the junctions that the transistor models hold are not
counted twice.

The extracted netlist, capacitors left out, was compared with the kit's
transistor netlist by the open layout-versus-schematic tool (``make
sram-lvs``, 14 minutes): the circuits match uniquely, with 92,694 devices
and 20,911 nets once parallel devices are merged. 132 merged devices differ
in width, 27.3 um in the layout against 54.6 um in the netlist: the
transistors with their gate held at ground on the port 1 bit lines of each
column, and in the replica and dummy columns, of which the layout holds
130 on each bit line and the netlist 260. They are off and add only
capacitance, and less of it in the layout, so the slower read of the
extracted layout is its wiring's. A copy of the extracted netlist with one
transistor taken out fails the same target.

At tt, 1.80 V, 25 C, the extracted layout with the 10 ns low phase (the
same sequence, 110 minutes) returned every word at its sample, 160 bits.
The ones of each read crossed half the supply 4.61 to 4.91 ns after the
falling edge, 2.2 times the transistor netlist at tt with the same load
(2.19 ns), but port 0's odd bits in its second read crossed it three times
within about 0.4 ns, the last about 5.2 ns after the edge, so the script
stopped on them without its table and printed the arrivals instead. At tt
the word thus reaches the pins about 1.05 ns before the end of the 80 MHz
low phase and 0.35 ns before the 90 MHz one, before the capture register's
setup, the edge's transition and any margin; the reads were not timed with
it. The extracted layout was not simulated at ff.

With those figures plus 10% (8.655 ns on the read arcs, 1.639 and 1.352 ns
of transition), ``check-sram-edges`` gives the worst read of release 3.1 as
-4.235 ns at 80 MHz and -4.930 ns at 90 MHz (``make
check-sram-extracted``). The read would need a low phase of about 10.5 ns.

3.4 Timing with the macro's edge
--------------------------------

``check-sram-edges`` takes port 0 at 20 fF and port 1 at 14 fF, each above
its most loaded pin: the read arcs at 3.701 ns plus 10%, 4.071 ns (derate
12.04 on the fastest arc), and 1.400 and 1.198 ns of transition at the pins
of ports 0 and 1. On the routed layout of release 3.1, built again from
``64890c5`` in the sign-off below, with the parasitics of its hand-off
views, it gave the following.

=========  =======================  =================  ==================
Grade      Constraints as written   Macro's own edge   Worst read
=========  =======================  =================  ==================
80 MHz     +1.009 ns                +0.780 ns          ``u_lane1.u_cf_mem``
                                                       ``dout0[5]``
90 MHz     +0.314 ns                +0.085 ns          ``u_lane1.u_cf_mem``
                                                       ``dout0[5]``
=========  =======================  =================  ==================

The capture registers stand beside the pins with no logic in front, so the
slow edge costs their setup alone: with a sharp edge at the same access the
worst read keeps +0.626 ns at 90 MHz, so port 0's edge of 1.400 ns costs
0.541 ns, while the constraints as written time that read 0.312 ns later at
the pin (a derate of 12.9 against 12.04 on the same arc). With port 1's 20 fF figures (3.939
and 1.346 ns) the check fails at 90 MHz, -0.196 ns with 148 reads negative,
and passes at 80 MHz (+0.499 ns); with a simulated load of 5 fF on port 1
it fails on the load, every one of port 1's 128 pins over it. The first is
a planted fault of the sign-off (``tests/cases/sram_edge_20ff_access.patch``).

The figures in the message of commit ``3691137`` (+0.783 and +0.088 ns)
were read on an older build in the working folder, not on release 3.1's
layout; the table above is release 3.1's.

3.5 Output hold at ff
---------------------

The transistor netlist at ff, 1.95 V, -40 C (short sequence, 5 and 14 fF,
2 and 2.5 hours side by side) returned every word, at 1.79 ns from the
falling edge at most, and held the previous word at least 1.240 ns after
the next rising edge (port 1, 5 fF). The macro's simulation model holds it
1 ns, which caps the memory clock lead at 0.5 ns.

4. Decision
===========

On the transistor netlist, with the loads above, the reads of release 3.1
meet ss at both grades with the macro's own edge, and ``make
check-sram-edges`` holds them so in ``make signoff``. The transition that
``signoff/pending`` listed is therefore answered. The constraints keep
their late derate of 12.9 (4.33 ns); their reason now names the check that
holds each pin's load within the 20 fF (``64890c5`` and ``19325bd``,
comments only). The layout, RTL and testbench of release 3.1 are unchanged.

The macro's extracted layout, which holds the wiring that the transistor
netlist lacks, reads 2.3 times more slowly at ss, and its reads miss the
low phase by 4.2 ns at 80 MHz and 4.9 ns at 90 MHz. On that figure no read
returns its word at ss at either grade, and every height would be wrong.
The capture cannot be retimed to catch the word: at 12.5 ns the word
reaches the pins 1.35 to 1.64 ns after the capture edge (80% of the supply
2.0 to 2.4 ns after that edge's time, by the run with the long low phase)
and is gone about 1.7 ns later, when the next read's
precharge starts. A capture clock delayed past that point at ss would
miss the word at ff, where the transistor netlist holds the previous word
only 1.24 ns after the rising edge (Section 3.5), and no other edge of
``pix_clk`` falls inside the window. Only a longer low phase at the macro's
clock pin mends it, a change of the clocking, which this job does not make. The reads at
ss are therefore listed plainly as a miss: ``signoff/pending`` holds a row
of the project's own with the figure and cause, in place of the row on the
transition, and the README's status and setup row say that these paths
are not shown to meet the required corner.

The low time of ``pix_clk`` on the transistor netlist's access is set by
``check-sram-edges``: 5.556 - 0.085 = 5.47 ns at 90 MHz and 6.25 - 0.780 =
5.47 ns at 80 MHz, against 5.23 ns from the sign-off's slack, with the
constraints' 0.4 ns of setup uncertainty kept in both. On the extracted
layout's figure the reads would need about 10.5 ns.

5. Sign-off
===========

Commit ``64890c5`` was cloned into a new folder beside the locked limits,
with an empty ``build/`` on a cache folder, and ``make signoff THREADS=8``
was run (72 minutes 42 seconds, exit 0), with two characterizations of the
memory running beside it. Its constraints differ from those of release 3.1
(``11dbb7d``) in comments only, and ``make signoff`` now runs
``check-sram-edges`` after the hand-off views. The build gave release 3.1's
synthesized netlist, routed netlist and DEF again, byte for byte. The
verdicts were the following::

    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS montijo_psp-90: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS montijo_psp-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check found 17 of 17 figures within their bounds of
``runs/signoff.csv`` at each grade: setup +1.026 ns at 80 MHz and +0.331 ns
at 90 MHz, hold +0.085 ns, 57.849 and 60.975 mW, as in Run 037. The faults
check caught 17 of 17 planted faults, among them the new one::

    sram_edge_20ff_access  the command exited with 2 and printed 'FAIL sram edges:'

and ``check-sram-edges`` printed::

    sram edges: func.sdc, pixel period 11.111 ns, 256 read data pins
    sram edges: constraints as written: worst read slack 0.314 ns at u_lane1.u_cf_mem.u_macro/dout0[5]
    sram edges: port 0: 128 pins, most load 15.53 fF at u_lane1.u_cf_mem.u_macro/dout0[5] (simulated 20.00 fF), transition 1.400 ns
    sram edges: port 1: 128 pins, most load 9.29 fF at u_lane0.u_sc_mem.u_macro/dout1[13] (simulated 14.00 fF), transition 1.198 ns
    sram edges: access 4.071 ns (derate 12.04): worst read slack 0.085 ns at u_lane1.u_cf_mem.u_macro/dout0[5]
    PASS sram edges

(+0.780 ns at 12.5 ns). A synthesis of ``19325bd``, whose constraints again
differ in comments only, gave the same netlist.

6. Not done
===========

No change of the clocking or of the memory (Section 4). The extracted
layout was simulated at ss and tt only, and with no resistance. No corner but ss for
the edge, no address but the two ends of the range. The macro's input
checks stay on its typical view.
