==================================================
 Run 012: make signoff from a clean checkout
==================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``b696a0e`` with an empty
build folder and an empty home folder, after CI had run there. It rebuilt
synthesis, the layout to GDS, the IHP reference, the floorplan and clock
checks, the project's own checks and the hand-off views, and then ran the
whole sign-off command. It took 14 minutes with other jobs running on the same machine. The
verdict was::

    SIGNOFF PASS montijo_psp: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Results
==========

Every figure equalled Run 011, so the flow repeats exactly from the
committed files, and the record check passed against ``runs/signoff.csv``
(17 of 17 figures). The frozen outline was rebuilt unchanged, and the
floorplan check read 44.4% utilization. The own checks passed::

    SCAN PASS 8 chains, 1380 shift cycles
    RESET PASS
    COMPARE PASS

CI in the same clone (``bash .ci/run``) passed in 3 minutes 24 seconds.
