=============================================
 Run 021: make signoff and release at 2700115
=============================================

1. Run
======

After Run 020 changed the bench's workload task and the IHP comparison,
commit ``2700115`` was cloned into a new folder with an empty ``build/``,
and ``make signoff`` and then ``make release`` were run in it (6 layout
threads, 10 sign-off jobs). The layout scripts are those of Run 018, so the
layout was built again from the same files. Both commands together took
32 minutes 29 seconds, about 18 of them for ``make signoff``.

2. Results
==========

Every own check passed, the IHP comparison in both of its runs::

    floorplan check: 0 of 13 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS
    COMPARE PASS

The whole sign-off, which compared its figures with ``runs/signoff.csv``,
and the release run each ended with the same line and figures::

    figures: bench_line_cycles=8192 bench_latency_cycles=44 synth_cells=22777 die_area_um2=2.1712e+06
    core_area_um2=2.1393e+06 cell_area_um2=2.903e+05 wire_length_um=1.1707e+06 power_mw=70.258
    period_ns=12.5 setup_slack_ns=0.33794 hold_slack_ns=0.096794
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals Run 018's, so the layout that make builds from the
committed files is the released one.

3. Not checked
==============

As in Run 018, the DRC density rules, the inside of the SRAM macros and
antenna rules at the memory inputs beyond the added gate area were not
checked.
