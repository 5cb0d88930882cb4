=====================
Partition clock trees
=====================

Each partition's tree was built by the flow's tree stage (``make slice-cts``, ``make ingress-cts``) from its placed
database, with clock wires estimated on M5 (``flow/common/pre_cts.tcl``) and LVT BUFx12 buffers, and repaired in
``flow/common/post_cts.tcl``. The figures below are the flow's own, at the slow corner with parasitics estimated from
placement. They are not sign-off figures.

First trees
===========

The first slice tree gave each payload gate a tree of its own below it, and put the SRAMs on a macro tree, to which
the builder balanced every register:

.. code-block:: text

   [INFO CTS-0010]  Clock net "u_landing.g_lane\[7\].lane_clock" has 283 sinks.
   [INFO CTS-0011]  Clock net "clk_root" for macros has 17 sinks.
    492.35 source latency u_drain.drain_bank[2]$_SDFF_PN0_/CLK ^
    347.75  497.16 latency    149.42 skew

Thirteen delay buffers stood ahead of the free-running registers to meet the SRAMs' latest pin, and the bank-select
path to the SRAM write data failed by 76 ps on 1,056 endpoints. Repair reached -23.7 ps and then spun on the same
endpoints for 20 minutes, and the run was stopped.

In the ingress, each gate's clock pin came 130 to 250 ps ahead of its registers, and the gate enables failed:

.. code-block:: text

          0* | ... | -512.674 | ... |    142 | u_broadcast.g_lane\[7\].u_gate.u_icg/ENA
        109* | ... | -257.656 | ... |    142 | g_port\[7\].u_port.g_entry\[1\].u_gate.u_icg/ENA

Diagnosis and fixes
===================

- A gate that drives a whole flit gets two or three tree levels below it, so its clock pin is early by their delay,
  which its enable setup loses. Each payload gate is now split into groups of 32 registers (RTL, all three levels).
- The broadcast lanes loaded on the grant, which settles at the end of the arbiters. They now load while their port
  holds a head flit (see the specification, Idle clock gating).
- With grouped gates, the ingress hold repair stopped with ``RSZ-0060 Max buffer count reached`` after 8,578 hold
  buffers, nearly all on scan shift paths that wove between gated branches. Chains now visit each clock net's
  registers together (``flow/common/scan_stitch.tcl``).
- The SRAM clock pins are taken off the net before the tree is built, hung on the nearest leaf of the gated tree after
  it, and delayed by a chain of clock buffers to 50 ps after the registers' mean arrival. The write path is set by
  bank select and the read path into the drain had 380 ps to spare.
- Setup repair after the tree is bounded to 300 passes, with TNS repair on the worst fifth of the endpoints.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Latency (ps)
     - Skew (ps)
     - Outcome
   * - slice, one gate per flit
     - -23.7
     - not reached
     - 348 to 497
     - 149
     - stopped
   * - ingress, one gate per flit
     - -257.7
     - not reached
     - 336 to 515
     - 179
     - stopped
   * - ingress, grouped gates
     - -204.9
     - not reached
     - not measured
     - not measured
     - RSZ-0060
   * - slice, grouped gates, chains by clock net, SRAMs hung and delayed
     - -0.33
     - +11.7
     - 339 to 464
     - 125
     - routed next
   * - ingress, grouped gates, chains by clock net
     - -3.0
     - +9.8
     - 301 to 430
     - 129
     - routed next

The latency and skew of the first two rows come from a separate OpenROAD session that repeated the tree stage's
commands on the same placed database, since the flow's runs were stopped before they wrote one. Those of the last two
rows come from ``report_clock_latency`` on the flow's tree databases with the func constraints. Both partitions miss the 100 ps skew target, and their insertion leaves the top 131 ps (slice) and 165 ps
(ingress) of the 595 ps budget. The remaining skew is between the free-running registers, which the builder delays with
a chain of buffers to meet the gated branches, and the registers below the payload gates. These are open.
