====================================================
 Run 037: release 3.1, reads timed at the ss access
====================================================

1. Change
=========

Run 036 put the read access of the memory at ss at 3.94 ns with 20 fF,
against 0.37 to 0.40 ns on the typical view with 10%. The constraints of
both modes now derate the macro's read arcs late by 12.9, so that every
read arc is timed at 4.33 ns or more (``7aa4900``). Synthesis reads the
same constraints, so the block was synthesized and laid out again from the
unchanged RTL and scripts, and the trial ECO's change file was written
again for the new names (``11dbb7d``).

A first layout in a separate folder showed the reads fitting the low phase
at both grades (+0.314 ns at 90 MHz and +1.009 ns at 80 MHz in ``make
paths``), so the capture was not retimed. The same layout built with 4 and
with 8 layout threads gave the same synthesized netlist, DEF and routed
netlist, byte for byte.

2. Run
======

Commit ``11dbb7d`` was cloned into a new folder beside the locked limits,
with an empty ``build/`` on a cache folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` and then ``make release THREADS=8`` were
run. ``make signoff`` built the layout from the committed files, ran the
project's own checks and the hand-off views, ran the sign-off of the 80 MHz
grade, then of the 90 MHz grade with the rank positions, checked the supply
currents and ran the sign-off of the trial ECO variant (93 minutes 42 seconds in all, exit 0,
with a characterization of the memory in another folder running beside it). ``make
release`` ran the release bars of both grades (55 minutes 37 seconds, exit
0), whose record check found 17 of 17 items within their bounds of
``runs/signoff.csv`` at each grade, and whose lock check found the 8
locked files equal.

3. Results
==========

The verdicts were the following::

    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS montijo_psp-90: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS montijo_psp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels      (release bars)
    SIGNOFF PASS montijo_psp-90: 31 passed; not applicable: frozen, rebuilt, levels   (release bars)

The trial ECO variant (ID revision, the change file of release 3.1) kept
the base layers, pins, pin order, outline, via4 and met5 unchanged (6 of
6 frozen items), proved equal to its synthesized netlist, and timed at
+0.331 ns setup and +0.085 ns hold at 90 MHz, with its bench, netlist,
coverage and mutant checks passed. It is not released.

The sign-off's timing read the derate as written (``effective.sdc``)::

    set_timing_derate -cell_delay -late 12.900000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8}]

and noted "derating factor greater than 2.0" on that line of each mode's
constraints. The worst setup end at ss is a memory read at both grades::

    slack  max  setup  1.025791  u_lane1.u_cf_mem.u_capture.capture_q[5]$_DFF_P_/D  u_lane1.u_cf_mem.u_macro/dout0[5]   (80 MHz)
    slack  max  setup  0.331291  u_lane1.u_cf_mem.u_capture.capture_q[5]$_DFF_P_/D  u_lane1.u_cf_mem.u_macro/dout0[5]   (90 MHz)

The worst register path keeps +1.955 ns at 80 MHz and +0.566 ns at
90 MHz, and the memory clock gate enables +5.032 and +3.643 ns. The
minimum low time of ``pix_clk`` that the reads need is the half period
less the read slack, 5.224 ns at 80 MHz and 5.225 ns at 90 MHz, given as
5.23 ns. The planted fault ``sram_read_typical_derate`` failed ``make
check-sram-reads`` as it must (16 of 16 faults at 80 MHz), and the project's
check passed in ``func`` at both grades and in ``shift``, with 4.361 ns at
the least.

The figures of the release against release 3.0 (Run 034) are given in the
following table.

==========================================  ==================  ==================
Figure                                      3.0                 3.1
==========================================  ==================  ==================
setup at ss, 90 MHz / 80 MHz, ns            +1.031 / +2.420     +0.331 / +1.026
read slack at ss, 90 MHz / 80 MHz, ns       about +4.6 / +5.3   +0.331 / +1.026
hold at ff, ns                              +0.102              +0.085
synthesized cells                           24,752              24,443
placed cells, spares apart                  28,217              28,034
cell area on the final layout, um2          309,093             299,318
utilization at placement                    45.9%               45.9%
power at tt, 90 MHz / 80 MHz, mW            61.4 / 58.2         61.0 / 57.8
clock network, 90 MHz / 80 MHz, mW          8.3 / 7.5           8.0 / 7.2
IR drop, 90 MHz / 80 MHz                    0.013% / 0.012%     0.019% / 0.017%
pix_clk insertion delay at ss, ns           3.107               2.826
pix_clk skew at ss, project's check, ns     0.267               0.244
memory clock lead at ss, ns                 0.191 to 0.321      0.176 to 0.291
own draw: mouths at first global route      52.4, 58.7, 46.7%   58.7, 58.9, 53.5%
own draw: tightest area, die over 100%      129%, 2.6%          119%, 3.9%
==========================================  ==================  ==================

The lane 0 and lane 1 mouths of the flow's own draw read about 6 points
higher than release 3.0's, while the tightest area is lower. No other
placement draws were taken, so the channel-mouth observation of Run 031
stands, and detailed routing ended with 0 violations. The IHP reference
gave the same height streams as the routed netlist, 0 of 1,024 beats
different in each of two runs, the scan chains shifted with 0 wrong bits,
and the ``register_events`` sweep passed 14 of 14 pairs, with both planted
event faults failing.

Not run: other placement draws, and any corner of the SRAM beyond the
access that Run 036 simulated.
