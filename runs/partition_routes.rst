================
Partition routes
================

Both partitions were taken from their trees (see the partition trees record) through the flow's global route with
timing repair (``make slice-final``, ``make ingress-final``), at four threads each, while the top's stages ran beside
them on the same machine.

Global route
============

The figures are the flow's own, at the slow corner with parasitics from the global route.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Level
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Slew misses
     - Repair time
   * - ``xbar_slice``
     - 0
     - -98.2
     - -590
     - -34.8
     - -1,608
     - 38
     - 30 min
   * - ``xbar_ingress``
     - 0
     - -90.1
     - -4,488
     - -33.8
     - -14,559
     - 4
     - not recorded

The slice used 59% of M3 and 45% of M5, the layers of its central channel, and no gcell overflowed:

.. code-block:: text

   M3              369631        219350           59.34%             0 /  0 /  0
   M5              342703        153053           44.66%             0 /  0 /  0

Setup at global route is 100 ps worse than after the tree on estimated wires (-0.33 and -3.0 ps), and hold is
35 ps short at both levels. Both are before extraction; the routed and extracted figures come from the whole sign-off
runs, which have not run yet.

Detailed route
==============

The slice's first pass of the detailed router ended with 17,239 violations after 52 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17239.
   [INFO DRT-0267] cpu time = 03:19:08, elapsed time = 00:51:46, memory = 9520.42 (MB), peak = 10265.84 (MB)

The second pass stood at 6,962 violations when 80% through, after 58 minutes. The ingress's first pass stood at
10,759 violations when 90% through, after 82 minutes. Both were still running when this record was written, so no
level has a routed database, GDS or DRC count yet. Four threads a level were too few for these routes: the next runs
should give each partition eight.
