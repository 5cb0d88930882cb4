==============================
Opotiki-XBAR integration notes
==============================

Opotiki-XBAR is delivered as one hard block, ``xbar_top``, of about 540 x 225 um in ASAP7. It takes eight cluster
request links on its north edge and drives four L2 slice links on its south edge, all on the fabric clock ``clk`` at
1.1 GHz. A small APB register block on ``pclk`` sits behind the west edge, and the scan ports are on the east edge.
The accelerator places 16 copies. The ports, registers and pin-level sequences are specified in the *Opotiki-XBAR
interface* document, and these notes cover what you must provide around the block.

Instantiating xbar_top
======================

The top has no parameters. ``BANKS`` is fixed in the slice package and can be read back from the ``ID`` register. For
an RTL simulation of the chip, read the slice package first, then the common package, then the rest of the RTL. The
behavioural SRAM models in ``rtl/models`` are for simulation only, and the clock gates need the kit's model of
``ICGx1_ASAP7_75t_R`` (in the sequential cell models of the ORFS asap7 platform).

.. code-block:: systemverilog

   xbar_top u_xbar (
     .clk        (xbar_clk),
     .rst_n      (xbar_rst_n),
     .pclk       (apb_clk),
     .presetn    (apb_rst_n),
     .in0_valid  (cluster0_req_valid),
     .in0_flit   (cluster0_req_flit),
     .in0_credit (cluster0_req_credit),
     // in1 to in7 alike
     .out0_valid  (l2_0_req_valid),
     .out0_flit   (l2_0_req_flit),
     .out0_credit (l2_0_req_credit),
     // out1 to out3 alike
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
     .apb_paddr   (apb_paddr[11:0]),
     .apb_pwdata  (apb_pwdata),
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
     .scan_en    (dft_scan_en),
     .scan_in    (dft_scan_in[77:0]),
     .scan_out   (dft_scan_out[77:0])
   );

Cluster port p must connect to cluster p in the order of the north edge, port 0 at the west end, and slice port s to
the L2 slice below slice s. The block occupies every layer up to M9, so you route around it.

Clock latency at the ports
==========================

The port budgets count from the mean arrival of ``clk`` at the block's port registers, not from its ``clk`` pin. Your
clock tree must therefore deliver ``clk`` to the link registers of the eight clusters and four L2 slices at the same
time as to the block's port registers. In practice you treat the ``clk`` pin of ``xbar_top`` as a macro clock pin with
the block's insertion delay and balance the chip tree to it. The budget for that insertion delay is 595 ps at SS, and
the sign-off run of the top reports the figure of the built tree at each corner. Any imbalance between your tree and
that figure comes straight out of the port budgets. The same rule applies to ``pclk`` and the APB master.

Link partners
=============

The clusters and the L2 slices form the other end of the block's credit links, and they must follow these rules:

- ``rst_n`` is the reset of both ends of every link. Reset the link logic of the clusters and the L2 slices from the
  same ``rst_n``, and bring each of them out of reset within 4 ``clk`` cycles of ``rst_n`` rising at the block's pin.
- A receiver returns its initial credits starting 8 cycles after ``rst_n`` rises at its pin. An L2 slice therefore
  returns its initial credits on ``out<s>_credit`` no earlier than 8 ``clk`` cycles after ``rst_n`` rises, and it may
  offer at most 15.
- A cluster starts from zero credits and sends only after the block has returned them on ``in<p>_credit``.
- While ``rst_n`` is low, both ends drop the flits and credits that they hold.

After a fabric reset the block returns no initial cluster credits until the port mask has arrived from the APB block,
so holding ``presetn`` low then also holds the clusters back. Traffic already running is not affected by ``presetn``. An APB reset sets every port enabled again, and software that had disabled ports must
write ``PORT_ENABLE`` once more. After a write, ``STATUS.settings_synced`` shows when the new mask is in force.

APB clock
=========

``pclk`` runs at 100 MHz (10 ns) in both modes, with any phase against ``clk``. The register block is a plain APB
slave without ``pprot`` and ``pstrb``, on a 12-bit byte address. Counter reads cross to ``clk`` and back, so they add
wait states and need both clocks running. ``pclk`` may stop while no APB transfer or settings word is outstanding.
After a fabric reset the clusters get their credits only once it runs again. ``presetn`` is synchronized inside the
block and can be driven from any source.

Scan
====

The block has two modes. In func ``scan_en`` is 0. In shift ``scan_en`` is 1 and both ``clk`` and ``pclk`` run at
10 ns. The clock gates are held open by ``scan_en`` during the shift, and the synchronizers are not on any chain. A
chain holds at most 400 flops of one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Shift clock
   * - [8:0]
     - ``u_slice0``
     - ``clk``
   * - [17:9]
     - ``u_slice1``
     - ``clk``
   * - [26:18]
     - ``u_slice2``
     - ``clk``
   * - [35:27]
     - ``u_slice3``
     - ``clk``
   * - [68:36]
     - ``u_ingress``
     - ``clk``
   * - [76:69]
     - top logic
     - ``clk``
   * - [77]
     - top logic
     - ``pclk``

A shift leaves arbitrary contents in the flops, so you must assert both ``rst_n`` and ``presetn`` after scan and
before functional traffic.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, always on. It is fed at the chip's bumps on its M9 straps, with a 16 um
pad every 50 um for each rail. Static IR drop inside the block is held to 3% per rail and is shared between the levels
because their drops add: 2.0% in the top grid and 1.0% inside each partition. The analysis takes the bumps as ideal
sources, so the drop in the package and the bump network is yours. It assumes 3.5 mW per 64x256 SRAM and 0.8 mW per
64x28 SRAM, 68.8 mW for the 32 macros of one block. The block gates its own clocks when idle, and it needs no power
control from the chip.

Hand-off views
==============

The views below are the hand-off set of the block. They will be built by a ``make handoff`` target into
``build/handoff/`` once the levels are routed, which they are not yet, so the target does not exist in this state. The
SDC files will be the committed constraints of the project, copied unchanged (``constraints/xbar_slice.sdc`` serves
both slice modes through ``SIGNOFF_MODE``). Until the top signs off, the views will come from the best routed database,
and the project's README will say so.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Files
     - Use
   * - GDS
     - ``xbar_top.gds``
     - the layout, partitions included
   * - LEF
     - ``xbar_top.lef``, with ``xbar_slice.lef`` and ``xbar_ingress.lef``
     - the abstract of the top for placement and routing, and the two partition abstracts
   * - Liberty
     - ``xbar_top_SS.lib``, ``xbar_top_TT.lib``, ``xbar_top_FF.lib``
     - timing models of the top, one per corner
   * - Netlist
     - ``xbar_top.v``
     - the final netlist with both partitions
   * - SPEF
     - ``xbar_top.spef``
     - extracted parasitics, one RC set because the kit has one
   * - SDC
     - ``xbar_top_func.sdc``, ``xbar_top_shift.sdc``, ``xbar_slice_func.sdc``, ``xbar_slice_shift.sdc``
     - the constraints by mode for the top and the slice constraint set

The port budgets of both partitions were set again from flat timing of top route run 20, and the first and the new
budgets are given side by side with that run in the *Opotiki-XBAR specification* (section Port budgets of the
partitions). The committed constraints of both partitions carry the new budgets.
