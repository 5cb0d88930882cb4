==========================================
Short rst_n and the rebuild of every level
==========================================

Two faults appeared with ``rst_n`` held low for one ``clk`` period, the shortest time that the interface allows. Both
were mended in the RTL, and every level was then built again from synthesis, routed, repaired and signed off whole.

Faults
======

The fabric reset reaches the link output registers at the third edge after ``rst_n`` falls: ``u_rst_sync_clk``
asserts at once, then the instance's reset register in the top, the partition's entry register, and the synchronous
reset of ``in_credit`` in ``ingress_port`` and of the drain register in ``slice_drain``. A pulse of one period left
``in<p>_credit`` and ``out<s>_valid`` at their values from before the reset at edges 1 and 2 after the rise. A cluster
that leaves reset at edge 1 then counts a credit too many.

The APB half of the settings and snapshot handshakes is reset on a ``pclk`` edge, up to 10 ns after the fall, while
the fabric half was released about three ``clk`` edges after the rise. The fabric half then took the stale request
and loaded the older settings word, so that the ingress returned its initial credits before the APB side had seen
the reset, and a port disabled by a write just before the pulse returned them too.

Mend
====

- The top ANDs each ingress ``in_credit`` with ``fabric_rst_n``, the output of the reset synchronizer, and asserts
  each slice's ``rst_n`` with it as well (``slice_rst_n & fabric_rst_n``). The slice ANDs ``out_valid`` with its
  ``rst_n``. ``out_valid`` and ``in<p>_credit`` are then 0 from the fall of ``rst_n``. The ingress is unchanged.
- The gates' release is false by function: the register behind each gate is 0 in the cycle in which its reset input
  rises. Assertions in ``xbar_top`` and ``slice_drain`` check this in every bench run, and the constraints cut those
  paths (slice: ``rst_n`` to ``out_valid``; top: through ``u_slice*/rst_n`` and ``u_slice*/out_valid``). The top's
  ``in<p>_credit`` gates stay timed.
- ``u_apb_seen_sync``, a reset synchronizer in ``clk`` on ``fabric_rst_pclk_n``, holds the fabric half of both
  handshakes (``link_rst_clk_n``) until the APB half has been reset. The top's sign-off configuration gained a reset
  crossing entry for it, and the entry of the raw resets now names the eight synchronizer stages that it covers
  (``signoff --only crossings`` on the placed top: 6 of 6 items pass).

Tests
=====

The top bench's ``fabric_reset`` test ends with 16 pulses of 909 to 959 ps at random phases under full uniform load,
with every output checked at edges 1 to 4 after the rise, then 12 pulses with 0xFB in force, and a pulse 0.5 to
3.8 ns after the ``pclk`` edge that completes a write of 0xFB, three times at each parity of the settings toggle.
Eight more pulses follow with every port queue full (see `Cluster valids at edge 1`_).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL before the mend (443d61a)
     - RTL after the mend
   * - ``fabric_reset``, seed 1
     - ``in0_credit, in6_credit, in7_credit, out0_valid, out1_valid, out2_valid, out3_valid sampled 1 at edge 1
       after rst_n rose``
     - ``BENCH PASS``
   * - 0xFB pulses alone, seeds 1 to 40
     - an early credit in 7 of 12 pulses (seed 1), a failure in every seed
     - pass in every seed
   * - write then pulse, odd toggle count
     - ``in2_credit while port 2 is disabled`` at edge 9
     - pass
   * - write then pulse, even toggle count
     - pass (this case does not show the fault)
     - pass

The design check allows 12 bench runs, so the new steps run inside ``fabric_reset`` rather than as tests of their own.
The slice bench now expects ``out_valid`` to be 0 while ``rst_n`` is low. ``signoff --only lock,design,bench,coverage``
passes at the top (bench 16 of 16, coverage 3 of 3) and at the slice, and ``make reset-xcheck`` passes with its
negative target failing as expected.

Rebuild
=======

The build area was empty, so every level was built again from synthesis with the committed flow. The partitions now
place on the budgets split on top route run 21, which the layouts at 443d61a only met through their ECOs, so their
trees differ and the ingress ECO's named buffers no longer existed (kept in ``flow/archive/eco_443d61a.mk``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Run
     - Result
   * - ``xbar_ingress``
     - ``make ingress-route ROUTE_PASSES=3`` (six threads), then the ECO with the delay cell found from its register
       (``register:g_port[7].u_port.arrival[0]``) and a second round; signed off whole as ingress_whole13
     - setup -100.0 ps at func SS (147 endpoints; port 7's arrival register into port 0's entry valid, 37 ps of it in
       the delay cell), ``bcast_wake[2]`` -87.5 ps, hold -41.1 ps at FF on cluster inputs, 51 clock pins over 60 ps
       at TT; routing clean (0 markers), LVS, drc, IR, mutants, gatesim pass
   * - ``xbar_ingress``
     - the same route, ECO without the delay cell and with the five clock gate buffers of those 51 pins sized up
       and moved, two rounds, final stage and views
     - by the ECO's own two-corner extraction setup -107.2 ps, hold -37.2 ps, 1 router violation; not signed off
   * - ``xbar_slice``
     - ``make slice-route ROUTE_PASSES=8`` (six threads; the global route ran again after the antenna repair left no
       routes), clean after nine passes; ECO as before; signed off whole as slice_whole13
     - routed before the ECO: setup -442.0 ps, 340 slew pins. After it: setup -385.5 ps at func SS from
       ``land_flit[195]`` through a hold buffer (HB4xp67) driving 32 fF, 19 LVS shorts, 169 router violations and
       13 drc markers in one corner at x = 24 to 29 um, y = 146 to 150 um, beside the west data pins; bench,
       coverage, mutants, clocks, IR pass
   * - ``xbar_top``
     - top route run 23: synthesis to global route on the partitions' early views (three threads), detailed route
       with ``ROUTE_PASSES=4`` (six threads) on the first ECO round of each partition
     - global route with no overflow, setup -125.5 ps on the early views; 26,560, 5,638, 524 and 118 router
       violations after the four passes; no ECO, no final stage, not signed off

A second ECO round on the slice (``make slice-eco-again``) was stopped before its route ended, and the top's ECO
was not started, when the first working session on the rebuild ran out. On the slice's first ECO round,
``FLUSH_STAGE=6_final make scan-flush-slice`` passed (9 chains, 314 flops at most) and ``make idle-power-slice`` gave
5.58% (0.491 mW idle against 8.79 mW).

Repair of the rebuilt layouts
=============================

Slice
-----

The worst path of slice_whole13 ran from ``land_flit[195]`` through the hold buffer ``hold9510`` into
``input1079``, 17 um apart, over a wire of 31.8 fF. Its global route guides ran 30 um west of both pins. The band of
landing registers, input buffers and hold buffers below the north edge is full to the global router, whose
incremental route in the ECO leads a changed net far round it (in the third round's layout the band from y = 145 um
to the edge holds 72 to 76% cell area in every 10 um column from x = 20 to 100 um). In the first round's extraction
46 nets whose pins lay 10 to 28 um apart held 20 to 33 fF.

The ECO now takes the guides off each net whose guides reach more than ``ECO_DETOUR_UM`` (10 um at the slice) beyond
its pins' box and whose routed wire holds more than 0.25 fF per um of that box plus 8 fF, gives it one guide over
the box, 2 um wider on each side, on every layer up to M6, and routes it again together with the nets in the last
route's violations (``ECO_REROUTE_MARKED``).

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Round
     - Run
     - Result
   * - 2
     - ``make slice-eco-again ECO_ROUTE_PASSES=8`` (six threads) on the first round: 183 nets guided over their box,
       272 routed again, 1,205 changed by the repair
     - by the ECO's own extraction setup -12.2 ps and hold -17.2 ps at the slow corner (-400.6 ps and -1.1 ps before
       it); 589 router violations after nine passes (169 before)
   * - 3
     - ``make slice-eco-again slice_ECO_DETOUR_UM= ECO_REROUTE_MARKED=1 ECO_HOLD=0 ECO_SETUP_ITERATIONS=0
       ECO_ROUTE_PASSES=16`` (six threads): the nets in round 2's violations routed again, 817 changed by the repair,
       which still resized cells on paths within its 30 ps margin; final stage and views; signed off whole as
       slice_whole14
     - setup passes at every corner and mode (+7.4 ps at SS); hold -17.6 ps at SS, -17.8 ps at TT and FF at the
       landing flits against their 30 ps budget minimum (4, 13 and 36 endpoints); electrical passes (0 slew pins,
       against 25); 169 router violations (164 at x = 90 to 100 um, y = 150 to 155 um, beside the east data pins)
       and 169 markers by sign-off's checker (165 there); 25 LVS shorts and 31 drc markers there; port register skew
       45.50 ps against 45.45 ps at SS (one landing register); bench, coverage, mutants, gatesim, IR, rtl, equiv
       pass
   * - 4
     - ``make slice-eco-again slice_ECO_DETOUR_UM= ECO_REROUTE_MARKED=1 ECO_HOLD=0 ECO_SETUP_MARGIN=0
       ECO_SETUP_ITERATIONS=0 ECO_ROUTE_PASSES=24`` (four threads): the 90 nets of round 3's violations and 4 that
       the repair changed routed again; final stage and views; signed off whole as slice_whole15
     - setup passes at every corner and mode (+7.4 ps at SS); hold -16.9, -17.1 and -17.1 ps at SS, TT and FF at
       the landing flits (3, 12 and 38 endpoints); 49 router violations and 49 markers by sign-off's checker, all
       beside the east data pins; 11 LVS shorts and 6 drc markers (M4.S.2) there; clocks pass (port register skew
       within 45.45 ps); electrical, bench, coverage, mutants, gatesim, IR, rtl, equiv pass

The router's count over round 4's 25 passes was 1,145, 551, 427, 413, 364, 339, 309, 309, 315, 315, 291, 266, 221,
169, 169, 169, 135, 1,378, 325, 216, 123, 49, 49, 49 and 49: the late passes, which a round of 17 passes does not
reach, took it from 169 to 49, and the last four changed nothing. The setup that the detour guides won in round 2
held through rounds 3 and 4.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Round
     - Run
     - Result
   * - 2 (no delay cell)
     - the first and second rounds without the delay cell, with the five clock gate buffers of the 51 entry clock pins
       sized up and moved, final stage and views; signed off whole as ingress_whole14
     - setup -107.2 ps at func SS (149 endpoints, -5.96 ns in all; port 0's arrival register through 11 gates and
       5 buffers into its own entry valids, both on one clock leaf) and -1.5 ps at ``bcast_wake[1]``; hold -42.3,
       -42.5 and -43.3 ps at SS, TT and FF on the cluster flits (178, 188 and 254 endpoints); clocks pass (the 51
       pins are within 60 ps); 1 router marker and 1 LVS short (M2, ``_25262_`` and ``_25263_``); electrical,
       drc, IR, bench, coverage, mutants, gatesim pass
   * - 3 (hold)
     - ``make ingress-eco-again ingress_ECO_HOLD=1 HOLD_SLACK_MARGIN=3 ECO_REROUTE_MARKED=1 ECO_ROUTE_PASSES=8``
       (six threads): hold repaired inside the ingress, cluster inputs included (113 buffers, 921 nets routed
       again), final stage and views; signed off whole as ingress_whole15
     - setup -112.0 ps at func SS (166 endpoints, -8.43 ns in all, the same path); hold -2.7 ps at FF on the
       cluster flits (62 endpoints) and -0.9 ps at FF in shift (``port_enable[4]`` into port 4's credit register);
       0 router markers, LVS passes; routing failed only because the pending row of the marker of round 2 found
       nothing (the row is gone); electrical, clocks, drc, IR, bench, coverage, mutants, gatesim pass

The ECO's own two-corner extraction after round 3 read setup -112.0 ps and hold +3.5 ps at the fast corner. A hold
repair of every cluster input bit had left the strip unroutable (ECO 4 of the layout at 443d61a); 113 buffers on the
failing inputs alone routed clean in eight passes.

Top
---

``make top-ingress-margins``, run by hand on top route run 23's routed database before its ECO (``MARGIN_ODB`` the
router's ``5_route.odb``, ``MARGIN_SPEF`` the ECO's extraction of it), with the partitions' first ECO views:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Paths through the ingress's pins
     - setup at SS (ps)
     - hold at FF (ps)
   * - launched: broadcast
     - 6.5
     - -24.5
   * - launched: cluster credits (through the ``in<p>_credit`` gates)
     - -17.2
     - 131.6
   * - launched: accepts
     - 289.6
     - 10.6
   * - captured: cluster valids
     - 80.6
     - -8.4
   * - captured: cluster flits
     - 27.8
     - -52.2
   * - captured: slice credits
     - 184.1
     - 89.7
   * - captured: settings and reset
     - 161.7
     - 85.7

The ingress's clock pin stood at 409.9 ps at SS and 238.6 ps at FF. The chain edit of the layout at 443d61a would
have taken about 54 ps off the pin at SS and left the flits at about -26 ps; ``top_ECO_CHAIN`` now takes one LVT
delay buffer out of the chain of 13 and makes the next RVT, about 18 ps at SS and 13 ps at FF. The flits' hold miss
at FF is the ingress's own (ingress_whole14 missed hold by 43.3 ps on the same bits), and the top's ports meet those
pins over plain wires, so that the top cannot repair it.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Round
     - Run
     - Result
   * - 1
     - ``make top-eco NUM_CORES=6`` on route run 23, with the slice's first ECO views and the ingress's second
       round views: the chain edit, 39 buffers on 21 long clock wires (5 taken back out of the partitions' clock
       nets), 12 setup and 6 hold buffers
     - by the ECO's own extraction setup -333.5 ps and hold -82.6 ps at FF; router violations 118 before and 31
       after five passes. The hold repair spent its 400 iterations on ``u_ingress/in2_flit[53]``, which it cannot
       reach, and the worst setup paths ran into ``u_slice3/land_flit[195]``, the slice's own worst input. The
       step's last line failed (``invalid command name "}"``) after the database was written, since the script
       was edited while it ran; the database was taken as the round's result.
   * - 2, first try
     - ``make top-eco-again NUM_CORES=6 ECO_REROUTE_MARKED=1`` with the cluster flits and valids left out of the
       hold repair (``top_ECO_HOLD_SKIP_INPUTS``), on the slice's second round views and the ingress's third
     - stopped by the kernel's out-of-memory killer in the router's second pass (20.6 GB, beside the slice's fourth
       round and two sign-off runs)
   * - 2
     - ``make top-eco-again ECO_REROUTE_MARKED=1 NUM_CORES=8``, beside the slice's fourth round and a CI run, on the
       slice's third round views and the ingress's third; final stage; signed off whole as top_whole25
     - by the ECO's own extraction setup -141.5 ps and hold -7.9 ps at FF; 36 setup buffers; the hold repair found
       186 endpoints, spent its iterations on ``u_ingress/scan_in[1]``, which its port meets over a plain wire as
       the cluster inputs do, and kept no buffer (RSZ-0064); router violations 31 before and 9 after five passes
       (2,025, 111, 60, 9 and 9). top_whole25: setup -141.5 ps at func SS (133 endpoints; the broadcast station's
       out_flit[107] through seven repeaters, the last five about 100 ps each, into u_slice3/land_flit[107]) and
       -7.3 ps at scan_out[1]; hold -7.9 ps at FF (206 endpoints, scan_in[37] into u_ingress/scan_in[1] the worst);
       9 router markers; 10 shorts in the LVS trace; 996 drc markers in 260 of 1,296 windows (974 M8.S.5 and
       14 M8.S.4 on the broadcast's M8 wires, 6 M4.S.2 at slice 0's own markers, 2 M6.AUX.3 0.7 um inside slice 1's
       west edge); macros fails, since the top was routed on the slice's early abstract, whose obstructions span
       x = 1.08 to 110.712 um against 0.085 to 111.053 um in the routed slice's; port register skew 98.3 ps and
       clock slew 92.0 ps at TT on 31 pins; 3 slew pins at SS; IR 0.733% (VDD) and 0.688% (VSS), 1.333% and 1.396%
       with the slice's (``scripts/ir_drop_sum.py``); bench 16 of 16, coverage, mutants (27 of 30 and 19 of 20),
       gatesim, crossings, equiv, rtl pass. Its levels item ran at the run's start, 14 minutes before
       slice_whole15 wrote its report, and found no run of the slice's GDS.

On the layouts of slice_whole15 and ingress_whole15, ``FLUSH_STAGE=6_final make scan-flush-slice scan-flush-ingress``
passed (9 chains of 314 flops at most, and 33 of 355), and ``make idle-power-slice idle-power-ingress`` gave 5.59%
(0.4924 mW idle against 8.8143 mW) and 10.76% (1.8983 mW against 17.6496 mW). Not run on the rebuilt layouts:
``make scan-flush-top``, ``make idle-power-top``, ``make utilization-slice utilization-ingress``, ``make vt-share``
and ``make channel-width``.

Layouts
-------

The slice after its fourth ECO round (slice_whole15), from ``flow/common/picture.tcl`` on its ``6_final.odb``:

.. image:: img/xbar_slice_routed_rebuild.png

The ingress after its third round (ingress_whole15):

.. image:: img/xbar_ingress_routed_rebuild.png

Top route run 23 after its two ECO rounds, the station band between the strip and slices 1 and 2
(``PICTURE_AREA="140 150 300 220"``):

.. image:: img/xbar_top_routed_run23_band.png

Flat timing
-----------

``make flat-timing FLAT_STAGE=final FLAT_WORK=build/flat25`` on top route run 23 after its two ECO rounds, with
slice_whole15's and ingress_whole15's netlists and parasitics, failed in all four sessions (495 s): func setup
-168.1 ps at SS and +131.5 ps at FF; hold -24.1 ps at SS and -22.8 ps at FF in func, -32.4 and -27.3 ps in shift;
clock insertion delay 745.6 ps at SS against 595 ps, and skew 242.5 ps at SS and 133.4 ps at FF against 100 ps.

Cluster valids at edge 1
========================

After a pulse of one ``clk`` period the ingress ports are still running at edge 1 after the rise. Their reset is the
partition's entry register ``rst_n_q``, which follows the top's ``ingress_rst_n`` register and ``u_rst_sync_clk``, so
a port queue is first held in reset at the third edge after the fall. The start-up table lets a cluster drive
``in<p>_valid`` at edges 1 to 4, and with a full queue the port wrote that flit over its head entry. The reset at the
next edge cleared the queue, so nothing reached the pins or the counters, but the port's full-queue assertion,
enabled by the port's own ``rst_n``, stopped the simulation. ``out<s>_credit`` reaches no running logic at edge 1,
because the slices take their reset from the fall.

The assertion in ``ingress_port`` now also needs ``rst_n_next``, the partition's ``rst_n`` ahead of ``rst_n_q``, so it
skips an edge after which the port is reset. The owed-credit assertion and all logic are unchanged.

The top bench's ``fabric_reset`` test gained eight pulses of one period, each with every port queue full (the L2
slices keep every flit, so each slice uses its ingress credits and no cluster holds a credit). At edges 1 to 4 after
the rise the bench drives ``in<p>_valid`` with a flit that the model never expects on about half the ports (one port
in turn always among them, so every port drives at edge 1 in some pulse), and each ``out<s>_credit`` with a chance of
0.7. It checks that those edges were all driven, that no such flit is delivered, the counters after each restart,
every port's four initial credits, and both credit loops at the end.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Without the change to the assertion
     - With it
   * - ``signoff --only bench`` at the top (full_queue_bench_before, full_queue_bench_after)
     - 15 of 16: ``Assertion failed in xbar_tb.dut.u_ingress.g_port[0].u_port: flit sent into a full ingress
       queue`` at the first pulse with full queues
     - 16 of 16, every pulse ``ignored``, ``full queues: every slice took 8 L2 and 67 ingress credits``
   * - the same with ``BANKS`` = 3 in a copy of the tree (banks3_before, banks3_after)
     - 15 of 16, the same assertion at the first pulse with full queues
     - 16 of 16, ``every slice took 8 L2 and 66 ingress credits``

The change is to a simulation check alone, so the layouts of slice_whole15, ingress_whole15 and top_whole25 stand.
Their input files were compared by hash with those runs' reports before these runs. On those layouts with the changed
RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``signoff --only lock,design,bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings`` on the ingress
       (full_queue_ingress_logic)
     - all pass: rtl 5 of 5 and equiv 5 of 5 (compared with ``scan_en`` = 0), gatesim 24 of 24, mutants 30 of 30
       and 19 of 20, coverage 100%
   * - the same on the top (full_queue_top_logic)
     - all pass: rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24, mutants 27 of 30 and 19 of 20, crossings 6 of 6
   * - ``make ingress-netlist`` into build/full_queue_synth
     - the same netlist as ingress_whole15's ``1_2_yosys.v`` once the ``src`` attributes, which carry the shifted
       source lines, are taken out
   * - ``signoff --only lock,design,bench,coverage,mutants`` on the slice (full_queue_slice_function)
     - all pass, with the same mutant results as slice_whole15 (28 of 30 and 20 of 20, and 83.3% and 75.0% by the
       top bench alone)
   * - ``make reset-xcheck``, ``make reset-xcheck-negative``
     - pass (437 samples, every control output known), and fails as expected with its patch, whose hunk now names
       the shifted line

Not run with the changed RTL: the whole sign-off of any level, and the slice's logic checks, whose RTL did not
change.
