==================================================
 Run 022: STATUS.RUNNING through fillers, release
==================================================

1. Run
======

The bench accepted either value of STATUS.RUNNING while the fillers of a
line abandoned in pass 31 were issued (Run 015, Section 4), so a RUNNING
that fell at the abandon would have passed. Commit ``71ea2e3`` changes the
bench alone: RUNNING must read 1 from the abandoning beat until one cycle
less than the fillers have passed, since the sequencer issues at most one
filler a cycle, unless a pixel reset comes first; and ``framing`` reads
STATUS half-way through the fillers of each of its two lines abandoned in
pass 31 (156 and 206 fillers). The RTL, the flow and the constraints are
those of Run 021.

The changed bench was first run in the four-state simulator, on the RTL and
on a copy whose RUNNING is taken from the line state alone, and then with
the sign-off command's function checks (``--only
design,bench,coverage,mutants``). That copy became the planted fault
``running_ends_before_fillers``. Commit ``71ea2e3`` was then cloned into a
new folder with an empty ``build/``, and ``make signoff`` and ``make
release`` were run in it, with the defaults of 4 layout threads and 8
sign-off jobs: 17 minutes 56 seconds and 15 minutes 47 seconds.

2. Results
==========

In the four-state simulator all nine runs passed on the RTL (``make sim``,
26 s), and the copy failed ``framing`` at both reads::

    BENCH FAIL  456811.0 ns STATUS.RUNNING reads 0
    BENCH FAIL 1040061.0 ns STATUS.RUNNING reads 0

The function checks passed with every mutant caught::

    PASS  bench        13 of 13 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 179 s

From the clean clone every own check passed, the IHP comparison in both of
its runs::

    floorplan check: 0 of 13 items failed
    PASS clocks: memory clock lead within 0.5 ns at ss and ff in every mode
    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS
    COMPARE PASS

The planted faults, the record and the verdict of the whole sign-off,
which compared its figures with ``runs/signoff.csv``, read::

    PASS  faults       6 of 6 items passed, 70 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: lock, frozen, rebuilt, levels

The new fault was caught by the sign-off command's own simulator::

    caught by bench:run/test=framing,pclk_phase_ns=11.1,seed=3: BENCH FAIL  456511.0 ns STATUS.RUNNING reads 0

The release run ended with the same figures and verdict::

    figures: bench_line_cycles=8192 bench_latency_cycles=44 synth_cells=22777 die_area_um2=2.1712e+06
    core_area_um2=2.1393e+06 cell_area_um2=2.903e+05 wire_length_um=1.1707e+06 power_mw=70.258
    period_ns=12.5 setup_slack_ns=0.33794 hold_slack_ns=0.096794
    SIGNOFF PASS montijo_psp: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every figure equals Run 018's, mutants 30 of 30 and 20 of 20, lines and
branches 100%. The lock check had nothing to compare in the clone's
folder, which has no locked limits beside it; in the working checkout
``--only lock`` passed 2 of 2 items on the same files.

3. Not checked
==============

The two reads during fillers fall in one run of the bench, at one seed.
Other limits are those of Run 018: DRC density rules, the inside of the
SRAM macros and antenna rules at the memory inputs beyond the added gate
area were not checked.
