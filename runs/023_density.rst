=============================================
 Run 023: the kit's density rules, release
=============================================

1. Run
======

Until Run 022 the sign-off ran DRC without the kit's density rules, and
the integration notes listed density as not checked. A trial on the
layout of Run 022 (``--only drc`` with the density rules on, from a copy
of the configuration in a scratch folder) passed, so commit ``d9b75d4``
turns them on in the sign-off configuration (``[decks] density``). The
layout, the RTL and the bench are those of Run 022. Commit ``d9b75d4`` was
cloned into a new folder with an empty ``build/``, and ``make signoff``
and ``make release`` were run in it, with the defaults of 4 layout threads
and 8 sign-off jobs: 20 minutes 18 seconds and 16 minutes 32 seconds.

2. Results
==========

The kit's density deck bounds the density of each layer over the whole
block from above. DRC, with the density rules, passed::

    PASS  drc          3 of 3 items passed, 644 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The densities, one less the clear area that the deck's log gives, are
given in the following table. The GDS that the deck reads holds the SRAM
macros' own layout, so their metal is counted.

=======  ========  ==========
Layer    Density   Upper bound
=======  ========  ==========
li1      18.1%     60%
met1     20.4%     60%
met2     15.2%     60%
met3     7.3%      60%
met4     7.6%      60%
met5     7.2%      76%
=======  ========  ==========

Every own check passed, the IHP comparison in both of its runs::

    floorplan check: 0 of 13 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS
    COMPARE PASS

The whole sign-off, which compared its figures with ``runs/signoff.csv``,
and the release run each ended with the same figures and verdict::

    PASS  faults       6 of 6 items passed, 100 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=8192 bench_latency_cycles=44 synth_cells=22777 die_area_um2=2.1712e+06
    core_area_um2=2.1393e+06 cell_area_um2=2.903e+05 wire_length_um=1.1707e+06 power_mw=70.258
    period_ns=12.5 setup_slack_ns=0.33794 hold_slack_ns=0.096794
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every figure equals Run 018's. As in Run 022, the lock check had nothing to
compare in the clone's folder.

3. Not checked
==============

The kit's deck has no minimum density and no windows, so neither was
checked. The block has no metal fill. The inside of the SRAM macros and
antenna rules at the memory inputs beyond the added gate area were not
checked, as in Run 018.
