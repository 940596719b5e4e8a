======
Runs
======

Each run that decided something has a record beside this file. Timing
figures are at the slow corner, synthesis figures are estimates with ideal
clocks, and area counts the eight macros. Placement figures are taken with
ideal clocks, and those in parentheses after a trial global route. The runs
are given in the following table, one row a run, in order.

.. csv-table::
   :header: "Run", "Stage reached", "WNS, ns", "TNS, ns", "Hold, ns", "Overflow", "DRC", "Area, um2"

   "001", "synthesis, sky130", "+0.08", "0", "not timed", "n/a", "n/a", "1,755,421"
   "002", "synthesis, IHP reference", "+0.10", "0", "not timed", "n/a", "n/a", "1,230,962"
   "003", "equivalence of both netlists", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "004", "early sign-off of constraints", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "005", "trial detailed route of the macro pins, stand-in netlist", "n/a", "n/a", "n/a", "0", "0", "n/a"
   "006", "placement, trial global route", "-0.46 (-4.28)", "-0.46 (-51.9)", "+0.25", "0", "n/a", "1,803,830"
   "007", "placement, trial global and detailed route", "+0.19 (-0.34)", "0 (-1.87)", "+0.23", "0", "0", "1,804,067"
   "008", "clock trees and global route, hold at ff", "-0.59", "n/a", "+0.10", "0", "n/a", "1,823,270"
   "008", "routed, repaired on extracted wires, filled, GDS, hold at ff", "+0.212", "0", "+0.092", "0", "0", "1,825,218"
   "009", "whole sign-off, FAIL: npc.2 and the RTL comparison", "+0.167", "0", "+0.121", "0", "9", "1,822,060"
   "010", "whole sign-off, FAIL: mutant check's base run", "+0.390", "0", "+0.068", "0", "0", "1,819,385"
   "011", "whole sign-off, PASS", "+0.295", "0", "+0.104", "0", "0", "1,813,951"
   "012", "make signoff from a clean checkout, PASS", "+0.295", "0", "+0.104", "0", "0", "1,813,951"
   "013", "flush outer columns, north margin kept for wires, first global route over five seeds", "-0.163 to +0.161 (first route)", "n/a", "n/a", "0", "n/a", "n/a"
   "013", "seed 1 routed, layout and timing checks of the sign-off command", "+0.265", "0", "+0.086", "0", "0", "1,811,188"
   "014", "designed pixel clock tree, routed, slack, clocks and electrical of the sign-off command", "+0.338", "0", "+0.097", "0", "0", "n/a"
   "015", "bench: memory access schedule, merged events and STATUS at every read; 30 of 30 mutants", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "016", "IHP reference against the routed netlist on the bench's workload run, 0 of 1,024 beats differ", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "017", "planted faults, each own check caught its fault (5 of 5)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "018", "make signoff from a clean checkout with --record, PASS", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "019", "release run, PASS", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "020", "IHP comparison repeated at the reset WEIGHT, no height bit fixed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "021", "make signoff and release run at 2700115, PASS, figures equal to Run 018", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "022", "bench holds STATUS.RUNNING through fillers; make signoff and release run at 71ea2e3, PASS, figures equal to Run 018", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "023", "the kit's density rules in DRC; make signoff and release run at d9b75d4, PASS, figures equal to Run 018", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "024", "memory gate and supply current checks; make signoff and release run at 2e506a0, PASS, figures equal to Run 018", "+0.338", "0", "+0.097", "0", "0", "1,815,998"
   "025", "spare cells: 32 groups, routed layout (the flow's figures); channel mouths over five placement draws", "+0.398", "0", "+0.094", "0", "0", "1,819,926"
   "026", "trial metal-only ECO, whole sign-off of the variant at 27befc7, FAIL on the record alone (no row yet)", "+0.388", "0", "+0.096", "0", "0", "1,819,926"
   "027", "release 1.1: make signoff with --record and release run at 18e607a, PASS, ECO variant PASS", "+0.388", "0", "+0.096", "0", "0", "1,819,926"
   "028", "memory clock gates: gates placed by the tree against gates fixed before placement, channel mouths over ten draws, power, the clock trim; whole sign-off and release run of the untrimmed layout at 517c5d2, PASS", "+0.285", "0", "+0.065", "0", "0", "1,823,074"
   "029", "trial metal-only ECO written again for the 2.0 netlist", "+0.285", "0", "+0.065", "0", "0", "1,823,074"
   "030", "release 2.0: make signoff with --record and release run at b8f12b8, PASS, ECO variant PASS", "+0.285", "0", "+0.065", "0", "0", "1,823,074"
   "031", "90 MHz grade: rank table of 2.0 at 11.111 ns (22 positions short), synthesis at the grade, clock trim left out, channel mouths over ten draws, ECO change file", "+1.031", "0", "+0.102", "0", "0", "1,834,793"
   "032", "release 3.0 candidate at a137fd5: 80 MHz PASS and release bars pass; 90 MHz OPEN on the locked bench's register_events run; ECO variant at 90 MHz", "+1.031 (90 MHz), +2.420 (80 MHz)", "0", "+0.102", "0", "0", "1,834,793"
   "033", "register_events predicts each line's event edge from its end time: 14 of 14 period and phase pairs pass, 2 planted event faults fail at both grades; bench, netlists, coverage and mutants pass at both grades on a137fd5", "not run (layout of 032)", "not run", "not run", "not run", "not run", "1,834,793"
   "034", "release 3.0 from a clean clone of 3511a4b (layout of a137fd5, mended bench): SIGNOFF PASS at 80 and 90 MHz and for the ECO variant, release bars pass at both grades", "+1.031 (90 MHz), +2.420 (80 MHz)", "0", "+0.102", "0", "0", "1,834,793"
   "035", "README in short form, release history and make targets moved to the integration notes; citations resolved; no layout run", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "036", "SRAM read access on the kit's transistor netlist: 3.94 ns at ss 1.60 V 100 C and 2.71 ns at tt with 20 fF, against 0.48 ns on the typical view; reads timed at 4.33 ns; extracted layout not simulated to the end", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "037", "release 3.1 from a clean clone of 11dbb7d (reads timed at the ss access, synthesized and laid out again): SIGNOFF PASS at 80 and 90 MHz and for the ECO variant, release bars pass at both grades", "+0.331 (90 MHz), +1.026 (80 MHz)", "0", "+0.085", "0", "0", "1,825,019"
   "038", "SRAM reads with the macro's own edge (check-sram-edges: +0.085 ns at 90 MHz, +0.780 ns at 80 MHz); extracted SRAM layout reads in 7.6 to 7.9 ns at ss and misses by 4.2 to 4.9 ns (listed); release 3.1's layout rebuilt from 64890c5, SIGNOFF PASS at 80 and 90 MHz and for the ECO variant", "+0.331 (90 MHz), +1.026 (80 MHz)", "0", "+0.085", "0", "0", "1,825,019"
   "039", "make signoff runs the extracted-SRAM read check at both grades and prints its miss (-4.235 ns at 80 MHz, -4.930 ns at 90 MHz) as the listed row, then ends not signed off; release 3.1's layout rebuilt from 851a564, SIGNOFF PASS at 80 and 90 MHz and for the ECO variant", "+0.331 (90 MHz), +1.026 (80 MHz)", "0", "+0.085", "0", "0", "1,825,019"
