====
Runs
====

Each row is one run of a level's flow that decided something. Setup and hold figures are at the SS corner with
5% OCV and the 27 ps and 10 ps uncertainties, with ideal clocks unless the stage is past the clock tree. Area is
standard-cell area without the macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 10 10 8 10

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``xbar_slice``
     - `slice placement`_ 1
     - global route
     - -0.77
     - -0.77
     - -0.23
     - 0
     - -
     - 2,663
   * - ``xbar_slice``
     - `slice placement`_ 2
     - placement
     - +1.09
     - 0
     - 2 endpoints
     - -
     - -
     - 2,661
   * - ``xbar_ingress``
     - `ingress placement`_ 1
     - placement, repaired
     - -27.7
     - -145
     - +6.4 (FF)
     - -
     - -
     - about 6,500
   * - ``xbar_ingress``
     - `ingress placement`_ 2
     - placement, repaired
     - -39.6
     - -324
     - 0 endpoints
     - -
     - -
     - 6,494
   * - ``xbar_top``
     - `top early route`_ 1
     - global route
     - -
     - -
     - -
     - 152,998
     - -
     - -
   * - ``xbar_top``
     - `top early route`_ 2
     - global route
     - +142 (own logic)
     - 0
     - +19.5
     - 418
     - -
     - 1,131 (synthesis)
   * - ``xbar_top``
     - `top early route`_ 3
     - global route
     - -
     - -
     - -
     - 2,054
     - -
     - -
   * - ``xbar_top``
     - `top early route`_ 4
     - stopped in global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``xbar_slice``
     - `partition trees`_, one gate per flit
     - tree, stopped in repair
     - -23.7
     - -406
     - -
     - -
     - -
     - -
   * - ``xbar_ingress``
     - `partition trees`_, one gate per flit
     - tree, stopped in repair
     - -257.7
     - -44,289
     - -
     - -
     - -
     - -
   * - ``xbar_ingress``
     - `partition trees`_, grouped gates
     - tree, RSZ-0060
     - -204.9
     - -12,763
     - -
     - -
     - -
     - -
   * - ``xbar_slice``
     - `partition trees`_, final settings
     - tree
     - -0.33
     - -0.33
     - +11.7
     - -
     - -
     - 2,720 (placed)
   * - ``xbar_ingress``
     - `partition trees`_, final settings
     - tree
     - -3.0
     - -
     - +9.8
     - -
     - -
     - 6,562 (placed)
   * - ``xbar_top``
     - `top early route`_ 5
     - global route
     - -
     - -
     - -
     - 521
     - -
     - -
   * - ``xbar_top``
     - `top early route`_ 6
     - global route
     - -
     - -
     - -
     - 446
     - -
     - -
   * - ``xbar_top``
     - `top early route`_ 7
     - global route
     - -
     - -
     - -
     - 507
     - -
     - -
   * - ``xbar_top``
     - `top early route`_ 8
     - global route
     - -
     - -
     - -
     - 814
     - -
     - -
   * - ``xbar_slice``
     - `partition routes`_
     - global route
     - -98.2
     - -590
     - -34.8
     - 0
     - 6,962, 80% through the second pass
     - -
   * - ``xbar_ingress``
     - `partition routes`_
     - global route
     - -90.1
     - -4,488
     - -33.8
     - 0
     - -
     - -
   * - ``xbar_top``
     - `top tree`_ 1
     - tree
     - -4,902
     - -
     - -
     - -
     - -
     - -
   * - ``xbar_top``
     - `top tree`_ 2
     - tree, RSZ-0060
     - -600.7
     - -119,937
     - -20.1
     - -
     - -
     - -
   * - ``xbar_top``
     - `top tree`_ 3
     - tree, DRT-0073 in global route
     - -600.7
     - -119,937
     - +10.0
     - -
     - -
     - -
   * - ``xbar_top``
     - `top tree`_ 4
     - tree
     - -168.9
     - -120,439
     - +10.0
     - -
     - -
     - -
   * - ``xbar_slice``
     - `partition routes`_, capped
     - GDS, whole sign-off
     - -93.7
     - -6,026
     - -30.7 (FF)
     - 0
     - 4,047
     - 3,061
   * - ``xbar_ingress``
     - `partition routes`_, capped
     - GDS, whole sign-off
     - -70.4
     - -2,856
     - -15.1 (FF)
     - 0
     - 1,894
     - 7,671
   * - ``xbar_top``
     - `top tree`_ 4, global route
     - stopped in global route
     - -
     - -
     - -
     - 891
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 5, final views
     - stopped in global route
     - -
     - -
     - -
     - 1,305
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 7, final views, capped
     - GDS, whole sign-off
     - -554.1
     - -348,300
     - -26.9 (FF)
     - 364
     - 8,101
     - see the record
   * - ``xbar_top``
     - `top route`_ 8, new grid and tree step
     - global route (detailed route stopped)
     - -1,306 (global route)
     - -74,648
     - -9.9 (FF, tree stage)
     - 1,652
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 8 on the two lighter grids
     - global route
     - -848 and -513
     - -63,970 and -68,661
     - -
     - 844 and 548
     - -
     - -
   * - ``xbar_slice``
     - `partition routes`_, level tree and hold steps
     - routed clean, whole sign-off
     - -47.0
     - -1,259
     - passes
     - 0
     - 0
     - 2,991
   * - ``xbar_ingress``
     - `partition routes`_, level tree and hold steps, capped
     - routed, whole sign-off
     - -16.6
     - -131
     - -4.5 (FF, shift)
     - 0
     - 6
     - 6,890
   * - ``xbar_top``
     - `top route`_ 9, taller band
     - global route
     - -644.5 (global route)
     - -99,769
     - -11.3 (FF, tree stage)
     - 58
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 10, repair at global route
     - global route, repair stopped
     - -354 (global route)
     - -205,466
     - -8.2 (FF, tree stage)
     - 75
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 11, tree-stage views
     - global route, hold repair stopped
     - -156.6 (global route)
     - -206
     - 1,676 endpoints unrepaired
     - 140
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 12, tree-stage views
     - global route
     - -169.5 (global route)
     - -314
     - -43.4 (FF, 13 endpoints)
     - 168
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 13, routed views
     - global route, hold repair stopped
     - -64.9 (global route)
     - -4,726
     - 2,138 endpoints, -86.3 (FF)
     - 155
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 14, routed views
     - global route, hold repair stopped
     - -67.4 (global route)
     - -5,015
     - 1,666 endpoints (FF)
     - 198
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 15, routed views
     - global route
     - -74.7 (global route)
     - -6,331
     - -33.2 (FF, 1 endpoint)
     - 200
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 16, ingress 89 ps later
     - global route, hold repair stopped
     - -129.2 (global route)
     - -781
     - 2,360 endpoints (FF)
     - 128
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 17, ingress 44 ps later
     - global route, hold repair stopped
     - -69.4 (global route)
     - -1,772
     - 797 endpoints (FF) before repair
     - 130
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 18, trunks to the strip, leads on the platform's estimate
     - global route
     - -158.0 (global route)
     - -255
     - -33.9 (FF, 44 endpoints)
     - 0
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 18, five capped router passes
     - GDS, sign-off but drc
     - -164.2
     - -3,391
     - -38.2 (FF, 115 endpoints)
     - 0
     - 961
     - 7,061 (cells)
   * - ``xbar_top``
     - `top route`_ 20, from synthesis, settings rows and port buffers fixed
     - global route
     - -204.2 (global route)
     - -785
     - -65.2 (FF, 6 endpoints)
     - 0
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 20, five capped router passes
     - GDS, whole sign-off
     - -193.0
     - -2,175
     - -54.6 (FF, 338 endpoints)
     - 0
     - 925
     - 7,034 (cells)
   * - ``xbar_top``
     - `top route`_ 21, reset copies, grid within the deck's widths, valids near the slices, ingress lead 220 ps
     - global route
     - -170.4 (global route)
     - -
     - -59.5 (FF)
     - 0
     - -
     - -
   * - ``xbar_top``
     - `top route`_ 21, five capped router passes and the timing ECO
     - GDS, whole sign-off
     - -120.1
     - -977
     - -19.4 (FF, 1,594 endpoints)
     - 0
     - 99
     - 6,752 (cells)
   * - ``xbar_slice``
     - `partition ECO`_ 3, margin 30 ps, five passes
     - GDS, whole sign-off
     - -29.8
     - -393
     - passes
     - -
     - 0
     - 3,020 (cells)
   * - ``xbar_ingress``
     - `partition ECO`_ 3, margin 30 ps, five passes
     - GDS, whole sign-off
     - -17.7
     - -90
     - -7.7 (shift, FF)
     - -
     - 2
     - 6,898 (cells)
   * - ``xbar_slice``
     - `partition ECO`_ 3 signed off against the new budgets (slice_whole10)
     - GDS, whole sign-off
     - -247.6
     - -8,623
     - -21.6 (SS, 994 endpoints)
     - -
     - 0
     - 3,020 (cells)
   * - ``xbar_ingress``
     - `partition ECO`_ 3 signed off against the new budgets (ingress_whole10)
     - GDS, whole sign-off
     - -116.0
     - -3,412
     - -13.5 (FF, 1,181 endpoints)
     - -
     - 2
     - 6,898 (cells)
   * - ``xbar_ingress``
     - `partition ECO`_ 4, repair to the new budgets, not adopted
     - ECO route
     - -53.5 (ECO extraction)
     - -1,925
     - +20.0
     - -
     - 263 (router)
     - -
   * - ``xbar_ingress``
     - `partition ECO`_ 5, setup and slew only, split budgets (ingress_whole11)
     - GDS, whole sign-off
     - -51.0
     - -774
     - -24.5 (FF, 1,981 endpoints, inputs)
     - -
     - 2
     - 6,901 (cells)
   * - ``xbar_ingress``
     - `partition ECO`_ 6, a delay cell on the east port's arrival leaf and a second round (ingress_whole12)
     - GDS, whole sign-off
     - -36.5
     - -748
     - -17.2 (FF, 1,376 endpoints, inputs)
     - -
     - 1
     - 6,910 (cells)
   * - ``xbar_slice``
     - `partition ECO`_ 4, setup and slew only, split budgets (slice_whole11)
     - GDS, whole sign-off
     - -26.3
     - -499
     - -25.3 (SS, 1,060 endpoints)
     - -
     - 0
     - 3,000 (cells)
   * - ``xbar_slice``
     - `partition ECO`_ 5, hold inside as well, split budgets (slice_whole12)
     - GDS, whole sign-off
     - -38.5
     - -251
     - -24.6 (SS, 1,024 endpoints, inputs)
     - -
     - 0
     - 3,016 (cells)
   * - ``xbar_top``
     - `top route`_ 21, second ECO with the ingress clock chain edit (top_whole22)
     - GDS, whole sign-off
     - -9.0
     - -18
     - -10.4 (FF, 62 endpoints)
     - 0
     - 100
     - 6,794 (cells)
   * - ``xbar_top``
     - `top route`_ 22 on the slice's ECO 5 abstract, two ECO rounds with the long clock wires buffered (top_whole24)
     - GDS, whole sign-off
     - -52.6 (scan_out[1]; inside passes)
     - -53
     - -6.8 (FF, 16 endpoints)
     - 0
     - 192
     - 6,874 (cells)
   * - ``xbar_slice``
     - `short reset`_, rebuild on the mended RTL, first ECO (slice_whole13)
     - GDS, whole sign-off
     - -385.5
     - -2,141
     - -11.0 (SS, 1 endpoint)
     - -
     - 169
     - 3,182
   * - ``xbar_ingress``
     - `short reset`_, rebuild on the mended RTL, first ECO with the delay cell (ingress_whole13)
     - GDS, whole sign-off
     - -100.0
     - -7,412
     - -41.1 (FF, 248 endpoints)
     - -
     - 0
     - 7,093
   * - ``xbar_top``
     - `short reset`_, top route run 23 on the partitions' early views
     - detailed route, no ECO
     - -125.5 (global route)
     - -4,914
     - -
     - 0
     - 118
     - -

   * - ``xbar_ingress``
     - `short reset`_, second round without the delay cell, clock gate buffers moved (ingress_whole14)
     - GDS, whole sign-off
     - -107.2
     - -5,958
     - -43.3 (FF, 254 endpoints)
     - -
     - 1
     - 7,089
   * - ``xbar_slice``
     - `short reset`_, third ECO round after the detour guides (slice_whole14)
     - GDS, whole sign-off
     - +7.4
     - 0
     - -17.8 (TT, 13 endpoints, inputs)
     - -
     - 169
     - 3,203
   * - ``xbar_ingress``
     - `short reset`_, third ECO round with hold on the failing cluster inputs (ingress_whole15)
     - GDS, whole sign-off
     - -112.0
     - -8,431
     - -2.7 (FF, 62 endpoints)
     - -
     - 0
     - 7,105
   * - ``xbar_slice``
     - `short reset`_, fourth ECO round, 25 router passes (slice_whole15)
     - GDS, whole sign-off
     - +7.4
     - 0
     - -17.1 (FF, 38 endpoints, inputs)
     - -
     - 49
     - 3,203
   * - ``xbar_top``
     - `short reset`_, top route run 23 after two ECO rounds (top_whole25)
     - GDS, whole sign-off
     - -141.5
     - -4,069
     - -7.9 (FF, 206 endpoints)
     - 0
     - 9
     - 6,879

.. _short reset: short_reset.rst
.. _slice placement: slice_placement.rst
.. _ingress placement: ingress_placement.rst
.. _top early route: top_early_route.rst
.. _partition trees: partition_trees.rst
.. _partition routes: partition_routes.rst
.. _top tree: top_tree.rst
.. _top route: top_route.rst
.. _partition ECO: partition_eco.rst

Records of the function runs are in `bench and mutants <bench_mutants.rst>`_ and
`throughput <throughput.rst>`_.
