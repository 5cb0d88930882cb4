==================
Bench and mutants
==================

The testbench's twelve runs were taken through ``signoff run --only lock,design,bench,mutants`` at every level. The
partitions are tested where they stand, in the top's bench.

First draw
==========

All twelve runs passed on the RTL, and the top's mutants check failed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
   FAIL  mutants      1 of 2 items passed, 487 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors showed what the bench did not check: the round-robin order of the arbiters and of the lanes landing in
one slice in one cycle, counter values read while the snapshot crossed slowly, and an unaligned address in the counter
window.

Fix
===

The reference model now steps the ingress arbiters every edge and predicts the exact delivery order of every slice,
with the lane order of the interface document, so each delivered flit must be the next one predicted. The ``apb`` run
reads every counter exactly with the fabric clock slowed to its shift period and probes unaligned and unmapped
addresses in every window. The ``idle``, ``stream`` and ``l2_credits`` runs gained phases for flits waiting behind a
full slice and for fills on few L2 credits. The arbiter and lane pointers are taken to start at port 0 and lane 0
after reset.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - All modules
     - Control logic
     - Verdict
   * - ``xbar_top``
     - 26 of 30
     - 19 of 20
     - pass
   * - ``xbar_ingress``
     - 29 of 30
     - 17 of 20
     - pass
   * - ``xbar_slice``
     - 25 of 30
     - 15 of 20
     - fail, listed in ``signoff/pending``

The twelve runs take 3.0 s of simulation together, and the top's coverage is 100% of 476 lines and 136 branches.

Grouped gates and the half-rate fill
====================================

The payload clock gates were later split into groups of 32 registers at every level, which changed every level's
draw. The ``l2_credits`` run gained a phase that fills a slice at half rate with two L2 credits, which catches a
mutant that let a bank overflow. On that RTL, with ``signoff run --only lock,design,bench,coverage,mutants`` at each
level:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 20 15

   * - Level
     - Lines and branches
     - All modules
     - Control logic
     - Verdict
   * - ``xbar_top``
     - 478/478, 136/136
     - 27 of 30
     - 19 of 20
     - pass
   * - ``xbar_ingress``
     - 145/145, 28/28
     - 27 of 30, then 25 of 30
     - 18 of 20, then 19 of 20
     - pass, then open, in ``signoff/pending``
   * - ``xbar_slice``
     - 213/213, 61/61
     - 25 of 30
     - 15 of 20
     - open, in ``signoff/pending``

The ingress figures after "then" come from the RTL whose broadcast lanes load on a head request, which changed the
draw again. Its survivors open a broadcast lane's payload gates in more cycles (four), hold a wake bit set (one), or
leave a queue entry's gate shut in reset (one, control logic). The slice's survivors are now 4, 7, 15, 26 and 28. Number 7 holds the root gate's test enable at 1, and 4 and 15
also keep the root gate open. Numbers 26 and 28 change which of two equally full banks takes an entry; 28 was
checked in its netlist and always breaks the tie toward bank 3, with the same output order, timing and data. The
bench does not reach inside the design, since the same bench runs on the flattened netlists.

Survivors that no run can show
==============================

Most of the survivors left only open a clock gate more often or longer: the slice's hold counter, the reset term of
its root gate enable, the drain's term of ``busy`` (the gate closes one cycle early, when nothing on that clock loads
without its own enable), the broadcast station's lane enable and the ingress's lane gate enables. One, a bit of the
slice's lane pointer that every update sets, changes no state at all. Three in the slice's bank select change which
bank takes an entry. None of these reaches a pin while a slice holds at most 67 entries and a bank 64, and the five
of the slice's draw keep it one short of the 26 needed.

Ingress block bench
===================

The ingress's own bench is the top bench, through ``dut.u_ingress``, and at the top's pins a broadcast lane's payload
is not seen while its valids are low. ``tb/xbar_ingress_tb.sv`` drives the ingress alone and checks every output in
every cycle against its own model of the ingress, payload bits included, in five runs (``traffic``, ``sparse``,
``contention``, ``enable``, ``reset``). It stands in ``signoff/xbar_ingress.toml`` as an ``[[extra_bench]]``.

``signoff run signoff/xbar_ingress.toml --only lock,design,bench,coverage,mutants`` (run ``ingress_extra``, at
two jobs) passes the bench and coverage, and with the block bench the mutants check passes: all five survivors of
the all-modules draw are caught, by the block bench's ``sparse`` run (numbers 0, 3, 4, 16 and 29), so 30 of 30 are
caught, and 19 of 20 in control logic. Survivor 108 (control logic), which leaves a queue entry's gate shut in reset,
still survives. sign-off's own notes give the design's own bench alone 83.3% over all modules (25 of 30) and 95.0% in
control logic, and say that the design's own bench alone is what binds at a release, so a release run would still
fail the ingress's mutants check. The pending row for it was taken out, since a run that is not a release now passes
under it and asks for its removal.

Slice block bench
=================

The slice's five survivors only open its clock gates more often or change the bank that takes an entry, which the
top bench cannot see at the slice's pins. ``tb/xbar_slice_tb.sv`` drives the slice alone, checks every output in
every cycle against its own model of the slice, and taps the kit's clock gate cell and the two SRAM models to check
the root gate enable (including the hold count after the last activity), each lane and drain gate enable, every test
enable against ``scan_en``, and that each landed flit is written at the next edge into a least-full bank that is not
being read. The taps find their role from their own instance names, so the same bench runs on the flattened mutant
netlists, and a run fails if it does not find 82 gates and 8 macros. Three runs (``traffic``, ``fill``, ``reset``)
stand in ``signoff/xbar_slice.toml`` as an ``[[extra_bench]]``.

``signoff run signoff/xbar_slice.toml --only lock,design,bench,coverage,mutants`` (run ``slicebench_3``, two jobs)
passes lock, design, bench and coverage (100% of lines and branches), and the mutants check catches 28 of 30 over all
modules (26 needed) and 20 of 20 in control logic, against 25 of 30 and 15 of 20 with the top bench alone. Survivors
4, 7, 15, 94, 96, 100, 101 and 108 are caught. The pending row for the slice's mutants was taken out.

Numbers 26 and 28 still survive. Both only change which of two equally full banks wins a tie, and the specification
gives no tie rule (least-full, read bank excluded), so no bench written from it can tell them apart. As at the
ingress, sign-off says that only the design's own bench binds at a release, where the slice would still fail.

The bench was seen to fail on a bad input: with the hold count set to 5 instead of 4 in a scratch copy, all three
runs fail (``BENCH FAIL: root gate enable is 0, expected 1``), and run by hand on the mutated netlists of slice_whole9
each of the eight caught mutants fails a run while the unmutated netlist passes.
