======================================================
 Run 024: memory input gates and supply current
======================================================

1. Run
======

The kit's abstract of the SRAM macro gives its inputs no gate area, so the
antenna check cannot judge the wires into them. Since the first layout, the
layout's copy of the abstract has given each input 0.06 um2, a figure that
nothing checked, and the integration notes listed the antenna ratios at the
memory inputs as unknown. Commit ``273e335`` adds the memory gate check
(``make check-memory-gates``): it flattens the kit's transistor netlist of
the macro and sums, for each input pin, the gate area (W x L x m) of the
transistors whose gate lies on that pin's net. It fails when an input has
less gate area than the abstract assumes, and on any line that it cannot
read. The check runs in ``make test`` and ``make signoff``, and a planted
fault (``memory_gate_area_overstated``) has the abstract claim 0.30 um2.
The layout is unchanged: the run-time abstract is byte for byte that of
Run 023.

The sign-off's IR drop analysis writes the current of every supply segment
and via, and leaves current density to a check of the project's own, which
the project did not have. Commit ``2e506a0`` adds the supply current check
(``make check-supply-current``, run by ``make signoff`` after the sign-off):
it holds each segment to its layer's average current limit in the
technology LEF (``DCCURRENTDENSITY``), a wire at its layer's minimum width
and a via as one cut, so that a pass holds for every real width and cut
count. ``make test`` runs it on ``tests/cases/supply_current_over_limit.csv``,
whose via4 carries 3 mA, and requires it to fail.

A first clean-clone run of commit ``273e335`` was stopped in the hand-off
views when the supply current check was added. Commit ``2e506a0`` was then
cloned into a new folder with an empty ``build/``, and ``make signoff`` and
``make release`` were run in it, with the defaults of 4 layout threads and
8 sign-off jobs: 19 minutes 59 seconds and 16 minutes 15 seconds.

2. Results
==========

The memory gate check flattened 143,910 transistors::

    pins       count  least um2   most um2  diffusion
    din0          32      0.600      0.600          0
    addr0          8      0.600      0.600          0
    addr1          8      0.600      0.600          0
    csb0           1      0.600      0.600          0
    csb1           1      0.600      0.600          0
    web0           1      0.600      0.600          0
    clk0           1      0.222      0.222          0
    clk1           1      0.222      0.222          0
    wmask0         4      0.600      0.600          0

    PASS memory gates: 57 inputs, least gate area 0.222 um2, 3.7 times the abstract's 0.060 um2

Each data, address, mask and select input drives the two input gates of
one of the macro's flip-flops (0.15 um2 of n-channel and 0.45 um2 of
p-channel gate), and each clock pin the first inverter of the clock driver
(0.222 um2). No input reaches a diffusion inside the macro. The assumed
0.06 um2 is therefore 3.7 to 10 times below the real gate area, and the
antenna check, which passed on every layout since Run 011, holds the
block's wires into the memories to a ratio 3.7 to 10 times stricter than
the rule. With the planted fault the check failed on the two clock pins::

    below the abstract's 0.300 um2: clk0 clk1
    FAIL memory gates: 2 of 57 inputs have less gate area than the abstract's 0.300 um2

The supply current check read 117,898 segments and vias of the layout's
IR drop analysis at the workload's power (tt), and the worst came to
71.4% of its limit::

    net    layer      worst   limit unit     share  place um
    VGND   met1      0.2715    2.80 mA/um     9.7%  911.95 337.28
    VGND   met4      3.6000    6.80 mA/um    52.9%  683.99 151.83
    VGND   met5      0.0000   10.17 mA/um     0.0%  180.61 151.83
    VGND   via       0.0337    0.29 mA/cut   11.6%  914.25 435.20
    VGND   via2      0.0337    0.48 mA/cut    7.0%  914.25 435.20
    VGND   via3      0.0337    0.48 mA/cut    7.0%  914.25 435.20
    VGND   via4      1.7770    2.49 mA/cut   71.4%  688.79 151.83
    VPWR   met1      0.2638    2.80 mA/um     9.4%  466.21 465.12
    VPWR   met4      3.6000    6.80 mA/um    52.9%  687.19 155.23
    VPWR   met5      0.0000   10.17 mA/um     0.0%  183.81 665.23
    VPWR   via       0.0316    0.29 mA/cut   10.9%  900.22 432.48
    VPWR   via2      0.0316    0.48 mA/cut    6.6%  900.68 432.48
    VPWR   via3      0.0316    0.48 mA/cut    6.6%  900.68 432.48
    VPWR   via4      1.7770    2.49 mA/cut   71.4%  1167.17 155.23

    PASS supply current: 117898 segments and vias, the worst at 71.4% of its limit

The worst via4 stands where a memory's lower ring stripe meets its met5
strap, at 151.83 or 155.23 um, and carries 1.78 mA; the vias there have
several cuts, so each cut carries less. The worst met4 segment, on the
same stripes, carries 1.08 mA, which the check reads at the minimum width
of 0.3 um. The met5 rows read 0, because the analysis feeds every met5
strap along its length.

On the case with a via4 over its limit it failed::

    over the limit: supply_current_over_limit via4 3.0000 mA/cut at 1167.17 155.23, limit 2.49
    FAIL supply current: 1 segments or vias over their average current limit

From the clean clone every own check passed::

    floorplan check: 0 of 13 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    PASS memory gates: 57 inputs, least gate area 0.222 um2, 3.7 times the abstract's 0.060 um2
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS
    COMPARE PASS

The whole sign-off and the release run ended as follows::

    PASS  faults       7 of 7 items passed, 106 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=8192 bench_latency_cycles=44 synth_cells=22777 die_area_um2=2.1712e+06
    core_area_um2=2.1393e+06 cell_area_um2=2.903e+05 wire_length_um=1.1707e+06 power_mw=70.258
    period_ns=12.5 setup_slack_ns=0.33794 hold_slack_ns=0.096794
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: lock, frozen, rebuilt, levels

Both runs ended with these figures, each equal to Run 018's. The planted
fault ``memory_gate_area_overstated`` was caught among the seven faults::

    the command exited with 2 and printed "inputs have less gate area than the abstract's"

As in Runs 022 and 023, the lock check had nothing to compare in the
clone's folder.

3. Not checked
==============

The metal inside the macro from each pin to its gates counts in the
antenna ratio too, and neither the abstract nor the netlist gives it, so
it was not counted. The memory gate check reads the kit's netlist, not the
macro's GDS, so it rests on the two agreeing, which the sign-off's LVS does
not judge inside the macro.

The supply current check covers the grid below met5 only, since the
analysis feeds every met5 strap along its length; the straps' own current
depends on the chip's bumps. It judges average current at the typical
power, with the SRAM power of the typical view (an estimate), and no RMS or
peak current. Wires are taken at their layer's minimum width, not their
drawn width.
