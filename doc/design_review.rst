=====================================
Montijo-PSP design review
=====================================

1. Scope
========

The plan of the sky130 port was reviewed against the block owner's
requirements before any design work. The review worked concrete cases
through the plan (area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards), and reported only faults that could be shown with a failing case.
A second review of the plan added five cases. The plan was then fixed, and
the Specification holds the fixed behaviour. The spare cells and the
metal-only ECO stage of release 1.1 were reviewed in the same way before
they were built, against the requirements, the release 1.0 project and the
sign-off command's documentation. The memory clock gating of release 2.0 was
reviewed in the same way before it was built, against the requirements, the
whole plan and the release 1.1 project. The 90 MHz speed grade of release 3.0
was reviewed against the requirements, the whole plan, the specification's
limits, the release 2.0 project and a sign-off run of release 2.0 at 80 MHz,
for the timing of each path class in each mode at both grades, the rank
count and latency, area and power.

2. Plan review
==============

The findings are given in the following table. A bench run is named by its
plusarg (``test=NAME``), and the runs are listed in the Specification,
Section 11.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The divider's nine stages share one clock gate enabled by the pass-31
       tag. When pair 255 of a line enters, the next slot carries pass 0 of
       the next line and the gate closes, so pairs 247 to 255 wait about
       8,190 cycles.
     - serious
     - Each stage's data registers load on the advance enable and that
       stage's own incoming pixel. Valid and tag registers are not gated by
       pass (Specification, Section 4.2).
     - ``test=workload`` measures the latency of every beat, beat 255
       included, and checks 256 beats and one ``tlast`` a line.
   * - 2
     - The plan allowed a latency of 34 to 48 cycles, so the ports could
       differ from the IHP part by up to 14 cycles while every check passed.
     - serious
     - The latency is fixed at 44 cycles for every iteration count
       (Specification, Section 4.3).
     - Every run asserts 44 cycles on every beat while the output is not
       stalled. The IHP comparison checks the same figure.
   * - 3
     - RATIO written during line L is copied at the start of line L+1, while
       pairs 240 to 255 of L's pass 31 are still ahead of the unwrapper, so
       they are unwrapped with the new ratio.
     - serious
     - CTRL is copied at the start of a line, RATIO and WEIGHT into a
       holding copy then and into the working copy at the start of pass 1
       (Specification, Section 6.1).
     - ``test=config_timing`` writes RATIO and WEIGHT during pass 31 and
       checks both lines against the model.
   * - 4
     - A pixel reset in pass 12 leaves the frame store sending the view-2
       and view-3 blocks, and the next line takes them as its views 0 and 1.
     - serious
     - ``s_coef_tuser`` marks beat 0 of a line's view-0 block, and after an
       abandoned line or a pixel reset coefficient beats are dropped until
       it (Specification, Section 6.3).
     - ``test=coef_faults`` applies a pixel reset and a framing fault in
       each view and a short block, each followed by a checked line.
   * - 5
     - After five lines the line-done toggle is 1. A pixel reset clears it,
       and the APB side counts a sixth line.
     - serious
     - Both ends of each event crossing are reset by ``presetn`` only. The
       configuration is sent again after either reset (Specification,
       Section 7.3).
     - ``test=reset_events`` resets each side after an odd and an even
       number of events and checks LINE_COUNT, IRQ_STATUS and that the
       engine runs again.
   * - 6
     - The turned SRAM's met4 ring stripes run parallel to met5, so plain
       met5 straps never cross them and the grid check fails.
     - serious
     - met5 straps in VGND and VPWR pairs 1.66 um apart, each macro placed
       with its lower ring stripes under one pair (Specification,
       Section 8.5).
     - Run 005: both rails pass the grid check with every ring stripe
       joined, and a trial route reaches all 712 connected memory pins.
   * - 7
     - The macro has only a typical view, and its sibling's view at 100 C
       would fail the half-period read by 0.5 ns.
     - serious
     - The read access is simulated on the kit's transistor netlist of the
       macro at ss, 1.60 V, 100 C (3.94 ns with 20 fF), and the constraints
       time every read at 4.33 ns. Capture registers have no logic in front
       and stand beside the data pins, and the SRAM clock advance is capped
       at 0.5 ns. The figures are estimates.
     - ``make check-sram-reads`` holds every read arc in use to 4.33 ns in
       both modes at both grades, and fails on the typical view's derate
       (Runs 036, 037). On that access the reads keep +0.331 ns at 90 MHz
       (Run 037), and +0.085 ns with the macro's own read data edge
       (``make check-sram-edges``, Run 038). Open: the macro's extracted
       layout reads in 7.6 to 7.9 ns at ss, and on that access the reads
       miss by over 4 ns at both grades (``signoff/pending``, Run 038), a
       miss that ``make signoff`` prints (Run 039); the block is not
       signed off. The clock
       script measures the SRAM clock lead at ss and ff in every mode, at
       most 0.36 ns in Run 018.
   * - 8
     - Samples (65535, 65535, 0, 0) give a magnitude of 76,310, which wraps
       in 16 bits to 10,774.
     - minor
     - The magnitude is carried in 17 bits and stored saturated to 16
       (Specification, Section 3.3).
     - ``test=workload`` includes clipped pixels.
   * - 9
     - Pass 0 of the first line reads the sums memory before any write.
     - minor
     - The sums memory is read only in steps 2 and 3, the weighted-sum
       memory only in views 1 to 3 (Specification, Section 5.1).
     - The memory model asserts that no never-written word is read, from
       the first beat after every reset, in every run.
   * - 10
     - A pixel below threshold in all four views gives a weight sum of 0,
       and the division is undefined.
     - minor
     - Height 0 with confidence 0, in the RTL and the model
       (Specification, Section 3.6).
     - ``test=workload`` includes dark pixels.
   * - 11
     - A ``tuser`` at beat 100 of pass 20 means that the next line has
       begun, and waiting for the next ``tuser`` discards it.
     - minor
     - The new line starts on that beat (Specification, Section 6.2).
     - ``test=framing`` sends an early ``tuser`` and checks the new line.
   * - 12
     - The sign-off command's utilisation counts macros and reads about 80%
       for this outline.
     - minor
     - The floorplan check measures standard-cell area over core area less
       macro area, and the README quotes both figures.
     - The floorplan check in CI (44.3% in Run 018), seen to fail on a pin
       order with two height pins swapped (Run 017).
   * - 13
     - ``m_height_tready`` is an input whose path reaches the advance
       register, and register-to-pin outputs have no buffer at the port.
     - minor
     - ``m_height_tready`` is budgeted as an input into the slice and the
       advance register, and each output has a buffer after its register.
     - ``signoff run --early`` in CI, and the electrical and port checks of
       Run 018.

3. Second review
================

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A line abandoned in pass 0 leaves its own coefficient block in the
       input slice, so the next line takes it and every later line uses
       the coefficients of the line before.
     - serious
     - While the sequencer waits for ``s_sample_tuser`` it drops every
       coefficient beat, ``tuser`` or not, and a line's blocks are offered
       only from its pass 1 (Specification, Section 6.3).
     - ``test=coef_faults`` abandons a line in pass 0 by a misplaced
       ``tlast`` and by a pixel reset, and checks the next line.
   * - S2
     - A stall that starts while reads are in flight makes the single
       capture register either drop the new word or overwrite the word
       that its consumer has not taken.
     - serious
     - A hold register behind each capture register saves the older word on
       the first stalled edge (Specification, Section 4.2).
     - ``test=stalls`` holds ``m_height_tready`` low at every phase around
       pass 31.
   * - S3
     - After a pixel reset the first line runs on the cleared copy of CTRL,
       and after an APB reset the pixel domain keeps the old configuration.
     - serious
     - The configuration is sent after either reset, and after a pixel
       reset both ``tready`` outputs stay low until it has arrived
       (Specification, Section 7.2).
     - ``test=reset_alone`` resets each domain alone with CTRL enabled and
       non-default RATIO and WEIGHT, and checks the next lines.
   * - S4
     - The event toggle and the reset indication cross on separate
       synchronizers, so a pixel reset can create a false event or lose a
       real one.
     - serious
     - Event crossings are reset by ``presetn`` only and are not masked
       during a pixel reset (Specification, Section 7.3).
     - ``test=reset_events`` places a pixel reset just before and just
       after each kind of event.
   * - S5
     - RATIO written during pass 0 is copied at the start of pass 1 and
       used by the running line, although a write during a line must take
       effect at the next line.
     - minor
     - RATIO and WEIGHT are saved into a holding copy at the start of the
       line and loaded into the working copy at pass 1 (Specification,
       Section 6.1).
     - ``test=config_timing`` writes RATIO and WEIGHT during pass 0 and
       checks both lines.

4. Release 1.1 review
=====================

The findings on the spare cells and the metal-only ECO stage are given in
the following table. The runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - The trial ECO changes an APB read-back, but its sign-off still reads
       the frozen RTL, model and testbench, so ``gatesim`` and ``rtl`` fail
       on the ECO netlist.
     - serious
     - The RTL, model and testbench change of an ECO is one patch in
       ``eco/`` that make applies to a copy. The variant's configuration
       names that copy as its design and the copy's synthesis as its
       synthesized netlist (Integration Notes, Section 7.2).
     - Run 026: the trial variant's whole sign-off, with every group that
       it leaves out named.
   * - 15
     - A spare ``dfrtp_2`` D input joined to a net 100 um away on met1
       breaks the side-area ratio near 70 um, and the flow's repair would
       add a diode, which changes the base layers.
     - serious
     - Every group holds two unconnected ``diode_2``. The ECO stage runs the
       antenna check and stops on a violation rather than repairing it.
     - Run 026: the trial's antenna check and ``[frozen]``. A planted fault
       joins a spare flip-flop to a distant net and must stop the stage.
   * - 16
     - Capture registers stand beside their data pins in the channels, and
       the unwrapper and height stage in the lane channels. Spares in the
       column gaps or the south band would add a long net to a half-period
       read, or cross the crowded channel mouths.
     - serious
     - Each group stands at the median place of a share of its unit's
       registers as the 1.0 layout places them, at least 10 um clear of
       every channel mouth, column gap, north margin and memory halo
       (Specification, Section 8.7).
     - Run 025: group positions, and the usage of each channel mouth at
       the first global route against release 1.0 over five placement
       draws. The floorplan check holds the positions in CI.
   * - 17
     - Groups created before the tie repair would get one tie cell for each
       of about 25 tied pins, about 800 tie cells pushed through the south
       band by legalization.
     - serious
     - Groups are created and fixed after the tie repair and before
       detailed placement, each with its own tie cell.
     - Run 025: 32 tie cells for 768 tied inputs.
   * - 18
     - Joining a spare's open output needs a new contact on its li1 pin, and
       a frozen layer list of met1 to met4 with their vias reports that as
       a base-layer change.
     - serious
     - The sign-off's frozen layer list names the layers that must stay
       unchanged, and a via counts on both metals that it joins. The plan's
       list of mcon, met1 to met4 and via to via3 would therefore fail
       every metal-only change, and li1 cannot be listed without failing
       the new contact. The variant freezes via4 and met5, and the base
       layers check holds the cells with their li1 and every layer below.
       mcon, met1 to met4 and via to via3 may change.
     - Run 026: the trial's ``[frozen]`` check with its new contacts, and
       copies of the start layout with a changed met2 wire and a changed
       met5 strap.

5. Release 2.0 review
=====================

The findings on the memory clock gating are given in the following table.
The review also recomputed the expected power (1.94 clocked pin-cycles a
cycle of 6 in each lane, about 6.0 mW of macro clock energy left and about
58 mW for the block) and found it right.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - With one gate in front of a wrapper that has a single clock, the
       capture registers run on the gated clock. The phase memory's read of
       beat 255 in pass 8v+7 is issued at one edge, but no access falls on
       the next, so the gate stays closed and pixels 510 and 511 take the
       phase of beat 254. Stalls never load the hold registers, and with the
       test enable low the 528 capture and hold flip-flops get no shift
       clock.
     - serious
     - The gates stand inside the wrappers and drive only ``clk0`` and
       ``clk1`` of ``u_macro``. The issue, capture and hold registers stay
       on the ungated ``pix_clk`` (Specification, Section 5.2).
     - The unchanged bench on every run, on the RTL and on the netlists, and
       the scan shift test through all eight chains.
   * - 20
     - The clock tree finds a memory only as a macro pin on a tap, so a gate
       whose one sink is a macro clock pin is padded to the common target
       like a register group. The lead comes out near 0 rather than
       0.25 ns, and the clock check, which bounds the lead only from above,
       still passes.
     - serious
     - The tree takes such a gate as the memory's unit, aims the pin 0.25 ns
       ahead of the mean of its capture registers and pads ahead of the
       gate. The clock check holds the lead to at least 0.15 ns at ss
       (Specification, Section 8.6).
     - The clock check on the layouts of Run 028 and Run 030, seen to fail
       on a tree built without the lead (``memory_clock_lead_lost``,
       Run 030).
   * - 21
     - A bench file bound to the memory wrappers attaches to nothing in the
       flat synthesized and final netlists, the bench may not reach inside
       the block, and a new bench file is a bench change.
     - serious
     - The wrapper RTL asserts on the ungated ``pix_clk`` that an issued
       port has its gate open and a port without an access has it closed,
       beside the existing assertion that a read and a write never meet.
       The memory model's own meet check, which looks only when ``clk0`` is
       already high at the edge of ``clk1``, is not relied on. In netlist
       runs the bench's schedule check reports a closed gate as a missing
       access (Specification, Section 5.3).
     - Planted faults ``memory_gate_enable_late`` (a gate enable one cycle
       late) and ``read_meets_write`` (a read that meets a write) each fail
       the bench by the wrapper's assertions (Run 030).

One minor note was not counted as a finding. The twelve gates can only add
to ``clock_power_mw`` (about 0.05 mW), so its goal is 7.5 mW and not the
7.2 mW of release 1.1 (Specification, Section 5.4).

6. Release 3.0 review
=====================

The findings on the 90 MHz speed grade are given in the following table.
The review also checked the grade's arithmetic (1.389 ns a full cycle,
0.694 ns a half period, 10,986 lines per second), the SRAM reads, the memory
gate enables, the stream and APB ports, the crossings and reset recovery, hold
at ff and the memory clock lead bounds, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The limits budget the scan outputs at 10 ns in ``func`` as well as the
       scan inputs. The seven pixel-chain outputs had +0.83 to +0.93 ns at ss
       in release 2.0, about -0.5 ns at 11.111 ns, so the 90 MHz sign-off
       would fail its port budgets with every register path closed.
     - serious
     - In ``func`` the setup checks from every scan input and to every scan
       output are false paths, kept in ``shift`` and for hold, with the
       budgets unchanged. The reason, that a scan input reaches only a chain
       head's scan data pin whose scan enable comes from ``scan_en`` alone
       and that each scan output is driven by a chain tail, is proved on the
       layout netlist (Specification, Section 7.4).
     - The scan-port proof on the routed netlist in every sign-off and on
       the placed one in CI, seen to fail on a chain head whose scan enable
       comes from its data (``scan_enable_from_logic``), and the port items
       of both grades' sign-offs (Run 032).
   * - 23
     - Every arctangent iteration stage, the divider, the fusion's weighted
       height and sum, the unwrapper's scaled beat, the height stage's first
       rank and quadratic term and the accumulator's sums are short of the
       1.389 ns that the grade takes, and the eleven result ranks cannot
       cover them.
     - serious
     - A table of each short rank position's deficit at 90 MHz, with the
       area and depth of each way to close it, comes first. Synthesis at the
       grade's period builds faster adders and products in every position
       for about 6,000 um2, which closes all 22 positions without moving a
       rank; no rank is moved and the RTL is unchanged (Specification,
       Section 4.4).
     - The rank table from the release 2.0 layout at 90 MHz (Run 031), the
       locked bench at 44 cycles on every run, and the 90 MHz sign-off
       (Run 032).
   * - 24
     - Nine one-iteration arctangent ranks a lane would add about 650 scan
       flip-flops (17,000 um2), past the floorplan check's 47.5% of the core
       less the macros, in an outline that may not grow.
     - serious
     - The rank table carries each fix's area. The chosen set adds about
       5,700 um2 at placement, and the utilization is reported against the
       45% target (Specification, Sections 4.4 and 8.1).
     - The floorplan check on the 3.0 placement: 45.9% (Run 032), and the
       same measure on the final layout against release 2.0's.
   * - 25
     - Ranks moved from the result registers to stages that load 1 cycle in
       4 or every cycle would add the clock load of some 250 flip-flops, so
       the clock goal of release 2.0 scaled by the clock would not hold.
     - serious
     - The specification derives both grades' power from the netlist of
       release 3.0, its ranks, widths and duties, and the goals are 60.0,
       39.0 and 8.0 mW at 80 MHz and 64.0, 39.5 and 9.0 mW at 90 MHz
       (Specification, Section 5.4).
     - Both grades' power goals in their sign-offs (Run 032).
   * - 26
     - The bench's ``register_events`` run learned the ``pclk`` edge of a
       line-done event as a count of edges from the line's end on two lines
       and expected the same count on six more. That holds only while lines
       end at one ``pclk`` phase, at 12.5 ns alone. At 11.111 ns the run
       failed at all eight ``pclk`` phases tried, 2.7 to 23 ns (one of them
       also on its own prediction of a line's end), and passed at the three
       tried at 12.5 ns, on the same RTL (Run 032, Section 3). It also learned
       the IRQ_STATUS and LINE_COUNT edges apart, so it passed a design in
       which one register takes the event an edge after the other.
     - serious
     - The run predicts each line's event edge from the time at which that
       line ends, with the delay learned as an interval of time from the
       ``irq`` rise of every line, and holds each line a few cycles in pass
       16 so that the prediction is unique. Both registers are held to the
       one edge that the interface gives. Every check of the run stays, on
       the same six lines (Specification, Section 11.1).
     - The sweep at eight phases at 11.111 ns, three at 12.5 ns and three at
       11.765 ns (``make event-sweep``, short form in ``make test``); the
       planted faults ``line_done_status_late`` and ``status_clear_wins`` at
       both grades (``make event-faults`` and both sign-offs); the bench,
       netlist, coverage and mutant checks of both grades (Run 033).
