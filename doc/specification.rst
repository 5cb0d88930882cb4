==========================
Opotiki-XBAR specification
==========================

Design
======

Opotiki-XBAR is the request crossbar between eight compute clusters and four L2 slices of the accelerator. A cluster
sends a 283-bit request flit on a credit link. The ingress hashes the line address to a slice, and each flit that it
grants is broadcast to all four slice partitions. The slice that the address hashes to keeps the flit in its output
queue and drains one flit per cycle to its L2 slice, in arrival order. Under uniform load the four drains deliver four
flits per cycle, which is about 140 GB/s of data at 1.1 GHz.

The block is an output-queued crossbar. Output queueing gives the full throughput for any admissible traffic, but a
pure output queue must accept a flit from every input in one cycle, which is a speedup of N on the fabric and of N + 1
on the buffer memory (*A survey on core switch designs and algorithms*, section 3.1). A crossbar that queues at its
inputs needs no speedup, but its head-of-line blocking limits uniform traffic to 58.6% throughput (same survey,
section 3.2). This design takes the middle course that the survey describes for combined input and output queueing
(section 3.3). Each slice writes up to three flits per cycle, and the speedup comes from four single-port SRAM write
banks rather than from a faster memory. A four-entry queue per ingress port absorbs the cycles in which more than
three ports want the same slice. Because each slice keeps a deep backlog under load, a head that waits in an ingress
queue costs no drain cycle.

The kit is ASAP7 and the fabric clock is 909 ps. Figures in this document that rest on cell areas, wire delays or the
typical-only SRAM views are estimates and are marked as such. The pin-level behaviour, the registers and the latency
and throughput figures are specified in the *Opotiki-XBAR interface* document.

Levels and instances
====================

The design is hardened as two partitions under one top. The four slice placements come from one netlist and one
constraint set.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Instances
     - Contents
   * - ``xbar_top``
     - one
     - ``u_ingress``, ``u_slice0`` to ``u_slice3``, ``u_bcast_station``, ``u_credit_station``, ``u_apb_regs``,
       ``u_counters``, the reset synchronizers (``u_rst_sync_clk``, ``u_rst_sync_pclk``, ``u_rst_cross_pclk``,
       ``u_presetn_cross_clk``) and one reset register per partition instance
   * - ``xbar_ingress``
     - ``u_ingress``
     - eight port queues of four entries, the slice hash, one arbiter and one credit counter per slice, the
       broadcast register and the cluster credit return
   * - ``xbar_slice``
     - ``u_slice0`` to ``u_slice3``
     - eight landing registers, bank select, ``BANKS`` write banks, the order queue, the drain and the L2 credit
       counter

``BANKS`` is set in the slice package, planned at 4 and accepted from 3 to 5. The sizes of the slice follow from it.
The other parameters are fixed in the common package.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Value
     - Meaning
   * - ``PORTS``
     - 8
     - cluster ports, one broadcast lane each
   * - ``SLICES``
     - 4
     - slice partitions
   * - ``FLIT_W``
     - 283
     - flit width (opcode 2, tag 3, address 22, data 256)
   * - ``PORT_DEPTH``
     - 4
     - entries per ingress port queue
   * - ``BANKS``
     - 4
     - write banks per slice
   * - ``BANK_DEPTH``
     - 64
     - entries per bank
   * - ``SLICE_CREDITS``
     - 67
     - ingress credits per slice, ``BANK_DEPTH + BANKS - 1``
   * - ``MAX_LANDING``
     - 3
     - flits granted to one slice per cycle, ``BANKS - 1``
   * - ``ORDER_DEPTH``
     - 67
     - order-queue entries, equal to ``SLICE_CREDITS``

Pipeline
========

Edge A is the rising edge of ``clk`` at which an ingress port queue takes a flit. The slice number is computed ahead
of that register and stored with the flit. Without contention a flit passes one register per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Edge
     - Register
     - Level
     - Work in the cycle before the edge
   * - A
     - port queue entry with its 2-bit slice number
     - ingress
     - slice hash
   * - A+1
     - broadcast register, 8 lanes and 32 lane-slice valid bits, queue pop, slice credit taken
     - ingress
     - per-slice round-robin arbitration
   * - A+2
     - broadcast station, one stage per lane
     - top
     - flight to the lane's station
   * - A+3
     - landing register of the lane
     - slice
     - flight to the slices, up to about 500 um
   * - A+4
     - SRAM write, order-queue push, fill levels
     - slice
     - bank select
   * - A+5
     - SRAM read of the order-queue head bank, pop, L2 credit taken
     - slice
     - read decision from registered state
   * - A+6
     - drain register on ``out<s>_valid`` and ``out<s>_flit``
     - slice
     - read multiplexer

Bank select is the path that sets the clock period. In one cycle it takes the landing valid bits, the bank being read
and the fill levels, picks the banks and drives one-hot selects into a 284-bit eight-to-one AND-OR multiplexer for
each bank, and the fill levels are updated at the same edge. The four write multiplexers sit beside the landing
registers, away from the banks, because the slice's central channel has no room for the landing lanes (see `Track
budgets`_).

The credit for an entry read at edge D (D = A+5 without contention) is in the slice's credit register at D+1, in the
credit station at D+2 and in the ingress credit counter at D+3. A flit waiting for that credit is granted at D+4, the
port drives the freed credit on ``in<p>_credit`` from D+5, and the cluster samples it at D+6 (A+11 without
contention). The credit output register is a stage of its own: the port registers ``in<p>_credit`` from its owed count
one edge after the pop, so that the pin is driven from a flop beside it and meets its 454.5 ps output budget. The
accept path uses six of its eight allowed cycles. The two spare cycles are kept for a repair stage, and any stage added
is recorded here with its reason.

Flow control and credits
========================

The links in the block run on credits, and a sender transmits only while it holds one.

- Each cluster link has four credits, one per entry of the port queue. A port returns one credit for each entry that
  it pops. After a reset the ingress returns the four initial credits once the settings word has arrived from the APB
  block and at least 8 cycles have passed since ``rst_n`` rose.
- The ingress keeps one credit counter per slice, loaded with ``SLICE_CREDITS`` at reset. A grant takes a credit at
  A+1, and a drained entry gives it back at D+3.
- The L2 credit counter of a slice is 0 after reset and holds at least 15. A read takes a credit, and a pulse on
  ``out<s>_credit`` gives one back a cycle after it is captured. A credit spent and a credit returned in the same cycle
  both apply.

Each cycle and for each slice, the arbiter grants up to ``min(BANKS - 1, credits)`` of the ports whose queue head
targets that slice. It works round-robin from a pointer per slice, and the pointer moves to one past the last port
granted, only when a grant is made. A head that is not granted stays where it is. A disabled port still arbitrates,
and the flits that its cluster has already sent drain normally.

Credit reserve
--------------

The architecture left the reserve R between bank capacity and slice credits to be derived from bank select. Least-full
bank select with the read bank excluded does not keep the banks level. The bound must therefore hold for any split of
the occupancy between banks. The derivation below fixes ``SLICE_CREDITS`` and is the result that the pipeline model
must prove.

Let k be the number of flits landed in a cycle, with k at most ``BANKS - 1``. The candidate banks are the banks not
being read. There are ``BANKS - 1`` candidates with a read and ``BANKS`` without. Suppose that bank select has to take
a full bank X. Because the k banks are taken least-full first, any candidate left out is at least as full as X, and at
least (candidates - k + 1) banks are full.

- With a read, ``BANKS - k`` banks are full and the read bank holds at least one entry. The entries stored and landing
  then number at least ``(BANKS - k) * 64 + 1 + k``, which is smallest at k = ``BANKS - 1`` and equals ``64 + BANKS``.
- Without a read, ``BANKS - k + 1`` banks are full, which needs at least ``128 + k`` entries.

Credits limit the entries stored, landing or in flight to ``SLICE_CREDITS = 64 + BANKS - 1``, one fewer than the
smallest count that can meet a full bank. Bank select therefore always finds k writable banks, and a landed flit is
always written at the next edge. The reserve is ``R = BANKS * BANK_DEPTH - SLICE_CREDITS = (BANKS - 1) * (BANK_DEPTH -
1)``, which is 189 entries at ``BANKS`` = 4 (126 at 3 and 252 at 5). The cost is that a slice uses 67 of its 256
entries. The credit loop from a grant at A+1 to the credit's return at D+3 is seven cycles without contention. Seven
credits would keep a drain busy, and the other 60 absorb a burst.

Ordering
========

- Flits from one port to one slice are delivered in the order the port accepted them. The port queue is first-in
  first-out, its lane carries one flit per cycle, and a landed flit is always written at the next edge.
- Flits from different ports that land in a slice in one cycle are pushed into the order queue in round-robin lane
  order. The lane pointer starts the order and moves to one past the last lane accepted.
- Flits that land in different cycles are delivered in landing order.
- Requests to one address from two ports are two requests. They are delivered in landing order and never merged.
- Flits for different slices keep no order between them.

Memories
========

Each write bank is a 64-entry FIFO with its own read and write pointers, built from one data and one header macro.

.. list-table::
   :header-rows: 1
   :widths: 25 15 10 20 15 15

   * - Macro
     - Contents
     - Per slice
     - Size (um)
     - Area (um²)
     - Assumed power
   * - ``fakeram7_64x256``
     - data
     - ``BANKS``
     - 33.25 x 46.8
     - 1,556.1
     - 3.5 mW
   * - ``fakeram7_64x28``
     - header
     - ``BANKS``
     - 14.63 x 6.0
     - 87.8
     - 0.8 mW

The header macro holds the opcode, tag and address (27 bits). Its bit 27 is written 0 and never read. Both macros are
single-port. A bank can be written or read in a cycle but not both, and bank select excludes the bank being read. The
read word stays on the macro output until the next read, and the drain register selects it by the registered read
bank. The macros are used behind the ``sram_64x256`` and ``sram_64x28`` wrappers, and behavioural models stand in for
them in simulation because the kit ships none. Their Liberty is a typical view only. They carry a 10% derate in
timing, and the figures that rest on them are estimates.

The order queue holds one bank number of ``clog2(BANKS)`` bits per stored entry, in flops. It takes up to ``BANKS -
1`` pushes and one pop per cycle. Its depth equals ``SLICE_CREDITS`` (67 entries of 2 bits), because the credit
reserve allows no more stored entries.

Clocks and insertion delay
==========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - func
     - shift
     - Reaches
   * - ``clk``
     - 909 ps
     - 10 ns
     - the partitions and the top's stations, counters and the fabric side of the APB handshakes
   * - ``pclk``
     - 10 ns
     - 10 ns
     - the APB side of ``u_apb_regs``

The clocks are asynchronous. The only crossings are in ``u_apb_regs``, where a held word travels with a toggle through
a two-flop synchronizer, and the reset views described below. The constraints bound each crossing with a maximum delay
of one fabric period (909 ps).

``clk`` enters at the middle of the north edge. The top tree drives the clock pins of the partitions and the top's
registers, balanced against each partition's insertion delay from its abstract. At the slow corner the budget is
300 ps for the top tree and 295 ps for a partition tree. This keeps the insertion delay within 595 ps through the
hierarchy, and the skew must stay within 100 ps. Setup uncertainty is 27 ps and hold uncertainty 10 ps.

The partition trees are built from LVT BUFx12 buffers, with clock wires estimated on M5. The builder would put the
slice's SRAMs on a tree of their own and delay every register to the latest SRAM pin, so their clock pins are taken
off the net while the tree is built. Each SRAM is then hung on the nearest leaf of the gated tree and delayed by clock
buffers to 50 ps after the registers' mean arrival. The 50 ps is useful skew for the write path, which bank select
sets, taken from the read path into the drain, which has about 380 ps to spare. The first trees with these settings
came to 339 to 464 ps in the slice and 301 to 430 ps in the ingress, which is over the partition budget of 295 ps,
with skews of 125 and 129 ps (see the run records).

Port budgets count from the mean arrival of ``clk`` at the port registers, not from the ``clk`` pin. The chip balances
the clocks of the clusters and L2 slices to the insertion delay of this block, and their edges coincide with the edge
at the block's port registers. The SDCs of all three levels state their port delays this way with ``at_mean_arrival``,
which keeps the 595 ps insertion delay out of the budgets.

Resets
======

``rst_n`` resets the fabric and ``presetn`` the APB logic. Both are asserted asynchronously at the pins. In the top
each is synchronized in its domain (two flops, asynchronous assertion, synchronous release). The fabric reset is then
registered once per partition instance in the top and once more at the entry of the partition. The fabric is out of
reset within 4 ``clk`` cycles of ``rst_n`` rising. A fabric flop has a synchronous reset from that registered signal
or no reset, because no ASAP7 scan flop has an asynchronous one. Each reset is also synchronized into the other
domain, and both sides of every handshake are held in reset while either reset is asserted.

The link outputs are forced to 0 from the fall of ``rst_n``, because their registers are reset only at the third edge
and a link partner may count from edge 1. The top ANDs each ingress ``in_credit`` with the output of the fabric reset
synchronizer, and it asserts each slice's ``rst_n`` with that output too, so that the slice's ``out_valid``, which is
ANDed with its ``rst_n``, is 0 at once. The fabric side of the handshakes also stays in reset until the APB side has
seen the fabric reset, through the APB side's copy of that reset brought back into ``clk``. The APB side resets its
toggles only at a ``pclk`` edge, so after a short ``rst_n`` the fabric would otherwise take a stale request and an old
settings word.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What is reset
     - What happens after it ends
   * - ``rst_n`` alone
     - queues, landing registers, bank pointers, fill levels, order queue, all credit counters, the counters,
       ``settings_valid`` and the fabric's copy of the mask (to 0xFF). Flits in flight are dropped, because the link
       partners are reset with the block. The APB registers keep their values.
     - The APB side sees the fabric leave reset and sends the whole settings word again. The ingress returns
       credits once it has arrived.
   * - ``presetn`` alone
     - the APB registers (``PORT_ENABLE`` back to 0xFF) and both sides of the handshakes. Traffic and the counters
       are not affected.
     - The APB side sends the settings word (now 0xFF). The fabric keeps its old mask until the word arrives.
   * - both
     - everything above
     - The settings word is sent once both resets have ended, and the ingress returns credits after it arrives.

The sequences at the pins, and the outcome of an APB access that meets a reset, are given in the interface document.

Idle clock gating
=================

Standard-cell idle power must stay within 15% of full-load power while training steps wait on collectives. The clock
trees set idle power. Each group of registers is therefore gated at the root of its branch and not only at its leaves.
Three rules hold for every gate:

1. Valid bits, pointers, fill levels and credit counts run on the free-running clock. Only payload registers are
   gated, by their load enable.
2. The synchronized reset of the domain is ORed into each enable, to keep a gated branch clocked through the whole
   reset.
3. Each gate takes ``scan_en`` on its test enable.

A payload gate is split into groups of 32 registers (``GATE_GROUP_W``), nine for a flit, each with its own gate on
the same enable. A gate then drives its registers without a buffer tree below it, so its clock pin is not much earlier
than theirs. With one gate for a whole flit, the first partition trees put each gate's clock pin 130 to 250 ps ahead
of its registers, which the gate's enable setup lost and which added two tree levels to the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Gate
     - Enable
   * - slice
     - one gate at the root of the slice tree, which also clocks the SRAMs, the order-queue entries and the drain
       payload
     - registered wake, busy, four-cycle hold after busy falls, reset
   * - slice
     - one group of leaf gates per landing lane payload
     - the lane's ``land_valid``, reset
   * - ingress
     - one group of gates per queue entry payload
     - the write to that entry, reset
   * - ingress
     - one group of gates per broadcast lane payload
     - the port's head request, reset
   * - top
     - one group of gates per station lane payload
     - any valid of the lane, reset
   * - top
     - one gate per counter
     - its increment, reset

The slice is woken by a level, not a pulse. Each ingress port registers at edge A one wake bit per slice, set by its
incoming valid and hashed slice and kept while its queue holds a flit for that slice. The ORs over the ports follow
that register, the station registers ``bcast_wake`` at A+1, and the slice registers it on its free-running clock at
A+2. The root gate is then open for the landing edge A+3. The slice counts as busy while a landing register, a bank or
the drain holds a flit, or while an outgoing credit or a captured L2 credit is pending. The ``out<s>_credit`` capture
register and the L2 credit counter run on the free-running clock to keep a credit that is returned while the slice
sleeps. An RTL assertion checks that no lane valid arrives while the root gate is closed.

A broadcast lane loads its payload in every cycle in which its port holds a head flit, granted or not. The grant
comes at the end of the slice arbiters, too late for a gate enable, which must settle a gate setup ahead of the
register edge. A lane that is not granted takes its head flit again, and the stations and slices ignore the lane while
its valids are low. The cost is the payload clock of a port that waits on a full slice.

Scan
====

All flops except the synchronizers are scan flops. A chain holds at most 400 flops of one clock domain and is sized
for about 360, stitched by location inside its level. The stitch visits the flops of each clock net together, so that
a chain leaves each gated branch once and few shift paths carry the skew between two branches. The chain counts are functions of the parameters in the common
package.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Level
     - Flops counted
     - Flops at ``BANKS`` = 4
     - Chains
   * - slice
     - ``PORTS*FLIT_W + PORTS + FLIT_W + ORDER_DEPTH*clog2(BANKS) + 300``
     - 2,989
     - 9
   * - ingress
     - ``PORTS*PORT_DEPTH*(FLIT_W + 2) + PORTS*FLIT_W + PORTS*SLICES + 400``
     - 11,816
     - 33
   * - top, ``clk``
     - stations, credit station, counters, snapshot, fabric side of the handshakes, reset registers (estimate)
     - about 2,750
     - 8
   * - top, ``pclk``
     - APB registers and handshake state (estimate)
     - about 70
     - 1
   * - all
     - four slices, the ingress and the top
     -
     - 78

A partition declares its scan ports in its RTL with the outputs tied low, and the top brings each chain to a top scan
port. The flow recounts the flops after synthesis, and if a level has more than 400 flops per chain its count is
raised in the package.

Floorplan
=========

Utilization is standard-cell area plus macro area over core area. The standard-cell areas below are estimates from the
planned cell counts, with a scan flop at 0.3645 um² (``SDFHx1``) and other cells at about 0.13 um² on average, because
most of the logic is AND-OR multiplexer cells and buffers.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation at ``BANKS`` = 4
   * - Macro area
     - 4 x 1,556.1 + 4 x 87.8 = 6,576 um²
   * - Cells (estimate)
     - 2,989 flops x 0.3645 + 21,011 other cells x 0.13 = 3,820 um²
   * - Core area at 52%
     - (6,576 + 3,820) / 0.52 = 19,990 um²
   * - Width
     - two macro columns of 33.25 um and a 53.5 um channel, 120 um
   * - Height
     - 19,990 / 120 = 167 um, rounded to 170 um (1:1.42)
   * - Utilization at 120 x 170 (estimate)
     - 10,396 / 20,400 = 51%

The eight landing registers, bank select, the four write multiplexers and the order queue fill a band along the north
edge. Below it, one column of macros sits on the west edge and one on the east. Each column holds two data macros with
their header macros between them, mirrored so that the pin edges face the central channel. A column is 2 x (46.8 +
6.0) = 105.6 um tall, which leaves about 60 um for the north band after the keep-outs. The read multiplexer is in the
channel, and the drain register sits at its south end above the ``out`` pins. The broadcast inputs (about 2,280 pins)
are on the north edge on M3 and M5, and the slice routes to M6.

The first synthesis gave 2,136 um² of cells, well under the estimate, so the flow sizes the slice at 111.6 x 155.3 um
for 52% at the start, with a central channel of 42.9 um. The placed slice is at 55.2% after the scan flops, taps and
repair buffers.

At ``BANKS`` = 3 the east column holds one bank and the outline stays at 120 x 170 um. At ``BANKS`` = 5 the west
column holds three banks (158.4 um), and the outline must grow to about 120 x 225 um, with the top growing by the same
55 um.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Macro area
     - none
   * - Cells (estimate)
     - 11,816 flops x 0.3645 + 9,184 other cells x 0.13 = 5,500 um²
   * - Core area at 58%
     - 5,500 / 0.58 = 9,480 um²
   * - Width
     - eight ports under their pins, 530 um
   * - Height
     - 9,480 / 530 = 17.9 um, rounded to about 18 um (67 rows of 0.27 um)
   * - Utilization at 530 x 18 (estimate)
     - 5,500 / 9,540 = 58%

The first synthesis gave 5,066 um² of cells, and 5,934 um² with the scan flops and taps, so the flow first sized the
strip at 530 x 21.6 um (72 rows). The synthesis with grouped payload gates gives 5,290 um², or 6,158 um² with the scan
flops and taps, and the placed strip stood at 65.6%. The strip is therefore 530 x 22.14 um (74 rows), which puts the
start at 58.3%.

Each port's queue and its broadcast register sit under the port's pins, with its broadcast outputs on the south edge.
The per-slice arbiters and credit counters are at the centre. The ingress routes to M5 so that the top can carry the
broadcast over it.

Top
---

The top is 540 x 225 um (2.4:1). The width is four slices of 120 um with 12 um channels between them and at both ends
(4 x 120 + 5 x 12). The height is the ingress strip (18 um), the band (37 um) and the slice row (170 um). The logic of
the top, about 9,000 cells or 1,800 um² (estimate), sits in the band and the channels. The height of the band is set
by the tracks of the broadcast and not by its cells. The top routes signals to M8 and uses M9 for supply only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - ingress strip, north edge
     - ``u_ingress`` under the cluster ports, which are on the north edge in cluster order, port 0 at the west end
   * - band, 37 um
     - each lane's station under that lane's port, the credit station at the centre, the counters, and
       ``u_apb_regs`` at the west end
   * - slice row, south edge
     - ``u_slice0`` to ``u_slice3`` from west to east, all in R0, each above its ``out<s>_`` ports
   * - west edge
     - APB ports, ``pclk`` and ``presetn``
   * - east edge
     - scan ports
   * - north edge, middle
     - ``clk`` and ``rst_n``

With the measured partitions the top is 540 x 237.3 um (2.28:1): the strip of 22.14 um, a band of 57.5 um and the
slice row of 155.3 um, with channels of 12 um. The band grew from 37 um after the first early route overflowed, and
from 47 um after the global route of top route run 8 filled every east-west track of the band at each cut between
slices and left 1,652 overflows where the broadcast drops to the slice pins. At 57.5 um the same route left 58 (top
route run 9). The outline is narrower than 2.4:1 because the band is sized by the broadcast's tracks, while the
width is fixed by the ingress strip.

A station at the centre would add the 1,132 wires flowing into it to the cuts near it. Each lane's station therefore
sits under the lane's port. The top pads the short branches of the broadcast to guarantee the minimum delay at the
slice pins, so that no hold repair is paid inside each slice copy.

Track budgets
=============

Top broadcast
-------------

Every lane reaches all four slices, and the whole broadcast crosses each boundary between slices. That is 8 x 283 flit
bits, 32 valid bits and 4 wake bits, about 2,300 wires. The table counts the horizontal tracks at such a cut over the
full 225 um height. M7 and M9 run vertically, the ingress uses M5 and below, and the slices use M6 and below. The
usable fraction is an estimate for supply straps and the routing of the band's cells.

.. list-table::
   :header-rows: 1
   :widths: 10 28 12 12 12 12 14

   * - Layer
     - Over
     - Span (um)
     - Pitch (nm)
     - Tracks
     - Usable
     - Broadcast wires
   * - M4
     - band
     - 37
     - 48
     - 770
     - 460 (60%)
     - 320
   * - M6
     - ingress and band
     - 55
     - 64
     - 859
     - 640 (75%)
     - 450
   * - M8
     - whole height
     - 225
     - 80
     - 2,812
     - 2,110 (75%)
     - 1,530
   * - all
     -
     -
     -
     - 4,441
     - 3,210
     - 2,300 (72%)

M8 over the slice row carries few supply straps for this reason. The wires drop toward the slice pins on M7. The first
top global route with the partition abstracts and the top grid must show no overflow, with the usage per layer at the
busiest cut reported, before the partitions are closed.

Slice channel
-------------

The central channel is 120 - 2 x 33.25 = 53.5 um wide. Its busiest cut lies between the upper and lower banks, where
the lower banks' write words run down and the upper banks' read words run down to the read multiplexer. Both layers
are vertical.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 16 50

   * - Layer
     - Pitch (nm)
     - Tracks
     - Usable (75%)
     - Wires
   * - M3
     - 36
     - 1,486
     - 1,115
     - 598, the two lower banks' write words (2 x 283) and their address and enables (32)
   * - M5
     - 48
     - 1,114
     - 836
     - 566, the two upper banks' read words (2 x 283)
   * - both
     -
     - 2,600
     - 1,951
     - 1,164 (60%)

The global route of the placed slice must report the congestion on M3 and M5 in the channel.

Power grid and IR drop
======================

A partition builds M1 and M2 rails with straps up to its top layer, and its supply pins (``VDD``, ``VSS``) are on that
layer (M6 in the slice, M5 in the ingress). The top connects the slices from M7 and the ingress from M6, with M7, M8
and M9 straps across the die, and is fed at the chip's bumps on its M9 straps (16 um pads every 50 um for each rail).
Static IR drop is at most 3% per rail in total. Because the drops of the levels add, the top is allowed 2.0% and each
partition 1.0%. The analysis assumes 3.5 mW per data macro and 0.8 mW per header macro, which is 17.2 mW of macro
power per slice.

Port budgets of the partitions
==============================

The partitions are budgeted from the top floorplan. The delays count from the mean clock arrival at the port
registers. The arithmetic uses the following figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Period
     - 909 ps
   * - Setup uncertainty
     - 27 ps
   * - Clock to output of a register at SS
     - about 50 ps (estimate)
   * - Repeated wire in the top at SS
     - about 0.4 ps/um (estimate)
   * - Flight of a lane from its station to a slice pin
     - a few um to about 500 um, so up to about 200 ps
   * - Top budgets outside the block
     - 50% (454.5 ps) at the cluster ports, 40% (363.6 ps) at the L2 ports, 45% of 10 ns at the APB ports, and
       40% of 10 ns at the scan ports in shift (a nominal 5% in func, where nothing outside uses them)

An input delay is the time after the clock at which the signal reaches the partition pin. An output delay is the time
that the path outside the partition needs after the pin. The partition keeps 909 - 27 - budget for its part.

.. list-table:: Ingress, func mode
   :header-rows: 1
   :widths: 24 8 40 12 16

   * - Port
     - Dir
     - Outside path
     - Budget (ps)
     - Ingress keeps (ps)
   * - ``in<p>_valid``, ``in<p>_flit``
     - in
     - 454.5 at the top pin, then about 10 to the ingress under it
     - 465 (51%)
     - 417
   * - ``in<p>_credit``
     - out
     - about 10 to the top pin, then 454.5
     - 465 (51%)
     - 417
   * - ``bcast_valid``, ``bcast_flit``, ``bcast_wake``
     - out
     - about 15 to the station below, the lane's gate enable against its earlier clock, setup
     - 200 (22%)
     - 682
   * - ``slice_credit``
     - in
     - 50 from the credit station, about 30 um to the ingress centre
     - 100 (11%)
     - 782
   * - ``port_enable``, ``settings_valid``, ``rst_n``
     - in
     - 50 from a top register, up to 500 um (200)
     - 300 (33%)
     - 582
   * - ``accept``
     - out
     - up to 250 um to the top's accept register (200), which enables the counter's gate in the next cycle
     - 400 (44%)
     - 482

.. list-table:: Slice, func mode
   :header-rows: 1
   :widths: 24 8 40 12 16

   * - Port
     - Dir
     - Outside path
     - Budget (ps)
     - Slice keeps (ps)
   * - ``land_valid``, ``land_flit``, ``wake``
     - in
     - 50 from the station, 200 of flight at the far end
     - 300 (33%), minimum 70
     - 582
   * - ``credit_return``
     - out
     - up to about 250 um to the credit station (100), setup
     - 150 (17%)
     - 732
   * - ``out_valid``, ``out_flit``
     - out
     - about 10 to the top pin below, then 363.6, and for ``out_valid`` about 160 um up the channel to the top's
       delivery register, whose output enables the counter's gate in the next cycle
     - 375 (41%)
     - 507
   * - ``out_credit``
     - in
     - 363.6 at the top pin, then about 10
     - 375 (41%)
     - 507
   * - ``rst_n``
     - in
     - 50 from the instance's reset register in the top, a short flight
     - 300 (33%)
     - 582

The slice's broadcast inputs need a minimum as well as a maximum, because one constraint set serves four placements
whose flights differ by up to about 500 um. The minimum of 70 ps covers the hold uncertainty (10 ps), the spread of
the landing registers about the mean arrival (up to about 30 ps) and 5% OCV on the unshared clock branches (about
30 ps). The top pads its short branches to meet it at FF. Other partition inputs that come from a top pin have a
minimum of 0, and those that come from a top register a minimum of 20 ps (clock to output at FF, estimate). In the
shift mode the scan ports of both partitions get 4.3 ns of the 10 ns period, which is the top's 40% and up to 540 um
of flight.

These are the first budgets. Flat timing of top route run 7 missed setup by up to 876 ps on the broadcast into the
slices, from routed wires that no repair followed, so the partitions were not rebudgeted from it.

Rebudget
--------

The budgets were set again once, from flat timing of top route run 20. That top is routed and was repaired up to its
global route, and the run reads the final netlist and extracted parasitics of every level (the slice's for each copy).
The run itself misses setup by 221.1 ps at SS (into slice 3's lane gates) and hold by 70.1 ps at FF (the ingress's
accept outputs into the top), and the clock reaches the registers at up to 712.4 ps at SS with a spread of 182.8 ps.
You repeat the measurement with the following command.

.. code-block:: text

   make flat-timing FLAT_STAGE=final FLAT_BUDGETS=1 FLAT_WORK=build/rebudget/flat \
     FLAT_TOP_NETLIST=build/top20/results/asap7/xbar_top/base/6_final.v \
     FLAT_TOP_SPEF=build/top20/results/asap7/xbar_top/base/6_final.spef

With ``FLAT_BUDGETS=1`` each func session sources ``scripts/port_budgets.tcl``, which prints the outside delay of
every port group in the tables above. It fails when a port name matches no pin, when a partition port is in no group,
or when a partition has no groups, and ``make port-budgets-negative`` checks that a stale port name fails it. The
delay is taken as the partition sees it, with the 5% derates of both levels. For an input it is the latest arrival at
the cells behind the pin, less the mean clock arrival at the registers of that copy (the registers that
``at_mean_arrival`` counts in the partition). For an output it is 909 - 27 ps less the pin's required time after the
same mean. The maximum is taken at SS and the minimum at FF, and the slice's figure is the worst of its four copies.
The rows for each copy and port are in ``build/rebudget/flat/reports/port_budgets_func_slow.txt`` and
``port_budgets_func_fast.txt``.

Each new budget is the measured delay with a margin of 30 ps, rounded to 5 ps (a maximum up, a minimum down). The
margin is the loss that the partitions' timing ECO measured between a repair on estimated wires and the routed
extraction (27 ps at the slice, 29 ps at the ingress), because the top also repairs these wires on the estimate of
its global route. Where that leaves a partition too little, the budget splits the shortfall, as described below. The
partition keeps 909 - 27 - budget, as before.

.. list-table:: Slice, func mode, rebudget
   :header-rows: 1
   :widths: 28 8 16 18 16 14

   * - Port group
     - Dir
     - First budget (ps)
     - Measured outside (ps)
     - New budget (ps)
     - Slice keeps (ps)
   * - ``land_valid``, ``land_flit``, ``wake``
     - in
     - 300, minimum 70
     - 803.3, minimum 37.0
     - 585, minimum 30
     - 297
   * - ``credit_return``
     - out
     - 150
     - 392.4
     - 425
     - 457
   * - ``out_valid``, ``out_flit``
     - out
     - 375
     - 409.2
     - 440
     - 442
   * - ``out_credit``
     - in
     - 375, minimum 0
     - 436.1, minimum -33.3
     - 470, minimum -45
     - 412
   * - ``rst_n``
     - in
     - 300, minimum 20
     - 537.1, minimum 157.6
     - 570, minimum 125
     - 312

.. list-table:: Ingress, func mode, rebudget
   :header-rows: 1
   :widths: 28 8 16 18 16 14

   * - Port group
     - Dir
     - First budget (ps)
     - Measured outside (ps)
     - New budget (ps)
     - Ingress keeps (ps)
   * - ``in<p>_valid``, ``in<p>_flit``
     - in
     - 465, minimum 0
     - 539.4, minimum -8.4
     - 515, minimum -20
     - 367
   * - ``in<p>_credit``
     - out
     - 465
     - 440.9
     - 475
     - 407
   * - ``bcast_valid``, ``bcast_flit``, ``bcast_wake``
     - out
     - 200
     - 478.7
     - 425
     - 457
   * - ``slice_credit``
     - in
     - 100, minimum 20
     - 445.5, minimum 159.0
     - 430, minimum 125
     - 452
   * - ``port_enable``, ``settings_valid``, ``rst_n``
     - in
     - 300, minimum 20
     - 542.5, minimum 158.2
     - 460, minimum 125
     - 422
   * - ``accept``
     - out
     - 400
     - 166.1
     - 200
     - 682

The slice's lanes are the largest change. Their latest arrival is a flit bit at slice 3 (``land_flit[107]``), and
the worst valid into slice 3's lane gates launches from a station register whose clock arrives 746.7 ps after the
edge (the run's crossing report), while slice 3's registers average 552.4 ps. At FF the earliest L2 credit and
cluster bit reach the pins before the copy's mean, so those minima are now negative, and the lanes arrive 37.0 ps
after the mean against the first minimum of 70. Two output groups need slightly more at FF than at SS (456.3 ps at
``in<p>_credit`` and 413.5 ps at ``out_valid``), which the new budgets still cover.

Eight of the measured figures leave a partition less than its routed layout needs. The need was found by signing off
each partition against the measured delays with margin, before any split (``signoff run -j 2 ... --only sdc,slack``,
output ``build/rebudget/slice_1`` and ``build/rebudget/ingress_1``). A partition's limit is the budget at which the
worst path of the group has no slack at any corner, which follows from that run's endpoint table
(``timing/func/CORNER/sta.tsv``). Neither level has been repaired against these figures, so each shortfall is split
evenly, and the budget lies half-way between the top's figure and the partition's limit, rounded to 5 ps. The top
must then bring its delay to the budget less the margin (for a minimum, pad up to the budget plus the margin), and
the partition must repair its part to fit what it keeps.

.. list-table:: Shortfalls and split budgets
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - Measured with margin (ps)
     - Partition's limit (ps)
     - Shortfall (ps)
     - Budget (ps)
   * - slice lanes, maximum
     - 833.3
     - 337.4 (``land_valid[0]`` to a lane gate's enable)
     - 495.9
     - 585
   * - slice lanes, minimum
     - 7.0
     - 51.6 (``land_flit[270]`` to its landing register, SS)
     - 44.6
     - 30
   * - slice ``out_credit``, minimum
     - -63.3
     - -24.9 (to the drain's credit register, FF)
     - 38.4
     - -45
   * - ingress cluster inputs, maximum
     - 569.4
     - 461.7 (``in7_flit[277]`` to the port's arrival register)
     - 107.7
     - 515
   * - ingress cluster inputs, minimum
     - -38.4
     - -6.5 (``in4_valid`` to the tail pointer, FF)
     - 31.9
     - -20
   * - ingress broadcast, maximum
     - 508.7
     - 342.5 (lane 7's valid register to ``bcast_valid[30]``)
     - 166.2
     - 425
   * - ingress ``slice_credit``, maximum
     - 475.5
     - 380.6 (``slice_credit[1]`` to an arbiter's credit counter)
     - 94.9
     - 430
   * - ingress settings and reset, maximum
     - 572.5
     - 344.0 (``settings_valid`` to a port's owed count)
     - 228.5
     - 460

The partitions were then signed off against the new budgets (``--only sdc,slack``, output ``build/rebudget/slice_2``
and ``build/rebudget/ingress_2``). The sdc check passes in both. The table gives the worst slack of each group over the
func corners, from the endpoint table of that run. The split groups miss by about half of their shortfall, since the
budgets are rounded, and the other groups keep positive slack.

.. list-table:: Partition slack against the new budgets, func mode
   :header-rows: 1
   :widths: 16 40 22 22

   * - Partition
     - Port group
     - Setup slack (ps)
     - Hold slack (ps)
   * - slice
     - ``land_valid``, ``land_flit``, ``wake``
     - -247.6
     - -21.6
   * - slice
     - ``credit_return``
     - 201.7
     - 95.6
   * - slice
     - ``out_valid``, ``out_flit``
     - 156.3
     - 51.3
   * - slice
     - ``out_credit``
     - 199.9
     - -20.1
   * - slice
     - ``rst_n``
     - 134.0
     - 139.6
   * - ingress
     - ``in<p>_valid``, ``in<p>_flit``
     - -53.3
     - -13.5
   * - ingress
     - ``in<p>_credit``
     - 51.9
     - 86.5
   * - ingress
     - ``bcast_valid``, ``bcast_flit``, ``bcast_wake``
     - -82.5
     - 40.4
   * - ingress
     - ``slice_credit``
     - -49.4
     - 137.8
   * - ingress
     - ``port_enable``, ``settings_valid``, ``rst_n``
     - -116.0
     - 134.5
   * - ingress
     - ``accept``
     - 383.9
     - 73.0

The worst setup paths that no port budget sets are unchanged (-29.8 ps into the slice's SRAM write words and -17.7 ps
from the ingress's arrival heads). The constraints and the sign-off configurations of both partitions carry the new
budgets. The slice's constraints hold one set of functional budgets for both modes, so its shift mode takes them too.
The ingress's shift budgets and the scan budgets of both partitions are unchanged.

Groups split on top route run 21
--------------------------------

Top route run 21 moved the station valid registers to 0.85 of the way from their ingress pin to their slice pin
(``TOP_VALID_FRACTION``), so the landing valids no longer share the flits' arrival. Three groups above mix ports that
the top drives from different places, and each of them is split on flat timing of run 21 after its timing ECO, by
the same rule (measured delay with 30 ps of margin, rounded to 5 ps). You repeat the measurement with the following
command; the rows are in ``build/rebudget21/flat/reports/port_budgets_func_slow.txt`` and
``port_budgets_func_fast.txt``.

.. code-block:: text

   make flat-timing FLAT_STAGE=final FLAT_BUDGETS=1 FLAT_MODES=func FLAT_WORK=build/rebudget21/flat \
     FLAT_TOP_NETLIST=build/top21/results/asap7/xbar_top/base/6_final.v \
     FLAT_TOP_SPEF=build/top21/results/asap7/xbar_top/base/6_final.spef

.. list-table:: Groups split on top route run 21, func mode
   :header-rows: 1
   :widths: 26 8 18 22 14 12

   * - Port group
     - Dir
     - Budget before (ps)
     - Measured outside (ps)
     - New budget (ps)
     - Partition keeps (ps)
   * - ``land_valid`` (slice)
     - in
     - 585, minimum 30
     - 450.1, minimum 118.3
     - 485, minimum 85
     - 397
   * - ``port_enable`` (ingress)
     - in
     - 460, minimum 125
     - 393.8, minimum 79.1
     - 425, minimum 45
     - 457
   * - ``settings_valid``, ``rst_n`` (ingress)
     - in
     - 460, minimum 125
     - 214.4, minimum 55.4
     - 245, minimum 25
     - 637

The landing valids open the slice's lane clock gates, whose clock comes about 130 ps ahead of the slice's registers
in its tree, so the slice needs them far sooner than the flits. The minima of the two ingress groups fall, since run
21 delivers them at FF earlier than the budget of 125 ps allowed. The other groups keep the budgets above. Run 21
still takes more than those give at three of them: the broadcast outputs need 567.8 ps outside against 425, the
flits 799.0 ps against 585 (``land_flit[2207]`` of slice 0), and the cluster inputs reach the ingress's registers
37.1 ps ahead of its mean at FF against a minimum of -20. These are the top's to close; its sign-off times the
partitions by their views, not by these budgets.

Cell counts
===========

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 25 15 20 40

   * - Level
     - Copies
     - Planned
     - Synthesized
   * - ``xbar_slice``
     - 4
     - 24,000
     - 13,972 at ``BANKS`` = 4 (11,603 at 3, 15,868 at 5)
   * - ``xbar_ingress``
     - 1
     - 21,000
     - 32,562
   * - ``xbar_top``, own logic
     - 1
     - 9,000
     - 7,203
   * - all
     -
     - 126,000
     - 95,653

The synthesized counts come from the flow's synthesis of each level (``make slice-synth``, ``ingress-synth`` and
``top-synth``), with the scan flops not yet swapped. The counts at ``BANKS`` = 3 and 5 come from the same synthesis of
a copy of the RTL with only the slice package changed. These are the corrected sizes of the design.

``BANKS`` stays at 4. No accepted value brings the slice near the planned 24,000 cells, because the slice is
dominated by its landing registers and write multiplexers, which do not scale with the bank count. At 5 the slice
would be nearer the estimate, but it would hold 40 SRAMs where the requirements place 32. The cycle model of the
uniform workload (``model/throughput_model.py``, ten seeds) gives a mean of 3.939 flits a cycle at 5 banks against
3.938 at 4, because the drain still takes one flit a cycle, so the fifth bank buys no throughput. The ingress is
larger than planned because its 32 queue entries of 285 bits are flip-flops with their own clock gates and read
multiplexers.

Decisions
=========

Where the *Opotiki-XBAR architecture* left a choice open, or where a later derivation changed its figure, the decision
is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Subject
     - Architecture
     - Decision
   * - Slice credits and order queue
     - reserve R to be derived, order queue of ``BANKS`` x 64 entries
     - ``SLICE_CREDITS`` = ``BANK_DEPTH + BANKS - 1`` (67) and an order queue of the same depth, from the reserve
       derivation above
   * - Ingress capture register
     - a capture register ahead of the port queue
     - the queue entries are the capture registers, written at edge A
   * - Ingress outline
     - 530 x 20 um
     - 530 x 22.14 um, sized from the synthesis with grouped payload gates (6,158 um2 with the scan flops and taps)
       at 58%
   * - Slice outline
     - 120 x 170 um
     - 111.6 x 155.3 um, sized from the first synthesis (2,136 um2 of cells and 6,576 um2 of macros) at 52%, with a
       central channel of 42.9 um
   * - Station band
     - about 35 um
     - 57.5 um, after the first early route of the top overflowed with a 35 um band and the global route of top route
       run 8 with a 47 um band; the top is 540 x 237.3 um
   * - Same-cycle order across ports
     - the bank-select round-robin
     - the slice's lane pointer equals the ingress grant pointer whenever no flit lies between them (an invariant of
       the pipeline model), so flits of several ports landing in one cycle keep the arbiter's round-robin order
   * - Gate hold
     - four cycles after the slice goes idle
     - the pipeline model, whose busy leaves out the cycle between the bank read and the drain register load, fails
       without the hold. The RTL's busy includes the drain load, so there the four cycles of hold save no flit and
       only keep the tree running through short gaps
   * - Scan chains
     - about 75
     - 78, from the flop counts of each level
   * - L2 credit counter
     - not sized
     - holds at least 15 credits, for an L2 slice of up to 15 entries
   * - Reference of the port budgets
     - not stated
     - counted from the mean clock arrival at the port registers, with the external clock balanced to this block's
       insertion delay

What has been run
=================

The cell counts and outlines above come from the flow's synthesis and placement of each level, recorded in the run
records. The credit count and the same-cycle order rest on the Murphi models (``make model``), which run at two ports
and three banks of two entries and leave out port enable, reset, scan and more than one slice. Their runs and what
they leave out are described beside them in ``model/``. The latency and throughput figures are measured by the
testbench runs listed in the design review record. Track usages, flight delays and power figures are still estimates.
