=======================================================
 Run 017: planted faults in the project's own checks
=======================================================

1. Run
======

Each of the five own checks of the Specification, Section 11.2, now has
one planted fault in the sign-off configuration. The sign-off command plants
each fault in a copy of the project and its build, runs the check there and
counts the fault as caught only when the check exits non-zero and prints the
expected text. Each check is first run on a clean copy, where it must pass
and must not print that text. The bad inputs and their generators are kept
in ``tests/cases``. The built files were those of the routed layout
finished at 00:40 (final DEF, database and netlist), the placed DEF of the
placement rebuilt at 01:46 and the IHP netlist with its equivalence proof.

The sources of this checkout are newer than its build, because they were
checked out after it, so make would lay out, synthesize and prove the IHP
netlist again before a check. Each command therefore holds the built files
that it reads with ``-o``, and the scan and IHP runs name the routed
netlist as ``CHECK_NETLIST``, as ``make signoff`` does. Each command was
first run by hand, clean and with its fault, in copies of the checkout with
the same built files. The checkout itself was not used, because the
floorplan and clock checks write into the layout's build folder. The sign-off command then ran with an
output folder of its own in the build::

    signoff run signoff/montijo_psp.toml --only faults -j 4 -v

2. Faults
=========

The faults are given in the following table.

=============================  =================  ==================================================================
Fault                          Check              What is planted
=============================  =================  ==================================================================
``swapped_height_pins``        floorplan          ``m_height_tdata[30]`` and ``[31]`` exchanged in the pin order
                                                  file, which the placed layout does not follow (patch)
``memory_clock_on_root``       clocks             ``clk0`` of ``u_lane0.u_pm_mem.u_macro`` moved from its leaf
                                                  buffer to the ``pix_clk`` port net, both nets routed again by
                                                  the router and the final DEF written anew (layout run)
``swapped_scan_links``         scan shift         the scan inputs of the last flip-flops of chains 0 and 1
                                                  exchanged in the routed netlist, so both chains keep 681 flops
                                                  and each ends on the other's tail (script)
``sequencer_state_unreset``    four-state reset   the reset value of the sequencer's line state removed from the
                                                  RTL (patch)
``tied_height_bit``            IHP comparison     ``m_height_tdata[27]`` (height bit 3 of the odd pixel) tied to 0
                                                  at the port of the IHP netlist, with its register and hold path
                                                  left on a net of their own (script)
=============================  =================  ==================================================================

The scan script finds the chain ends in the netlist, back from
``scan_out`` through buffers and inverters. The chain report of the
rebuilt placement names other end flip-flops than the routed netlist has,
and only its chain lengths still agree. The script chose
``u_seq.issue_coef_q[10]`` (chain 0) and ``u_seq.issue_coef_q[0]``
(chain 1).

A first clock fault moved the pin in the DEF text alone, with the wires
as they were. The extractor then refused the layout (``Net pix_clk is
open``, ``2 faults of the layout; no parasitics are kept``), and the check
failed only because its sessions did not finish, which is no catch. The
fault was therefore planted by a short layout run on the final database.

3. Results
==========

Every fault was caught. The command's summary was::

    PASS  faults       5 of 5 items passed, 36 s
            pass swapped_height_pins: the command exited with 2 and printed 'FAIL  south pins'
            pass swapped_scan_links: the command exited with 2 and printed 'bits wrong at scan_out'
            pass sequencer_state_unreset: the command exited with 2 and printed 's_sample_tready is unknown'
            pass tied_height_bit: the command exited with 2 and printed 'cycles differ on the height stream'
            pass memory_clock_on_root: the command exited with 2 and printed '0.50   FAIL'
            note: the project is over 3 GB, so its copies lack 647 built files of over 1 MB; a fault's needs = [paths] adds some

The files that the checks read are listed as the faults' ``needs``, so the
copies hold them. The check took 36 seconds on 4 cores, with ten copies of
the project (five clean and five with a fault), and an earlier run of the
same faults took 43 seconds. The lines that show each catch were::

    FAIL  south pins             m_height_tdata[30] before m_height_tdata[31]

    ss_100C_1v60   func   u_lane0.u_pm_mem.u_macro/clk0        3.378      0.50   FAIL
    ff_n40C_1v95   func   u_lane0.u_pm_mem.u_macro/clk0        1.203      0.50   FAIL

    chain 0    681 flops    699 bits compared    334 wrong
    chain 1    681 flops    699 bits compared    334 wrong
    FATAL: tests/scan_shift/scan_shift_tb.sv:145: SCAN FAIL 668 bits wrong at scan_out

    RESET FAIL     757.3 ns prdata of a read at 008 is unknown (000000000000000X)
    RESET FAIL    1187.5 ns s_sample_tready is unknown (000000000000000X)
    FATAL: tests/reset_x/reset_x_tb.sv:319: RESET FAIL watchdog

    COMPARE FAIL: 416 cycles differ on the height stream, 31951 pix_clk and 0 pclk cycles differ on other outputs, the first difference at 6.2 ns

Each check on the clean copy and with its fault is given in the following
table.

=================  ================================  ================================================
Check              Clean copy                        With the fault
=================  ================================  ================================================
floorplan          13 of 13 items pass               south pins fail, 12 items pass
clocks             largest lead 0.238 ns at ss,      lead 3.378 ns at ss, 1.203 ns at ff, four
                   0.074 ns at ff                    sessions over 0.50 ns
scan shift         0 bits wrong in 8 chains          334 bits wrong in each of chains 0 and 1
four-state reset   0 unknowns, 512 height beats      ``STATUS`` reads and ``s_sample_tready``
                                                     unknown, the line never ends
IHP comparison     no cycle differs in 1,024 beats   416 cycles differ on the height stream
=================  ================================  ================================================

With the memory clock on the root net, the extra load of its wire also
delays the whole ``pix_clk`` tree by 0.29 ns at ss (mean 3.529 against
3.237 ns).

4. Fix to the reset check
=========================

The testbench's memory model now calls a schedule package
(``psp_memory_schedule_pkg``) that ``reset-x`` did not compile, so the
check failed on the clean copy with ``no class or package is named
psp_memory_schedule_pkg``. ``tests/checks.mk`` now compiles the package
ahead of the model. The package stays unarmed in this check, and the check
passed again (0 unknowns, 512 height beats, 10 reads).

5. Not checked
==============

Each check meets one fault. The floorplan check holds the layout to the pin
order file, so a wrong file that the layout was built from passes it. The
clock check bounds only the lead of a memory clock, and skew and insertion
delay are printed without a limit. The scan fault was planted in the routed
netlist only.

The IHP fault also fails the run on a second count, because the damaged
netlist is not the one proved equal to the RTL. Two more ties were tried by
hand. Tying ``m_height_tdata[15]`` gave 29 differing cycles on the height
stream. Tying ``m_height_tdata[23]`` or ``[47]`` (bit 7 of a confidence)
gave none (``FIGURE ihp_mismatches 0``), and the run failed only on the
proof and on the unknown height data before the first beat. The workload's
WEIGHT (0x000B_07BE) sets SHIFT to 11, so a weight is at most 31, a
confidence at most 124, and bit 7 of a confidence is never set in the
compared run. A second compared run with SHIFT at 10 or less would cover
it. Removing the reset of ``out_valid_q`` or ``ready_q`` in the stream
slice was also tried by hand, and the four-state check caught both.
