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

The first detailed routes ran at four threads a level and were ended by the close of a working session, with the
slice 80% through its second pass (6,962 violations) and the ingress 90% through its first. The router writes nothing
until it ends, so nothing of them was kept.

Uncapped, at seven threads
--------------------------

Both routes were started again from their global routes, at seven threads each, on the same machine as the top's
global route (one thread). The slice's passes (``make slice-route NUM_CORES=7``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17239.
   [INFO DRT-0267] cpu time = 03:38:44, elapsed time = 00:35:17, memory = 9286.03 (MB), peak = 10895.81 (MB)
   [INFO DRT-0199]   Number of violations = 4665.
   [INFO DRT-0267] cpu time = 05:19:41, elapsed time = 00:51:22, memory = 10394.32 (MB), peak = 12585.71 (MB)
   [INFO DRT-0199]   Number of violations = 4257.
   [INFO DRT-0267] cpu time = 04:08:12, elapsed time = 00:38:03, memory = 10083.35 (MB), peak = 12585.71 (MB)

The ingress's pin access alone took 14 minutes, and its first pass ended at 21,177 violations after 67 minutes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:27:20, elapsed time = 00:14:05, memory = 1013.90 (MB), peak = 1033.71 (MB)
   [INFO DRT-0199]   Number of violations = 21177.
   [INFO DRT-0267] cpu time = 06:52:07, elapsed time = 01:06:46, memory = 13218.70 (MB), peak = 14600.62 (MB)

The third pass of the slice took off only 9% of its violations, at 38 minutes a pass, so neither route would have
ended within a working session, and a route that is stopped leaves nothing. Both were stopped and started again with
the router capped (``ROUTE_PASSES=2``, the flow's ``DETAILED_ROUTE_END_ITERATION``), so that each level reaches GDS
and a whole sign-off run with the violations that are left. The router counts its passes from zero, so the cap of 2
gave three passes.

Most of the slice's violations after the second pass are end-of-line keep-outs and shorts on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    114      0     56      0      5
   EOL                  0    283      0    124      0     58      0     10      0
   Metal Spacing      103    134      0    696      0     72      0     16      0
   Recheck              1     74      0     56      0      6      0      0      0
   Short                0    325     10    245      1     62      2     14      0
   eolKeepOut           0   1494      0    395      0    246      0     63      0

Cell density
------------

The standard-cell area in 5.4 um bins of the globally routed databases, outside the SRAMs
(``DENSITY_ODB=.../5_1_grt.odb openroad scripts/cell_density.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bin density
     - ``xbar_slice`` bins
     - ``xbar_ingress`` bins
   * - under 50%
     - 190
     - 62
   * - 50 to 70%
     - 85
     - 97
   * - 70 to 80%
     - 17
     - 65
   * - 80 to 90%
     - 8
     - 147
   * - 90 to 100%
     - 0
     - 16

The ingress grew from 62.2% at placement to 72.7% at global route (``make utilization-ingress
LAYOUT_STAGE=5_1_grt``), and half of its bins hold more than 70% cells, so its router works in packed rows. The tree
left it 9,265 hold endpoints, and the flow's hold repair stopped at 32 buffers (RSZ-0064) within the setup margin. The
slice grew from 55.5% to 57.8% and is not packed, so density does not explain its router time alone.

Capped routes and whole sign-off runs
=====================================

Both partitions were routed again from their global routes with ``ROUTE_PASSES=2`` (the slice at seven threads, the
ingress at eight), finished to GDS with ``make slice-final ingress-final``, given their final views (``make
slice-views ingress-views``), and run whole through ``signoff run ... --record``.

.. code-block:: text

   xbar_slice    [INFO DRT-0199]   Number of violations = 4257.    (third pass, 32 minutes)
   xbar_ingress  [INFO DRT-0199]   Number of violations = 2719.    (third pass, after 21,177 and 3,269)

The first sign-off read of the slice stopped on its netlist, since the tree's SRAM delay buffers and their nets shared
names (``Cannot add cell `\sram_clock_delay8729' because a signal with the same name was already created``). The
final-report hook now renames such cells, and the tree step names those nets ``sram_clock_net``. The first gate-level
runs failed every test at the first edge (``ingress_port.sv:203``), because the partitions' registered resets held
random power-up values; the bench now starts both resets with a falling edge and holds the design's assertions off
until the reset has reached every register.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Sign-off figure
     - ``xbar_slice``
     - ``xbar_ingress``
   * - Setup, func, SS
     - -93.7 ps, 396 of 6,926 endpoints
     - -70.4 ps, 161 of 23,734 endpoints
   * - Hold, SS / FF
     - -7.7 ps / -30.7 ps
     - TT -1.0 ps / FF -15.1 ps; scan_out[8] output setup -23.3 ps
   * - Slew at SS
     - 58 pins over 0.32 ns, worst 0.364 ns
     - pass
   * - Router markers
     - 4,047 by sign-off's checker (4,257 left by the router); 1,374 end-of-line keep-outs on M2
     - 1,894 by sign-off's checker (2,719 left by the router)
   * - Shorts traced in the GDS
     - 214
     - 89
   * - DRC markers in the windows drawn
     - M4.S.2 78, M4.AUX.3 30, M4.S.1 22, V4.S.1-2-3 21, M5.S.2 12
     - M4.AUX.3 38, M4.S.1 34, M4.S.2 24, V4.S.1-2-3 6
   * - Static IR drop (limit 1%)
     - VSS 2.21%, VDD 2.18%, at the header SRAM of bank 2
     - 0.31%
   * - Power (typical corner)
     - 49.4 mW, 40.6 mW of it the SRAMs' stated power
     - 22.5 mW
   * - Gate-level runs
     - 24 of 24 pass
     - 24 of 24 pass
   * - Clocks
     - pass
     - port register skew 47.0 ps (limit 45.5 ps, 52 registers), clock slew 68.9 ps at TT (limit 60 ps, 3 pins)
   * - Utilization, placed / final
     - 55.5% / 57.8%
     - 62.2% / 72.7%

The slice's setup misses end at the data SRAMs' write words (``wd_in``), from the bank select, and its hold misses at
FF are on the landing registers into those words. The SRAM views are typical only, so these paths are estimates. The
IR drop peaks at the small header SRAMs between the data SRAMs, where the M5 straps of the macro grid are the only
path to the M6 pins. The ingress's setup misses are in the wake logic across ports.

Project checks on the routed partitions:

.. code-block:: text

   scan_flush: PASS xbar_slice, 9 chains, 2824 flops, 64 s            (FLUSH_STAGE=6_final make scan-flush-slice)
   scan_flush: PASS xbar_ingress, 33 chains, 11687 flops, 126 s       (FLUSH_STAGE=6_final make scan-flush-ingress)
   idle_power: PASS xbar_slice idle 0.5861 mW, full load 8.7510 mW, ratio 6.70%, limit 15%
   idle_power: PASS xbar_ingress idle 2.9261 mW, full load 22.5930 mW, ratio 12.95%, limit 15%

What was not run: no ECO on the routed databases (a trial of timing repair on a small routed design stopped with RSZ-0074 or
broke unchanged nets, so the flow repairs only at global route), no route of the top, no flat timing on extracted
parasitics, and no rebudget.

Second routes, with the level trees
===================================

Both partitions were built again from their placements with the level clock trees (`partition clock tree trials
<partition_clock_tree.rst>`_), and each level's tree step now pads its hold where one delay serves many endpoints,
before the flow's own hold repair:

- The ingress delays each cluster flit bit once, with an ``HB4xp67`` ahead of its four queue entries
  (``flow/xbar_ingress/post_cts.tcl``, 2,125 bits). The flit inputs reach the entries at the registers' mean clock
  through one input buffer, so the repair had padded each entry of each bit.
- The slice delays each of its 2,264 landing registers once, with an ``HB3xp67`` ahead of the write multiplexers
  (``flow/xbar_slice/post_cts.tcl``). The SRAMs are clocked 50 ps after the registers' mean and hold their inputs
  50 ps, and the repair had padded the write words themselves, where the bank select paths meet, until setup stopped
  it at -29.5 ps on global-route parasitics.
- Hold repair may use the ``HB`` delay cells at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's own, SS and FF)
     - ``xbar_ingress``
     - ``xbar_slice``
   * - Hold endpoints after the tree, before repair
     - 642 (9,142 before)
     - 139 (1,465 at global route before)
   * - Hold buffers after the tree
     - 3 (about 7,800 before)
     - 195 (1,795 before)
   * - Cells after the tree
     - 40,412 (45,891 before)
     - 18,930
   * - Global route overflow, usage
     - 0, 31.3%
     - 0, 37.7%
   * - Setup after repair at global route
     - -9.9 ps, 9 endpoints (-90.1 ps before)
     - -33.4 ps, 4 endpoints (-98.2 ps before)
   * - Hold after repair at global route
     - met with 39 buffers (-33.8 ps before)
     - met with 237 buffers (-34.8 ps before)
   * - Repair time at global route
     - 146 s
     - 219 s (1,281 s before)

The slice's incremental routes may now end with congestion (``flow/xbar_slice/pre_grt.tcl``), since the first run
with the new tree stopped there at GRT-0116; in this run they left none.

Detailed route
--------------

The ingress was routed at seven threads with four passes (``ROUTE_PASSES=3``), the slice at seven with three
(``ROUTE_PASSES=2``):

.. code-block:: text

   xbar_ingress  pass 0 15,681   pass 1 1,891   pass 2 1,214   pass 3 16      (46 minutes with pin access)
   xbar_slice    pass 0 12,258   pass 1 3,166   pass 2 2,725                  (52 minutes with pin access)

against 21,177, 3,269 and 2,719 for the ingress and 17,239, 4,665 and 4,257 for the slice in the first routes, whose
first pass alone took 67 and 35 minutes.

The slice was then routed again from the same global route with up to nine passes (``ROUTE_PASSES=8``, six
threads). The first three passes repeated the figures above, and the router ended clean after six, in 81 minutes:

.. code-block:: text

   xbar_slice    pass 0 12,258   pass 1 3,166   pass 2 2,725   pass 3 15   pass 4 15   pass 5 0

Whole sign-off runs
-------------------

The slice from its clean route and the ingress from its four-pass route were finished to GDS, given their views (one
session a corner) and run whole through ``signoff run``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Sign-off figure
     - ``xbar_slice``
     - ``xbar_ingress``
   * - Setup, func, SS
     - -47.0 ps, 98 of 6,926 endpoints (-93.7 ps before)
     - -16.6 ps, 21 of 23,734 endpoints (-70.4 ps before)
   * - Hold
     - passes (-30.7 ps at FF before)
     - -4.5 ps at FF in shift, 2 endpoints (-15.1 ps at FF before)
   * - Slew at SS
     - 182 pins over 0.32 ns, worst 0.374 ns (58 before)
     - 1 pin, 0.344 ns
   * - Routing, shorts
     - passes (4,047 markers and 214 shorts before)
     - 6 markers, 2 shorts (1,894 and 89 before)
   * - DRC in the windows drawn
     - passes
     - passes
   * - Static IR drop (limit 1%)
     - passes (2.21% before)
     - passes
   * - Clocks
     - pass
     - slew 69.5 ps at TT on 57 clock pins (limit 60); port register skew passes (47.0 ps before)
   * - Power (typical corner)
     - 48.6 mW (49.4 mW before)
     - 16.9 mW (22.5 mW before)
   * - Cell area
     - 2,991 um2 (3,061 before)
     - 6,890 um2 (7,644 before)

The slice's setup misses run from the landing valids through bank select into the data SRAMs' write words, and its
slew misses are new with this route. The ingress's setup misses are in the arrival logic into the entry valids.

The machine came back empty before the eighth working session, so both partitions were routed again from a clean
checkout with the same commands and six threads each (``make slice-route ROUTE_PASSES=8``, ``make ingress-route
ROUTE_PASSES=3``), finished, given their views and run whole again (``signoff run -j 4 ... --record``, runs
``slice_whole8`` and ``ingress_whole8``). The router's counts and every figure above came out the same: the slice
open on mutants, slack (-47.0 ps) and electrical, the ingress on routing, lvs, slack (-16.6 ps, hold -4.5 ps), clocks
and electrical, and ``runs/signoff.csv`` unchanged. The idle-power check on these routes (``make idle-power-slice
idle-power-ingress``) gives 6.63% at the slice (0.529 mW idle against 7.97 mW) and 11.19% at the ingress (1.92 mW
against 17.13 mW), against 15%.

ECO on the routed databases
---------------------------

The timing ECO (``make ingress-eco``, ``ECO_ROUTE_PASSES=6``) repaired the ingress on its extracted parasitics to
+0.2 ps of setup, 10 ps of hold and no slew miss, with 99 nets to route again. Its first detailed route cleared every
violation and then crashed in writing its wires back:

.. code-block:: text

   [INFO DRT-0180] Post processing.
   Signal 11 received
    2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*) in /usr/local/bin/openroad.bin

With the non-default rules taken off first, the route ended without a crash, but the ECO's own check found 38 of the
repair's new nets without wires (``eco: net12564 has no wires after the detailed route``): the incremental global
route gave them no guides. The slice's ECO, with 744 nets to route again, was stopped before its route ended, since it
gives its new nets the same incremental route. Neither ECO is in the partitions' results,
and the misses above stand.

Project checks on the second routes:

.. code-block:: text

   scan_flush: PASS xbar_slice, 9 chains, 2824 flops, 47 s            (FLUSH_STAGE=6_final make scan-flush-slice)
   scan_flush: PASS xbar_ingress, 33 chains, 11687 flops, 105 s       (FLUSH_STAGE=6_final make scan-flush-ingress)
   utilization: PASS placed xbar_slice at 55.6%, final 57.4%, target 52%, limit 57.0%
   utilization: PASS placed xbar_ingress at 62.2%, final 65.6%, target 58%, limit 63.0%

The idle power runs and flat timing were not repeated on the second routes.
