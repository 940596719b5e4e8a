===========================================
 Run 011: whole sign-off passes
===========================================

1. Run
======

The layout was rebuilt from commit ``b285cf9``, in which the lane's tag
clock also runs during reset (Run 010), and the whole sign-off command ran
on it with ``--record`` in 8 minutes 10 seconds on 8 cores. The floorplan
check (13 of 13), the clock script and the equivalence proof of the
synthesized netlist passed before it. The verdict was SIGNOFF PASS, with
frozen, rebuilt, levels and faults not applicable. Its summary lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  bench        13 of 13 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  crossings    9 of 9 items passed, 45 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  slack        42 of 42 items passed, 97 s
    PASS  routing      5 of 5 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  constrained  19 of 19 items passed, 169 s
    PASS  clocks       16 of 16 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  sdc          23 of 23 items passed, 169 s
    PASS  power        4 of 4 items passed, 200 s
    PASS  ir           2 of 2 items passed, 230 s
    PASS  gatesim      18 of 18 items passed, 237 s
    PASS  rtl          7 of 7 items passed, 375 s
    PASS  mutants      2 of 2 items passed, 427 s
    PASS  drc          3 of 3 items passed, 428 s
    PASS  lvs          196 of 196 items passed, 485 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS montijo_psp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The main figures are given in the following table. Slack on paths that
touch the memories, power and IR drop rest on the typical-only SRAM view,
so they are estimates.

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, worst             +0.295 ns (func, ss_100C_1v60)
hold slack, worst              +0.104 ns (ff_n40C_1v95)
clock skew, latency            0.437 ns, 3.36 ns at ss
clock slew at registers        111 ps at tt
placed cells                   26,384
synthesized cells              22,777
cell area                      288,251 um2
core                           1,850.6 x 1,156.0 um (2,139,270 um2)
die                            1,860.7 x 1,166.9 um (2,171,214 um2)
utilisation_pct                85.2 (macros counted)
wire length                    1,289 mm
power                          69.8 mW, of it 50.5 mW in the memories
IR drop                        0.013% (0.23 mV)
line cycles, latency           8,192, 44
lines, branches covered        100%, 99.3%
mutants caught                 93.3% (control 75.0%)
=============================  ====================================

3. Notes and what went unchecked
================================

The command noted that it did not check the memories' inputs for antenna
ratio, because the kit's abstract has no gate area. The layout was routed
and repaired against a copy of that abstract with a gate area on each
input. DRC density rules were not run. The IR drop is the block's own,
counted from its met5 straps, which are the SoC grid. The RTL comparison
rests on random cycles for 164 of 15,364 points in the fusion products.

Seven mutants survived. Four are seen at the ports (the test-mode reset
bypass, an event dropped instead of merged, ``tuser`` lost in the output
slice's second entry, and a configuration loaded in the reset window), and
the bench has since been given tests that catch each of them. Three change
only memory accesses that no output can see (a filler's phase and
coefficient reads, and a coefficient rewrite of the word just written),
and stay as survivors.

4. Own checks
=============

The project's own checks ran on the same routed netlist and passed::

    scan-shift: routed netlist build/flow/final.v
    FIGURE scan_shift_mismatches 0
    SCAN PASS 8 chains, 1380 shift cycles
    FIGURE reset_x_unknowns 0
    RESET PASS
    ihp-compare: IHP build/ihp/montijo_psp.v against the routed sky130 netlist build/flow/final.v
    FIGURE ihp_beats 1024
    FIGURE ihp_mismatches 0
    COMPARE PASS

The IHP netlist of the same RTL was proved equal to the RTL before the
comparison.
