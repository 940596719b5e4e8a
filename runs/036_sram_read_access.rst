=============================================
 Run 036: SRAM read access at ss from SPICE
=============================================

1. Question
===========

Every memory read has the low phase of ``pix_clk``: the macro returns the
word after the falling edge of its clock pin, and the capture register takes
it at the next rising edge. Both modes timed the read arcs on the macro's
only view, TT 1.80 V 25 C, with a late derate of 1.10, that is at about
0.37 to 0.40 ns. The required corner is ss, 1.60 V, 100 C. The kit's one
100 C view of a 32 x 256 macro, that of the sibling
``sram_1rw1r_32_256_8_sky130``, gives 5.919 to 7.834 ns from the falling
edge, 13 times its own 25 C figures, and with that access the reads would
miss by about 0.8 ns at 80 MHz and 1.5 ns at 90 MHz. The sibling's views
look like model output rather than simulation (its SS 25 C view is only
10% slower than its TT view, and its 0 C view faster than its 25 C view),
so neither figure could be used. The read access of
``sky130_sram_1kbyte_1rw1r_32x256_8`` was therefore simulated on the kit's
transistor netlist of the macro.

2. Method
=========

``signoff/sram_read_access.py`` writes one deck a corner and load from the
kit's netlist of the macro and the kit's combined model library (sections
``ss`` and ``tt``), runs the circuit simulator and reads its measurements.
Both clocks run at 12.5 ns with 0.15 ns edges, and the inputs change 0.5 ns
after each rising edge, as registers drive them. Port 0 writes 0x55555555
at address 0x00 (row 0, column 0) and 0xAAAAAAAA at address 0xFF (row 127,
column 1), the two ends of the word line decoder and of the column
multiplexer, and both ports then read the two words in turn, so that every
data bit toggles on every read. The access is taken from the 50% point of
the falling clock edge to the 50% point of each read data pin. Every read is
checked at the next rising edge, and a wrong or missing value fails the
run. The output hold is taken from the next rising edge, when it starts a
read of the other word, to the first change of each pin, and the word is
checked again 12.5 and 25 ns after its falling edge with the clock held low.
Each pin carries 20 fF, and again 5 fF. The decks load the kit's model
cards moved out of their device wrappers, with the mismatch terms set to
their corner value of zero, so that the simulator builds each model once
and not once for each of the macro's transistors. Before any read the
script checks that all 51 device sizes of the macro draw the same currents
with the moved cards as with the kit's library, and stops otherwise; the
102 currents agreed exactly at both corners. The runs took 40 to 48 minutes each
on one thread.

3. Results
==========

The worst access over the 32 bits, in ns from the falling edge, is given in
the following table. A negative figure is a pin that reached its new value
before the falling edge.

======  =========  ====  =====  ==========  ===  =========
Corner  Netlist    Port  Edge   20 fF       Bit  5 fF
======  =========  ====  =====  ==========  ===  =========
ss      schematic  0     rise   3.453       31   2.798
ss      schematic  0     fall   -2.143      31   -2.735
ss      schematic  1     rise   3.939       30   3.269
ss      schematic  1     fall   -2.280      31   -2.874
tt      schematic  0     rise   2.416       31   1.915
tt      schematic  0     fall   -4.041      31   -4.280
tt      schematic  1     rise   2.705       31   2.194
tt      schematic  1     fall   -4.115      29   -4.363
======  =========  ====  =====  ==========  ===  =========

The read data pins return to zero while the clock is high, as the macro
precharges its bit lines, so a word's zeros are on the pins before the
falling edge and its ones rise after it. Port 1 is the slower port. The
least output hold is 3.360 ns at ss and 1.853 ns at tt with 5 fF (3.954
and 2.101 ns with 20 fF), and every word stayed on the pins with the clock
held low. Every read returned its word at the next rising edge.

At tt the access is 2.705 ns against the typical view's slowest arc of
0.484 ns, so the view understates it 5.6 times, and at ss it is 1.46
times the tt figure.

4. Load and wiring
==================

The kit's netlist has no wiring. In the layout of Run 037 every read data
net, from the macro pin to its capture register, carries 1.1 to 4.4 fF
(the slow corner's extraction, 256 nets). The 20 fF load therefore leaves
about 16 fF for the macro's own wiring from its output stage to the pin,
which at the output stage's drive of about 0.045 ns per fF is worth 0.7 ns.
The wiring of the bit lines and word lines is not in the figure.

The macro's layout was also extracted with capacitance by Magic, flattened
(``signoff/sram_extract.tcl``, 372,916 capacitors), and the ss reads were
started on that netlist with 20 and 5 fF, two decks side by side beside
the layout runs of Run 037. Their simulated time rose slowly at first and
then faster: they reached 78 ns of the 95 ns run after 2 hours 5 minutes,
when they were stopped to end the session's runs, so they wrote no
measurement and no extracted figure was taken. A whole run takes about
2.5 hours with two decks side by side.

5. Decision
===========

The constraints time every read arc at the ss access with 20 fF plus 10%,
4.33 ns, at every corner. Their late derate on the macro's cell delay is
12.9, 4.33 ns over the view's fastest arc of 0.338 ns rounded up, and the
early side keeps 0.90 on the typical view. This is 9 times the
specification's earlier budget of 2.2 times the view. ``make
check-sram-reads`` (``signoff/check_sram_reads.tcl``) loads the placed
database with each mode's constraints at ideal clocks and no parasitics,
where each arc sees its least load, and requires every one of the 256 read
data pins in use, rising and falling, to be timed at 4.33 ns or more, and
at 2.2 times the view's slowest arc. It passes in ``func`` at 12.5 and
11.111 ns and in ``shift``, with 4.361 ns at the least, and fails on the
old derate of 1.10 (``tests/cases/sram_read_typical_derate.patch``; 512
arcs below 4.33 ns), which the sign-off now runs as a planted fault.

The read data pins rise slowly: at ss with 20 fF a rising bit takes about
2 ns from 10 to 90% and reaches 90% of the rail 4.41 ns (port 0) and
4.86 ns (port 1) after the falling edge, while the sense amplifiers are
enabled only 4.55 and 4.80 ns after it. The view gives those pins a
0.016 ns transition, so the capture registers' setup is timed for a fast
edge. On the routed layout of release 3.1, with the constraints of
``7aa4900``, a transition of 1.0, 1.5 and 2.0 ns assigned at every read data
pin gives a worst read of -0.071, -0.264 and -0.457 ns at 90 MHz and
+0.624, +0.431 and +0.238 ns at 80 MHz. The reads are therefore not shown
to meet ss at 90 MHz, and ``signoff/pending`` lists them.

Not done: no extracted figure (above), no corner but ss and tt, no address
but the two ends, no simulation of the input checks of the macro, which
stay on the typical view. The ff corner's output hold, which bounds the
SRAM clock lead, was not simulated, and the lead stays capped at 0.5 ns by
the macro model's hold of 1 ns.
