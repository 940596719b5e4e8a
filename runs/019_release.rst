===============================
 Run 019: release run, 1.0
===============================

1. Run
======

The release bars of the sign-off command (``make release``, that is
``signoff run --release``) were run on the layout, build folder and
recorded figures of Run 018, commit ``a5e0678``, with 10 jobs. At a release
nothing may stay open, extra benches do not count, and the run's figures
must lie within 2% of ``runs/signoff.csv``. The project's pending list is
empty. The run took 12 minutes 51 seconds.

2. Results
==========

The run ended as follows::

    PASS  drc          3 of 3 items passed, 437 s
    PASS  gatesim      18 of 18 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  lvs          197 of 197 items passed, 716 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 50 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=8192 bench_latency_cycles=44 synth_cells=22777 die_area_um2=2.1712e+06
    core_area_um2=2.1393e+06 cell_area_um2=2.903e+05 wire_length_um=1.1707e+06 power_mw=70.258
    period_ns=12.5 setup_slack_ns=0.33794 hold_slack_ns=0.096794
    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals Run 018's. ``frozen`` and ``rebuilt`` have nothing to
judge, because no ECO patch freezes the design and no view is committed, and
``levels`` has no hardened block below the top.

3. Not checked
==============

As in Run 018, the DRC density rules, the inside of the SRAM macros and
antenna rules at the memory inputs beyond the added gate area were not
checked.
