======================
Opotiki-XBAR interface
======================

``xbar_top`` connects eight cluster request links and four L2 slice links on the fabric clock ``clk``, an APB slave on
its own clock ``pclk``, and the scan chains. A link carries at most one 283-bit flit per cycle and runs on credits.
All fabric signals are sampled and driven on the rising edge of ``clk``, and all APB signals on the rising edge of
``pclk``. A value at an edge, and the edge at which a signal is 1, mean the value that this edge samples. In this
document p is a cluster port (0 to 7) and s an L2 slice port (0 to 3).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - fabric clock, 909 ps in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in<p>_valid``
     - in
     - 1
     - ``clk``
     - a flit is on ``in<p>_flit``, sent on a credit that the cluster holds
   * - ``in<p>_flit``
     - in
     - 283
     - ``clk``
     - the flit, sampled when ``in<p>_valid`` is 1
   * - ``in<p>_credit``
     - out
     - 1
     - ``clk``
     - one credit returned to cluster p in each cycle in which it is 1
   * - ``out<s>_valid``
     - out
     - 1
     - ``clk``
     - one flit to L2 slice s in each cycle in which it is 1
   * - ``out<s>_flit``
     - out
     - 283
     - ``clk``
     - the flit, valid with ``out<s>_valid``, holding its last value otherwise
   * - ``out<s>_credit``
     - in
     - 1
     - ``clk``
     - one credit returned by L2 slice s in each cycle in which it is 1
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - AMBA APB control, without ``pprot`` and ``pstrb``
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle in which a read completes
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - the access phase completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - ``scan_in``
     - in
     - 78
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 78
     -
     - scan chain outputs

The flit is ``{opcode, tag, addr, data}``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Use
   * - ``opcode``
     - [282:281]
     - carried unchanged
   * - ``tag``
     - [280:278]
     - carried unchanged
   * - ``addr``
     - [277:256]
     - line address, selects the slice
   * - ``data``
     - [255:0]
     - carried unchanged

The flit leaves on slice port s, where s is the exclusive-or of the eleven 2-bit groups of the line address
(``addr[1:0] ^ addr[3:2] ^ ... ^ addr[21:20]``). The block does not alter a flit.

Links
=====

Cluster links
-------------

Each cluster port has four credits, one per entry of its ingress queue. A cluster holds no credits after a reset and
receives its four initial credits on ``in<p>_credit`` (see `Start-up`_). It may drive ``in<p>_valid`` to 1 only while
it holds a credit, and each flit spends one. The port takes a flit at each edge at which ``in<p>_valid`` is 1 and
holds no other back-pressure. It returns one credit for each flit that leaves its queue.

L2 links
--------

The slice port sends a flit only while it holds an L2 credit. It holds none after a reset, and the L2 slice returns
its initial credits on ``out<s>_credit``. A slice port can hold up to 15 credits, so an L2 slice may have up to 15
entries. ``out<s>_valid`` is 1 for one cycle per flit.

Latency and throughput
----------------------

The figures are counted in rising ``clk`` edges at the pins, with no other traffic unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Figure
     - Definition
     - Design
     - Limit
   * - flits per cycle
     - flits delivered per cycle over the four slice ports in the steady window of uniform load, with every cluster
       sending whenever it holds a credit and the addresses uniform
     - 4.0
     - at least 3.95
   * - accept to port
     - edges from the edge A that samples ``in<p>_valid`` to the edge after which ``out<s>_valid`` is 1 for that
       flit
     - 6
     - at most 8
   * - credit return
     - slice s has no ingress credits left and a flit for s waits at port p. Edges from the edge D, one before the
       edge at which ``out<s>_valid`` is 1 for the draining flit, to the edge at which ``in<p>_credit`` is sampled 1
       for the waiting flit
     - 5
     - at most 6

Port timing
===========

Port budgets are measured from the mean arrival of ``clk`` at this block's port registers, not from the ``clk`` pin.
This is the external timing contract. The clusters and the L2 slices are clocked from the chip tree, which is balanced
to this block's insertion delay (at most 595 ps at SS), so their launch and capture edges are the edge at the block's
port registers. ``pclk`` and the APB master follow the same rule.

An input must reach the pin no later than its input delay after the reference edge. An output reaches the pin no later
than the period less its output delay. With a minimum delay of 0 an input may change right after the reference edge,
and an output does not change before it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 12 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Minimum
     - Load
   * - ``in<p>_*``
     - ``clk``, 909 ps
     - 454.5 ps (50%)
     - 454.5 ps (50%)
     - 0
     - 10 fF on ``in<p>_credit``
   * - ``out<s>_*``
     - ``clk``, 909 ps
     - 363.6 ps (40%)
     - 363.6 ps (40%)
     - 0
     - 5 fF
   * - ``apb_*``
     - ``pclk``, 10 ns
     - 4.5 ns (45%)
     - 4.5 ns (45%)
     - 0
     - 5 fF
   * - ``scan_in``, ``scan_out``, shift mode only
     - the chain's clock, 10 ns
     - 4.0 ns (40%)
     - 4.0 ns (40%)
     - 0
     - 5 fF

Every input is taken as driven by ``BUFx4_ASAP7_75t_R``. ``rst_n`` and ``presetn`` need no timing relation to either
clock, because they are asserted asynchronously and released through synchronizers. ``scan_en`` is static in each
mode.

Start-up
========

Edge n below is the n-th rising edge of ``clk`` after ``rst_n`` rises at the pin. ``clk`` must run throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Behaviour at the pins
   * - 1 to 4
     - The fabric leaves reset. ``in<p>_valid`` and ``out<s>_credit`` are ignored, and ``in<p>_credit`` and
       ``out<s>_valid`` are 0.
   * - from 5
     - A credit on ``out<s>_credit`` is counted.
   * - from 8
     - Port p returns its four initial credits as four pulses on ``in<p>_credit`` in consecutive cycles, the first no
       earlier than edge 8. They wait until the settings word has arrived from the APB block, and a port disabled by
       that word holds them back.

The APB block sends the settings word once it sees the fabric out of reset and ``presetn`` has ended. Because the word
crosses from ``pclk``, the first credit normally comes later than edge 8, a few ``pclk`` cycles after the later of the
two resets ends. While ``presetn`` is held low no settings word is sent, so initial credits that wait for one stay
held. ``out<s>_flit`` is undefined until the first flit after a reset.

On the APB side, ``apb_pready`` is 0 while the APB logic is in reset. The APB logic leaves reset within 4 ``pclk``
cycles of ``presetn`` rising. A transfer that begins earlier is extended with wait states and completes after that.

Resets at the pins
==================

``rst_n`` can be asserted at any time without regard to ``clk``. It must stay low for at least one ``clk`` period, and
``clk`` must run while the reset is applied, because the fabric flops reset synchronously. The same holds for
``presetn`` and ``pclk``. From the fall of ``rst_n`` until the start-up above, ``in<p>_credit`` and ``out<s>_valid``
are 0. From the fourth ``clk`` edge after the fall, ``in<p>_valid`` and ``out<s>_credit`` are ignored. Flits held in
the block are dropped, and the counters return to 0. The APB registers keep their values, and
``STATUS.fabric_reset`` reads 1 from the fall of ``rst_n`` until the third ``pclk`` edge after its rise.

``presetn`` resets only the APB registers and the settings transfer. Traffic continues with the current port mask
until the settings word, now 0xFF, arrives. After that every port is enabled and returns any credits it held back. The
counters keep counting.

With both resets the block starts as in `Start-up`_, and the settings word is sent once both have ended.

APB registers
=============

Each register is a 32-bit word at a byte address that is a multiple of 4. Writes are always whole words, and an
address with ``apb_paddr[1:0]`` not 0 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_0401
     - [31:16] 0x5842, [15:8] ``BANKS``, [7:0] revision 1
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0x0000_00FF
     - [7:0] port p enabled when bit p is 1. [31:8] read 0, and writes to them are ignored.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``settings_synced``, the fabric holds the current ``PORT_ENABLE``. [1] ``fabric_reset``, the fabric is in
       reset as seen on ``pclk``. [31:2] read 0.
   * - 0x100 + 4p
     - ``ACCEPTED[p]``
     - RO
     - 0
     - flits accepted by port p since the last fabric reset, wrapping at 2^32
   * - 0x120 + 4s
     - ``DELIVERED[s]``
     - RO
     - 0
     - flits presented on ``out<s>_valid`` since the last fabric reset, wrapping at 2^32

Every other address is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 44 26 12 18

   * - Access
     - Completes
     - ``apb_pslverr``
     - ``apb_prdata``
   * - read of ``ID``, ``PORT_ENABLE`` or ``STATUS``, write of ``PORT_ENABLE``
     - first access cycle
     - 0
     - the register
   * - write to ``ID``, ``STATUS``, a counter or an unmapped address
     - first access cycle
     - 1
     - not used, and nothing changes
   * - read of an unmapped address
     - first access cycle
     - 1
     - 0
   * - read of a counter, fabric out of reset
     - after the snapshot
     - 0
     - the snapshot
   * - read of a counter, fabric in reset
     - once the reset is seen on ``pclk``
     - 1
     - 0

A counter read waits while the APB side asks the fabric side for a snapshot and the answer crosses back. The number of
wait states depends on the phase of the two clocks, and a master must accept any number. If the fabric reset is seen
when the access phase begins or while it waits, the read completes with ``apb_pslverr`` set. A snapshot that has
already arrived when the reset is seen is returned without an error.

Port enable
-----------

A write to ``PORT_ENABLE`` is sent to the fabric as a whole word. ``STATUS.settings_synced`` is 0 from the write until
the fabric has taken the word, and from the start of either reset until the word sent after it has been taken. A read
whose setup phase is sampled at the sixth or a later ``pclk`` edge after the last write completes, or after the later
reset ends, reads it as 1 unless another write or reset comes between. A disabled port returns no credits. It still accepts the flits that its cluster sends on credits it already holds, and
delivers them normally. It counts the credits it holds back, and when it is enabled again it returns exactly that
count, one per cycle. Once the port is enabled again and its queue is empty, the cluster holds four credits.

Counters
--------

``ACCEPTED[p]`` counts each flit that port p samples, whether the port is enabled or not. ``DELIVERED[s]`` counts the
cycles in which ``out<s>_valid`` is 1. A counter includes a flit from the third edge after the edge that samples it
on ``in<p>_valid``, or from the second edge after ``out<s>_valid`` is 1 for it. A read taken during traffic may lag
the pins by that much. Counting is not affected by ``presetn``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Flits from two ports land in one slice in the same cycle
     - They are delivered in the round-robin lane order of that slice. The order starts at the slice's lane pointer,
       which then moves to one past the last lane taken.
   * - More ports than can be granted want one slice in one cycle
     - The slice's arbiter grants up to ``min(BANKS - 1, credits)`` of them, round-robin from its pointer, which moves
       to one past the last port granted. The others keep their head flit and wait. The ports granted in one cycle
       land together, and the row above sets their order. After a fabric reset every arbiter pointer and every lane
       pointer start at port 0, and the two pointers of a slice stay equal whenever no flit lies between them.
   * - A drain read and a write on one bank in one cycle
     - Never happens, because bank select excludes the bank being read.
   * - An L2 credit returned in the cycle in which one is spent
     - Both apply. The same holds for the ingress credits of a slice.
   * - Requests to one address from two ports
     - They are delivered in the order in which they land at the slice, as two requests. Nothing is merged.
   * - Requests to one address, or to one slice, from one port
     - They are delivered in the order in which the port accepted them.
   * - Flits from one or more ports for different slices
     - The order between the slice ports is free.
   * - An APB access meets a fabric reset
     - A counter read completes with ``apb_pslverr`` set and read data 0. Other registers respond as usual, and a
       ``PORT_ENABLE`` write is sent once the fabric is out of reset.
   * - ``PORT_ENABLE`` is written while a settings transfer is outstanding
     - The new value is held and sent when the transfer is acknowledged. The latest value wins, and an intermediate
       value may never reach the fabric.
   * - A counter is read while it increments
     - The snapshot holds the count at the capture edge. An increment registered at that edge shows in the next
       read.
   * - ``presetn`` is asserted while a counter read waits
     - ``apb_pready`` stays 0 until the APB logic leaves reset, and the transfer then completes as a new access.

Protocol errors
===============

The block does not recover from a partner that breaks the link rules. A flit sent without a credit, or more credits
returned by an L2 slice than it has entries, leads to undefined behaviour. The RTL asserts against a full port queue
receiving a flit and against an ingress credit count above its initial value.
