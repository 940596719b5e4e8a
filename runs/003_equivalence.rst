=====================================
Run 003: netlists proved against RTL
=====================================

1. Run
======

Both synthesized netlists of Runs 001 and 002 were proved equal to a
reference that synthesis writes from the same RTL. Registers are free, each
power-up of the netlist must act as one of the RTL, both clocks are listed,
``scan_en`` is held at 0 and the eight macros are compared at their pins.
With two asynchronous clocks the check of glitches on clocks and resets is
off. The tool's own lines are kept in the equivalence excerpt under
``tools/logs``.

2. Results
==========

The jobs are given in the following table. The job on a layout netlist was
tried on the synthesized netlist, with ``scan_out`` taken off both sides, as
the layout's scan requires.

=====================================  ===============  =======
Job                                    Result           Time, s
=====================================  ===============  =======
sky130 netlist against the RTL         equivalent       11
IHP netlist against the RTL            equivalent       10
layout job, scan outputs taken off     equivalent       10
sky130 netlist, one NAND2 made a NOR2  not equivalent   31
=====================================  ===============  =======

The last job was run to see the check fail. It named the changed gate and
the first macro input that differs (``u_lane0.u_wh_mem.u_macro`` din0[6]).

3. Sign-off comparison with the RTL
===================================

The sign-off command's own register comparison was tried on the synthesized
netlist as a layout stand-in. It could not read the RTL, because its reader
takes the 24 unpacked pipeline arrays of the lanes (such as
``u_atan.x_q``, ``u_fusion.u_divider.partial_q`` and ``u_acc.sample_q``)
for memories, and cannot map them to flip-flops while each element has a
clock gate of its own. The proofs above are not affected. Packed arrays
(``logic [8:0][15:0]``) in place of unpacked ones remove the fault, and the
row stands in the pending list until they do.

4. Not checked
==============

No routed netlist exists, so the sign-off equivalence of the final netlist
with the synthesized one was not run.
