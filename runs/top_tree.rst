========
Top tree
========

The top was placed and its tree built (``make top-cts``) on the partitions' views from their tree databases
(``make slice-views ingress-views VIEW_STAGE=4_1_cts``), with the same tree settings as the partitions.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 26

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Outcome
   * - 1
     - ingress view from its placed database, with no tree
     - -4,902
     - -
     - the view gave a clock path of 2,375 ps, and the builder delayed the top's registers to 4.8 ns
   * - 2
     - ingress view from its tree database
     - -600.7
     - -20.1
     - hold repair stopped at RSZ-0060 with 2,917 buffers
   * - 3
     - hold buffers allowed up to 60% of the instances
     - -600.7
     - +10.0
     - 5,855 hold buffers; global route stopped at DRT-0073 on ``u_ingress/scan_en``
   * - 4
     - the strip's origin on the M4 track grid (203.04 um), after the pin access failure of run 3
     - -168.9
     - +10.0
     - 7,071 hold buffers; global route next

The setup misses of runs 2 and 3 were on the pclk chain's scan input, which the func constraints timed against
``clk``. The constraints now time that chain against ``pclk``; the flow's database of run 4 still carries the
earlier constraint for that one port. The worst path of run 4 is a scan input into a slice at the func period, which
the sign-off modes do not time (``scan_en`` is held at 0 in func).

Clock arrivals
==============

.. code-block:: text

   cts final report_clock_skew
   Clock clk
    804.78 source latency u_bcast_station.out_flit[1622]$_DFF_P_/CLK ^
   -224.35 target latency u_slice0/clk ^

The builder balances the top's registers to each partition's clock pin plus the insertion delay that the partition's
view states (397 to 462 ps for the slice), so the top's registers are clocked at up to 805 ps. That is 210 ps over the
595 ps budget for the whole hierarchy, and most of the 7,071 hold buffers make up the difference between those
registers and the ingress outputs. The partition trees must come down toward their 295 ps budget before the top can
meet its own.

Global route of run 4
=====================

The top's global route took the tree of run 4 on the partitions' tree-stage views, with ten rounds of rip-up
(``make top-grt NUM_CORES=1``). It ended the rounds with 891 overflows, twice the 446 of the best early route, with
M7 the worst layer:

.. code-block:: text

   M2             1242528        542273           43.64%            10 /  4 / 90
   M3             1758317        696771           39.63%             7 / 13 / 139
   M7             1700721        263237           15.48%             1 /  5 / 245
   Total          9710947       3071055           31.62%            35 / 32 / 891

The congestion report places the worst gcells on the row at y = 155.6 um, inside the slices' north edge, where the
broadcast lanes run along the pin row with five tracks left (``capacity:5 usage:13 overflow:8`` at x = 262 um). The
tree's hold buffers sit in the band as well. The flow's slew repair then found 1,630 slew misses and inserted 977
buffers in 38 minutes, and the incremental global route after it had not ended after three and a half hours, so it
was stopped. No top database past the tree was kept.

The partitions' final views have since replaced the tree-stage views, so the top's next run starts again from
synthesis. Before it, the slice pins of each lane should be grouped on the side where its station lies, so that no
lane runs along the pin row.
