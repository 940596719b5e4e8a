===========================================
Run 004: constraints held to the limits
===========================================

1. Run
======

The sign-off command was run early on the synthesized netlist of Run 001,
in both modes and at the three corners, with ideal clocks. It holds the
constraints to the locked limits. A layout stand-in (the same netlist in a
bare floorplan) then served for the crossing and structure checks.

2. Results
==========

The results are given in the following table.

============  ======  ========================================================
Check         Result  Figures
============  ======  ========================================================
lock          pass    2 of 2 items
sdc           pass    23 of 23 items
constrained   pass    19 of 19 items, resets bounded by set_max_delay alone
exceptions    pass    16 exceptions, 208 endpoints excepted, 12,663 timed
crossings     pass    11 of 11 items, 54 crossings, none unlisted
structure     fail    scan ports not yet stitched
============  ======  ========================================================

3. Changes
==========

The first crossing run failed one entry, which named the two resets as an
unchecked scheme in ``shift``. In that mode both resets are held high by case
analysis, so they cross nothing there, and the entry was removed.

The first structure run listed 20 unread inputs. Twelve are ``pwdata`` bits
20 to 31, which no register holds (WEIGHT ends at bit 19), and they are now
allowed with that reason. The other eight are ``scan_in``, which, with the
eight constant ``scan_out`` bits, are connected when the chains are stitched.

The early run noted that the design's flow constraints named the shift file,
which the main mode does not read. The design now names only the functional
file for the flow.

4. Not checked
==============

Slack, clock latencies, reference pins and what each port delay counts from
are judged only on a routed layout. The scan port budgets and the exceptions
on stitched chains are not judged before stitching.
