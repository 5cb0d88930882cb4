===============
Top early route
===============

The top was placed with the partitions as blocks (the slice abstract from its pin-placed database, the ingress
abstract from an earlier pin placement) and globally routed with ``make -f flow/flow.mk top-early-route``, signals on
M2 to M8 and the top grid in place, to check review finding 8: the broadcast must fit the band and the layers above
the partitions with no overflow.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Run
     - Change
     - Overflow
     - Outcome
   * - 1
     - band 35.1 um, the flow's port buffers on every top port
     - 152,998
     - the port buffers filled the band
   * - 2
     - band 47 um, no port buffers at the top, 10 rounds of rip-up
     - 418
     - M2 45, M3 100, M4 70, M5 49, M6 53, M7 56, M8 45
   * - 3
     - run 2 with the M2 adjustment raised from 0.25 to 0.6
     - 2,054
     - worse, reverted

   * - 5
     - run 2 with the rows of the channels and of a 4.3 um strip above the slices removed, so that no repair buffer
       lands at the slice pins
     - 521
     - the overflow stayed at the same places
   * - 6
     - run 5 with the M3, M5 and M7 adjustments lowered to 0.1
     - 446
     - best so far, taken into the flow
   * - 7
     - run 5 with M2, M4, M6 and M8 blocked 1.2 um either side of the slice pin row
     - 507
     - the trunks moved into the slices' top rows on M8
   * - 8
     - run 7 with M8 also blocked 6 um into the slices
     - 814
     - worse, on M6 above the blockage, dropped

.. image:: img/xbar_top_congestion.png

The congestion map of run 2 (``early_congestion_die.png`` of the run): the band is the darkest, with the worst
spots at the top edges of the slices.

A fourth run took the placement of run 2 with 40 rounds of rip-up (EARLY_ITERATIONS=40), since the cut had room
and the overflow was local. Each round took about 3.7 minutes, and the run was stopped during its 22nd round without a
final report, so it decided nothing.

Track budget at the busiest cut (x = 386.5 um, 2,448 wires) in run 2:

.. code-block:: text

   layer     wires   tracks   usable     used
   M2          667     1104      828    80.6%
   M4          681     1021      765    89.0%
   M6          510     1041      780    65.4%
   M8          590     2635     1976    29.9%
   all        2448     5801     4350    56.3%

Diagnosis
=========

The cut has room: 56% of the usable tracks, and M8 over the slices at 30%. The overflow of run 3 lies in the G-cell rows
at y = 150 to 160 um, which straddle the top edge of the slices (156.3 um), and at x near the west ends of slices 1 to
3, where the lanes turn down to the slice pins. Over the slices only M8 runs east-west, with five usable tracks in a
G-cell row, and ten rounds of rip-up left the lanes crowded into the rows next to the pins.

Runs 5 to 8
===========

Runs 5 to 8 took the placement of the grouped-gate RTL and the 22.14 um strip, with partitions from their placed
abstracts. The overflow of run 5 is again in the gcell rows from y = 150 to 160 um, at both sides of each channel:

.. code-block:: text

   rows (um)  150: 42   155: 458   160: 13   165: 6
   x (um)     120: 124  140: 46    260: 158  380: 60   400: 114

The congestion report names the broadcast nets and the repair buffers' nets. Every lane bit has one pin on each
slice, all on one row at the slices' north edge, so the global router runs many trunks along that row and across the
channel mouths, where only M8 is left over the slices. Blocking the horizontal layers along the row (runs 7 and 8)
moved the trunks but did not clear them. Lowering the vertical layers' adjustment (run 6) helped a little, and the
flow's global route now uses it with 30 rounds and goes on to detailed routing with what is left.

Open
====

The broadcast is not yet shown to fit. The next steps are more rounds of rip-up on the same placement, and, if that
fails, a pin order on the slice's north edge that keeps each lane's bits together near the side its station lies on.
