============================================================
 Run 039: the extracted-SRAM read check in ``make signoff``
============================================================

1. Question
===========

The row ``montijo_psp-reads-extracted`` of ``signoff/pending`` lists the
memory reads at ss on the access of the macro's extracted layout as a miss
(Run 038), but ``make signoff`` did not run its check, so a whole run ended
without printing the one check of the project's own that fails. This run
shows that ``make signoff`` now runs it at both grades, prints its failure
as the listed miss, goes on, and ends by saying that the design is not
signed off, and that all else is as in Run 038.

2. Method
=========

``signoff/listed_check.sh`` runs a check whose miss stands in the pending
list (commit ``4493520``). Where the check fails at each of its expected
verdicts and its row stands, the wrapper prints the failure as the listed
miss and exits 0; it fails where the check fails and no row lists it,
where the check passes while its row stands, and where the check stops
short of its verdicts. ``check-sram-edges`` now times and prints both
grades, each with a verdict line of its own, before it fails, and the
extracted run writes logs of its own. ``make signoff`` runs
``listed-sram-extracted`` after ``check-sram-edges``, and ends, as ``make
release`` does, with ``signoff-status``, which names each row of the
project's own that stands in ``signoff/pending`` and says that the design
is not signed off while one does. ``make listed-check-cases``, part of
``make test``, runs the wrapper on four cases and requires it to fail on
three of them; CI passed on ``851a564`` with it.

Commit ``851a564`` was cloned into a new folder beside the locked limits,
with an empty ``build/`` on a cache folder, and ``make signoff THREADS=8``
was run (65 minutes 32 seconds, exit 0). A first run of the same commit in
a folder without the locked limits beside it (67 minutes 28 seconds) gave
the same lines but for the lock check, which had nothing to judge there
(30 checks passed at each level); it is not the record.

3. Result
=========

``check-sram-edges`` passed at both grades, +0.780 ns at 12.5 ns and
+0.085 ns at 11.111 ns, as in Run 038. The listed check then printed the
following, with the lists of the five worst reads and of the pins over
their load left out::

    sram edges: access 8.655 ns (derate 25.61): worst read slack -4.235 ns at u_lane1.u_cf_mem.u_macro/dout0[5]
    FAIL sram edges: 3 read data pins drive more than their port's simulated load
    FAIL sram edges: 256 reads have negative slack with the macro's own edge
    FAIL sram edges grade 12.5 ns
    sram edges: access 8.655 ns (derate 25.61): worst read slack -4.930 ns at u_lane1.u_cf_mem.u_macro/dout0[5]
    FAIL sram edges: 3 read data pins drive more than their port's simulated load
    FAIL sram edges: 256 reads have negative slack with the macro's own edge
    FAIL sram edges grade 11.111 ns
    LISTED MISS montijo_psp-reads-extracted: 2 of 2 verdicts fail, as signoff/pending lists:

The three pins over the 5 fF simulated on the extracted layout carry
5.21 fF (``u_lane0.u_sc_mem`` ``dout1[13]``), 5.95 fF (``u_lane1.u_pm_mem``
``dout0[16]``) and 6.13 fF (``u_lane1.u_cf_mem`` ``dout0[5]``), the last
being the worst read, so these reads miss by more than the figure taken at
5 fF; the row of ``signoff/pending`` now says so.

The verdicts and the run's last lines were the following::

    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS montijo_psp-90: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS montijo_psp-eco: 31 passed; not applicable: rebuilt, levels, faults
    montijo_psp is NOT SIGNED OFF: 1 row(s) of the project's own stand in signoff/pending:
        montijo_psp-reads-extracted

The build gave release 3.1's synthesized netlist, routed netlist and DEF
again, byte for byte. The record check found 17 of 17 figures within their
bounds at each level: setup +1.026 ns at 80 MHz and +0.331 ns at 90 MHz,
hold +0.085 ns, 57.849 and 60.975 mW, as in Runs 037 and 038. The faults
check caught 17 of 17 planted faults at 80 MHz and 2 of 2 at 90 MHz, and
the supply current check passed with the worst segment or via at 62.0% of
its limit.

``make release`` on the layout that it built (43 minutes 37 seconds, exit
0) passed the release bars at both grades, and ended with the same two
lines::

    SIGNOFF PASS montijo_psp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS montijo_psp-90: 31 passed; not applicable: frozen, rebuilt, levels
    montijo_psp is NOT SIGNED OFF: 1 row(s) of the project's own stand in signoff/pending:
        montijo_psp-reads-extracted

A later commit changes a comment of the flow's settings, which called the
layout at RTL freeze signed off, and documents only.

4. Not done
===========

No change of the RTL, constraints, layout or memory clocking. The listed
check does not judge the figures that it prints; the row's figures were
compared with the printed ones by reading.
