================================================
 Run 005: supply and pin access of turned SRAMs
================================================

1. Run
======

The design review (finding 6) asks that the first floorplan run prove two
things on all eight turned macros before the floorplan is relied on: that the
met5 strap pairs reach each macro's ring, and that every long-edge signal pin
can be reached by a via to met3 at its outer end. The trial ran the floorplan,
scan, grid and placement stages on a stand-in netlist, built outside the
project, with the top's ports, the eight macros at their instance paths and
one flip-flop on each memory pin that the wrappers use. Its outline came from
the planned 400,000 um2 of cells (core 1,965.58 x 1,229.44 um). The route was
then repeated on the synthesized netlist of Run 001, placed as in Run 007.

2. Supply
=========

The first grid failed. The strap offset was taken from the lower edge of each
macro's vssd1 stripe, but the offset places a strap's center line, so every
strap pair sat 0.87 um low and half of each stripe lay outside it. pdngen
placed no via4 there, and the check reported::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (26.2000, 734.4000) - (420.9800, 735.2700) on VGND
    [WARNING PSM-0039] Unconnected instance u_lane0.u_cf_mem.u_macro/vccd1 at location (223.590um, 972.930um).
    [ERROR PSM-0069] Check connectivity failed on VPWR.

The offset is now taken from the stripe's center. Read from the macro
abstract in each of the four orientations, the lower stripes lie 1.36 to 3.10
um (vssd1) and 4.76 to 6.50 um (vccd1) above the macro's edge, which the grid
script checks before it draws. The result is given in the following table.

================================  ==================  ==================
Item                              First grid          Offset at center
================================  ==================  ==================
via4 cuts on each vssd1 stripe    0                   246
via4 cuts on each vccd1 stripe    0                   242
check_power_grid VGND             pass                pass
check_power_grid VPWR             fail (8 macros)     pass
================================  ==================  ==================

3. Pin access
=============

The first stand-in drove every pin of both ports from registers that mixed
inputs from across the block. Its detailed route ended with 3,323 violations,
nearly all "more nets than tracks" at the corners where the column gaps meet
the channels, after a global route that peaked at 364%. No violation lay on a
memory pin, and the congestion came from the stand-in's random wiring, so the
stand-in was rebuilt with local connections and the wrappers' port use (ties
on the idle port). The real netlist was then routed as well. The results are
given in the following table.

=====================================  ===============  ===============  ============
Item                                   Random stand-in  Local stand-in   Netlist
=====================================  ===============  ===============  ============
router violations at the end           3,323            0                0
connected memory pins reached          not counted      712 of 712       712 of 712
met4 stubs left by a met3 via at once  not counted      58 to 74         52 to 67
detailed route time                    16 s             1 s              9 s
=====================================  ===============  ===============  ============

Per macro, 70 of the connected pins are met4 stubs on a long edge. Those not
counted in the via row leave the stub on met4 for one track outside the edge
and drop to met3 there, which is equally legal.

4. Decision
===========

Both parts of the trial pass, so the turned floorplan stands and the fallback
of two rows of four unturned macros is not taken.

5. Not checked
==============

The stripes' vias were judged by the router's checker only, not by the
KLayout deck. The trial route ran before any clock tree, and antenna repair
inserted 20 diodes on the stand-in, which the sign-off antenna check has not
seen. IR drop was not analyzed.
