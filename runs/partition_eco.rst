=============
Partition ECO
=============

The flow repairs timing only up to global route, and both partitions miss setup and hold after routing. The ECO
stage (``make slice-eco``, ``flow/common/eco.tcl``) repairs the routed database and routes the changed nets again.
It was tried once on a copy of the routed slice, at six threads, and its result was not kept.

What the stage does
===================

The stage runs two sessions on the router's database (``5_3_fillcell.odb``). The first extracts the routed wires
to a SPEF. Extracting in the repair session made the router read pins on untouched nets as open (DRT-0206) on the
small gcd design. The second session reads that SPEF at each corner, removes the fillers, and repairs slew, setup,
hold and slew again, with the changed nets estimated from placement. The routes are hidden from the resizer during
repair, since it otherwise switches to routed parasitics and stops at RSZ-0074. Unchanged cells and the tree's 594
cells are locked around legalization. The wires of every net whose pins changed or moved are destroyed, and the
incremental global route and one capped detailed route follow. The stage then checks that every changed net has
wires again and that the ports and outline are unchanged, before it writes ``5_4_eco.odb`` over the route stage's
result.

Slice trial
===========

.. code-block:: text

   eco: routed slow setup -93.7 ps (tns -6026.4 ps), hold 12.9 ps (tns 0.0 ps)
   eco: routed fast setup 296.2 ps (tns 0.0 ps), hold -30.7 ps (tns -1030.6 ps)
   eco: routed 58 pins over their slew limit
   eco: routed 4257 router violations

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routed
     - After repair, changed nets estimated
   * - Setup at SS
     - -93.7 ps (TNS -6,026 ps)
     - -4.1 ps (TNS -16.9 ps)
   * - Hold at FF
     - -30.7 ps (TNS -1,031 ps)
     - -15.3 ps (TNS -155 ps)
   * - Pins over the slew limit
     - 58
     - 6
   * - Router violations
     - 4,257
     - 12,912 after one capped pass

The repair resized 267 cells (232 of them by threshold voltage), removed 16 and inserted 18 buffers, and added 948
hold buffers, so that 2,480 nets had to be routed again. The repair steps took about 9 minutes. The router's single
pass took 39 minutes, since even an incremental first pass visits the whole partition. It more than tripled the
violations, mostly end-of-line and shorts on M2 and M3, and left one changed net (``net12314``) with no wires, so
the stage stopped at its own check and wrote no database. No slack after routing exists for the ECO.

Not run: the ingress, the final stage on an ECO result, and ``signoff``. The ECO does not see the slice's -7.7 ps of
hold at SS that sign-off reports (the flow's view gives +12.9 ps), nor the ingress's clock slew at TT, which is not
loaded. The stage is therefore not part of ``make signoff``.
