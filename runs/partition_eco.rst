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

Second ECO, on the second routes
================================

The ECO now starts the global router's incremental mode before the repair (``flow/common/eco.tcl``), so that the
router sees every net that the repair makes; the repair keeps its buffers (``repair_timing -skip_buffer_removal``),
since the router stops with GRT-0703 where the resizer merges two nets. After the global route the stage checks
that every changed net has guides, and after the detailed route that every signal net has wires. At the ingress it
also moves the four clock buffers of the 57 entry clock pins 60% of the way toward their registers and makes them
BUFx16f (``ingress_ECO_CLOCK_BUFFERS`` in ``flow/eco.mk``), and it tightens the hold budget of the inputs that shift
mode holds at zero.

Both partitions were first routed again from a clean build (``make slice-route ROUTE_PASSES=8``, ``make
ingress-route ROUTE_PASSES=3``, six threads each), which ended as before: the slice clean after six passes, the
ingress with 16 violations after four. ``make slice-eco`` and ``make ingress-eco`` then ran at four threads each,
with one pass of the ECO's detailed router (``ECO_ROUTE_PASSES=0``). The figures are the stage's own, on its
extraction of the routed database:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Routed
     - Repaired, changed nets estimated
     - After the ECO's route, extracted
   * - Slice setup at SS
     - -47.0 ps (TNS -1,259 ps)
     - -23.1 ps (TNS -23.1 ps)
     - -50.1 ps (TNS -1,673 ps)
   * - Slice hold at FF
     - +1.5 ps
     - +10.1 ps
     - +7.3 ps
   * - Slice pins over the slew limit
     - 182
     - 0
     - 0
   * - Slice router violations
     - 0
     -
     - 3,293 (747 nets routed again, 24 minutes)
   * - Ingress setup at SS
     - -16.6 ps (TNS -144 ps)
     - +0.2 ps
     - -28.8 ps (TNS -190 ps)
   * - Ingress hold at FF
     - +5.7 ps
     - +10.1 ps
     - +9.7 ps
   * - Ingress pins over the slew limit
     - 1
     - 0
     - 0
   * - Ingress router violations
     - 16
     -
     - 369 (111 nets routed again, 28 minutes)

Every changed net had guides (0 of 747 and 0 of 111 without), where the first ECO left 38 nets of the ingress with
none. The ECO now clears the slew misses of both partitions, but its setup gains are lost in the route: the repaired
nets' routed wires are slower than the placement estimate that the repair used, and one router pass leaves
thousands of violations at the slice. The ECO's results were not finished or run through ``signoff``, and the stage
stays out of ``make signoff``. Its setup repair needs a margin against the estimate, or more router passes and a
second round on the extracted result.

Third ECO, with a setup margin and five router passes
=====================================================

The repair now works to a setup margin of 30 ps (``ECO_SETUP_MARGIN`` in ``flow/eco.mk``), the loss that the second
ECO measured between the repaired estimate and the routed extraction (27 ps at the slice, 29 ps at the ingress), with
up to 600 setup iterations and five passes of the ECO's detailed router (``ECO_ROUTE_PASSES=4``). Both ran on copies of
the second routes, the slice at four threads and the ingress at three (``make slice-eco ingress-eco``, with the
copies' folders as ``slice_WORK`` and ``ingress_WORK``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Routed
     - Repaired, changed nets estimated
     - After the ECO's route, extracted
   * - Slice setup at SS
     - -47.0 ps (TNS -1,259 ps)
     - -22.7 ps (TNS -22.7 ps)
     - -29.8 ps (TNS -393 ps)
   * - Slice hold at FF
     - +1.5 ps
     - +10.1 ps
     - +6.0 ps
   * - Slice pins over the slew limit
     - 182
     - 0
     - 0
   * - Slice router violations
     - 0
     -
     - 0 (1,201 nets routed again, 17 minutes)
   * - Ingress setup at SS
     - -16.6 ps (TNS -144 ps)
     - -1.6 ps
     - -17.7 ps (TNS -91 ps)
   * - Ingress hold at FF
     - +5.7 ps
     - +10.1 ps
     - +5.7 ps
   * - Ingress pins over the slew limit
     - 1
     - 0
     - 0
   * - Ingress router violations
     - 16
     -
     - 2 (462 nets routed again, 16 minutes)

The slice's repair stopped at -22.7 ps on one endpoint with its margin unmet, and its route lost 7.1 ps of that; the
ingress's route lost 16.1 ps. The router ended clean at the slice and left two violations at the ingress, against 16
before. Both results were finished and given their views (``make slice-final slice-views``, ``make ingress-final
ingress-views``) and now stand as the partitions' results, so ``make signoff`` runs the ECO between each partition's
route and its final stage. The slice's abstract changed only in its obstruction outline (0.037 to 111.539 um in x on
M1 to M6, against 0.085 to 111.251 um), and the top route that started before the ECO's views read the earlier one.

Whole runs against the new budgets
==================================

After the rebudget from flat timing of top route run 20 (specification, section Port budgets of the partitions), both
routed partitions were signed off whole again on the same databases, since the top RTL change that gave the
broadcast station its reset copies had made their earlier runs stale for the top's levels check
(``signoff run -j 3 ... --record``, runs ``slice_whole10`` and ``ingress_whole10``).

.. code-block:: text

   SIGNOFF OPEN xbar_slice (not signed off): 26 passed; open: slack
     setup/func/SS: -0.2476 ns, land_valid[0] to u_landing.g_lane[0].g_group[3].u_lane_gate.u_icg/ENA; 112 of 6926 endpoints miss
     hold/func/FF: -0.020054 ns, out_credit to u_drain.credit_in$_SDFF_PN0_/D; 853 of 6926 endpoints miss
   SIGNOFF OPEN xbar_ingress (not signed off): 23 passed; open: routing, lvs, slack
     setup/func/SS: -0.116 ns, settings_valid to g_port[1].u_port.owed[0]$_SDFF_PN0_/D; 294 of 23734 endpoints miss
     output_setup/func/SS: -0.082536 ns, u_broadcast.g_lane[7].lane_valid[2]$_SDFF_PN0_/QN to bcast_valid[30]
     hold/func/FF: -0.013496 ns, in4_valid to g_port[4].u_port.tail_pointer[0]$_SDFF_PN0_/D; 1181 of 23734 endpoints miss

The slice's mutants check now passes with its block bench (28 of 30), and everything but slack passes at the slice.
The new misses are the budgets' own: the slice's landing valids reach its lane clock gates' enables, which its tree
clocks early, and the new 585 ps input budget leaves the slice 297 ps for that; the ingress's broadcast valids leave
its register through an INVx1 and two buffers (527 ps from the register's clock pin), which the first budget of 200
ps had never asked to be faster. The ingress's drop is 0.285% and 0.281%, and with the top's (top_whole21) and the
slice's the sum per rail is 2.34% on VDD and 2.17% on VSS.

Ingress ECO 4, to the new budgets
=================================

The timing ECO now reads the level's committed constraints after the stage's own SDC, so that it repairs to the
budgets in force (``flow/common/eco.tcl``). On the ingress's router database it read setup -118.0 ps against the new
budgets before the repair (the sign-off run gave -116.0 ps), and repaired to -51.1 ps on the estimate by changing
4,467 nets. Routed again, the ECO left setup at -53.5 ps and hold at +20.0 ps at SS, but the router could not clear the
new cells' wires in the strip:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Route of ECO 4
     - Passes
     - Router violations
     - Minutes
   * - ``make ingress-eco`` (default)
     - 5
     - 264
     - 16
   * - ``make ingress-eco ECO_ROUTE_PASSES=9``
     - 10
     - 263 (4,203, 532, 486, 276, 264, then 263 in every pass)
     - 17

167 of the 263 are shorts between signal nets on M2, spread along the whole strip, with end-of-line keep-outs and
spacings on M2 to M5 for the rest. ECO 3 had left 2. ECO 4 was not adopted: the ingress's final database and views
stay those of ECO 3, and its router database (``5_route.odb`` in the build folder) holds ECO 4's result, which a
later ``make ingress-final`` would pick up. A repair that touches fewer nets, such as the broadcast outputs and
settings inputs alone, or a strip with more room for the M2 wires, was not tried.

Split budgets, ingress ECO 5 and slice ECO 4
============================================

Three budget groups were split on flat timing of top route run 21 after its ECO (specification, Groups split on top
route run 21): the slice's landing valids now have 485 ps (minimum 85), the ingress's port enables 425 ps (minimum 45),
and its settings handshake and reset 245 ps (minimum 25), each the measured delay with 30 ps of margin. The ECO now
leaves hold alone at both partitions (``ingress_ECO_HOLD`` and ``slice_ECO_HOLD`` in ``flow/eco.mk``), since their
hold misses lie on nearly every lane or cluster input bit against the budget minima.

Ingress ECO 5 (``make ingress-eco NUM_CORES=6``, from the router's database as before) repaired setup and slew only:
it read -118.0 ps before the repair, reached -51.6 ps on the estimate, and changed 554 nets (ECO 4: 4,467). Its route
took 8 minutes and left 2 router violations, as ECO 3 did; its own extraction gave setup -57.7 ps at SS (against the
budgets that it read, before the split) and hold -19.3 ps at FF. Signed off whole against the split budgets
(``signoff run -j 6 signoff/xbar_ingress.toml --record``, run ``ingress_whole11``):

.. code-block:: text

   SIGNOFF FAIL xbar_ingress (not signed off): 23 passed; failed: lvs; open: routing, slack
     setup/func/SS: -0.051041 ns, in7_flit[277] to g_port[7].u_port.arrival[2]$_SDFF_PN0_/D; 73 of 23734 endpoints miss
     output_setup/func/SS: -0.018903 ns, u_broadcast.g_lane[7].lane_valid[1]$_SDFF_PN0_/QN to bcast_valid[29]
     hold/func/FF: -0.024491 ns, in3_valid to g_port[3].u_port.tail_pointer[1]$_SDFF_PN0_/D; 1981 of 23734 endpoints miss
     routing: an M3 spacing between VSS and net9498, an M4 spacing between VDD and _00239_

The lvs check failed only because its pending row had nothing left under it: the short of ECO 3 is gone, and the
row was removed. The settings inputs pass against their new budget. The worst setup is now a cluster flit through
the address hash (four XNOR2 levels and a long wire into the port's arrival register), -51.0 ps against the 515 ps
input budget, which the repair could not shorten further; the broadcast valids are 18.9 ps short of their 425 ps.
The ingress was then written out with ``make ingress-final-only`` (new: the flow's final stage by its do- targets,
since the stock target had restarted the ingress from synthesis once the SDC was newer, which was stopped at its
placement; the synthesized netlist was byte-identical) and ``make ingress-views``.

Slice ECO 4 to the split budgets, first with hold repair, stopped at the resizer's cap of 10% more cells after 2,097
hold buffers on the landing flits (RSZ-0060). Run again with setup and slew only (``make slice-eco NUM_CORES=6``), it
read -151.0 ps before the repair (the landing valids into the lane clock gates), reached -22.7 ps on the estimate,
changed 797 nets, and its route ended with no violation in 10 minutes; its own extraction gave setup -26.3 ps and
hold -22.7 ps at FF.
The ECO's make recipe then stopped with a Tcl error after the ECO's last step (its script had been edited while it ran,
and the interpreter read the new text past the old end), so its final copy to ``5_route.odb`` was made by hand; the
database that the ECO wrote and measured is the one that went on. Signed off whole (run ``slice_whole11``), everything
passed but slack: setup -26.3 ps at SS inside (bank select into the order queue), and hold -25.3 ps at SS on the
landing flits against their 30 ps minimum and -21.2 ps at FF from the landing registers into the data SRAMs' write
words, which ECO 3 had repaired.

Slice ECO 5 repairs hold too, with the lane and L2 credit inputs' hold left to the budget split
(``slice_ECO_HOLD_SKIP_INPUTS``: their minimum input delay is raised for the hold repair alone). It changed 1,040 nets,
routed clean in 4 passes, and its extraction gave setup -38.5 ps at SS; a session on its result with those inputs'
minimum raised showed every hold path inside passing at FF (the least +9.1 ps, into an SRAM address). Signed off whole
(``signoff run -j 4 signoff/xbar_slice.toml --record``, run ``slice_whole12``):

.. code-block:: text

   SIGNOFF OPEN xbar_slice (not signed off): open: slack
     setup/func/SS: -0.038482 ns, u_landing.landing_valid[0]$_SDFF_PN0_/QN to g_bank[1].u_bank.u_data.u_macro/wd_in[187]; 26 of 6926 endpoints miss
     hold/func/SS: -0.024613 ns, land_flit[452] to u_landing.landing_flit[1867]$_DFF_P_/D; 1024 of 6926 endpoints miss
     hold/func/FF: -0.020017 ns, out_credit to u_drain.credit_in$_SDFF_PN0_/D; 857 of 6926 endpoints miss

ECO 5 is adopted: the landing valids into the lane clock gates now pass against their 485 ps budget (-247.6 ps in
slice_whole10), every hold miss left is an input against its budget minimum, and setup is 38.5 ps short inside, 12.2
ps more than ECO 4, which the hold buffers into the SRAM write words cost.

Ingress ECO 6: a later clock for the east port's arrival registers, and a second round
======================================================================================

In ingress_whole11 the worst setup paths ran from the east ports' cluster flits through the address hash into their
arrival registers (port 7 -51.0 to -45.4 ps, port 6 -38.0 to -30.4 ps). STA on that run's layout and parasitics
(OpenROAD, SS and FF Liberty, the functional constraints) showed why: each port computes its hash beside its pins, at
x = 515 um for port 7, while the placer had pulled the arrival registers 126 um west towards the arbiters, and those
registers hang on a free-running leaf of the clock tree, about 55 ps earlier at SS than the gated entry registers that
set the budgets' mean arrival. The paths that the arrival registers launch kept 7.8 to 30.1 ps (port 7, the worst into
``bcast_wake[2]`` through RVT AND gates) and 10.8 to 48.3 ps (port 6).

A trial in the same session put one delay cell in front of each leaf. HB1xp67 in front of port 7's leaf
(``clock_free_leaf10131``: its four arrival registers, ``tail_pointer[0]`` and ``accept``) moved its captured paths by
+32 ps and its launched paths by -40 ps, and cost no hold at FF (the least +27.4 ps). Port 6's leaf also clocks port 4's
pointers and entry valids, which then missed hold at FF by up to 8.3 ps with a BUFx2 there, so it was left alone.

The ECO gained ``ECO_CLOCK_DELAY`` (a clock buffer and the delay cell that goes in front of it;
``ingress_ECO_CLOCK_DELAY = clock_free_leaf10131 HB1xp67_ASAP7_75t_R``), and ``make ingress-eco NUM_CORES=6`` ran from
the router's database as before: -81.4 ps before the repair (against the split budgets), -33.4 ps on the estimate, 876
nets routed again with no violation left, but -64.1 ps by its own extraction. The worst path now ran from port 7's
arrival register across the strip into port 1's ``held_wake[2]``, through a rebuffer (BUFx2, RVT) that the repair had
placed on a strip-long net: 103 ps once routed, against the placement estimate on which it was chosen.

A second round (``make ingress-eco-again NUM_CORES=6``, new: the same repair on the first round's routed database, so
that the first round's wires stand in its timing, with no clock edit made again) read -64.1 ps, reached -31.5 ps on the
estimate, routed 473 nets again with 1 violation left, and gave -36.5 ps by its own extraction. The final stage alone
(``make ingress-final-only``) and ``make ingress-views`` followed; the abstract came out byte-identical. Signed off
whole (``signoff run -j 5 signoff/xbar_ingress.toml --record``, run ``ingress_whole12``):

.. code-block:: text

   SIGNOFF OPEN xbar_ingress (not signed off): 24 passed; open: routing, slack
     setup/func/SS: -0.036516 ns, g_port[7].u_port.arrival[2]$_SDFF_PN0_/QN to g_port[0].u_port.entry_valid[2]$_SDFF_PN0_/D; 63 of 23734 endpoints miss
     output_setup/func/SS: -0.006167 ns, g_port[7].u_port.arrival[0]$_SDFF_PN0_/QN to bcast_wake[0]
     hold/func/FF: -0.017223 ns, in5_valid to g_port[5].u_port.tail_pointer[1]$_SDFF_PN0_/D; 1376 of 23734 endpoints miss
     hold/shift/FF: -0.007777 ns, port_enable[3] to g_port[3].u_port.in_credit$_SDFF_PN0_/D
     routing: an M4 spacing between VDD and _25558_

Setup is 36.5 ps short (4.0% of the period; ingress_whole11 51.0 ps), now on the arrival registers' launched side
across the strip; the broadcast outputs are 6.2 ps short of their budget (18.9 ps before). Hold at FF on the cluster
inputs improved from -24.5 to -17.2 ps, and hold at TT is -11.3 ps on 4 endpoints. LVS, drc, IR drop and every other
check pass; one router marker is left (2 before). ECO 6 is adopted.

