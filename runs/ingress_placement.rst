=================
Ingress placement
=================

The ingress was taken through synthesis, floorplan, placement and timing repair after placement with
``make -f flow/flow.mk ingress-place-repair``, on four threads.

.. image:: img/xbar_ingress_placed.png

Floorplan
=========

The first synthesis gave 5,066 um2 of cells, 5,934 um2 with the scan flops and taps. At 58% that is a core of
10,231 um2, 72 rows (19.44 um) over 527.84 um, so the strip is 530 x 21.6 um. Each port's queue sits under its own
pins, port 0 at the west end; the arbiters and credit counters at the centre; each lane's broadcast outputs on the
south edge under its port; ``settings_valid`` at the centre of the south edge and each ``port_enable`` bit under its
port.

Run 1
=====

With the first budgets of the flow (50% at the cluster ports, 30% at the stations, 40% for settings and accept):

.. code-block:: text

   place repair timing report_wns
   wns max -27.68

Before repair the worst slack was -163 ps. Two causes were found and fixed before this run: the arbiter's credit
path and the top's 32-bit counters were ripple adder chains (about 405 ps short in the top), cured by an empty
``ADDER_MAP_FILE``; and ``settings_valid`` had to travel 500 um inside the strip until its pin moved to the centre.
Hold at FF after placement was +6.4 ps with no violation.

Run 2
=====

The constraints were set to the budgets of the specification (465 ps at the cluster ports, 200 ps at the stations,
100 ps for the slice credits, 300 ps for the settings and reset, 400 ps for accept, 43% of the period for scan), and
the scan false paths of the functional mode were replaced by delays. The level was rebuilt from synthesis.

.. code-block:: text

   detailed place report_wns
   wns max -175.55
   place repair timing report_wns
   wns max -39.59
   place repair timing report_tns
   tns max -324.26
   hold violation count 0
   PASS utilization                        63.3%                      target 58% to 64.0%
   PASS longest chain                      355                        target at most 400

The worst path now starts at ``scan_in[1]``, with 43% of the period as its input delay, and runs to the scan input of
the first flop of its chain under port 7. The cluster input paths (the hash and the queue write enable) follow. Both
are within the 45 ps allowed after placement.

Open
====

About 16% of the grouped flops land outside their port's region, because the regions act only as guides to the
placer, and the placer pulls port 7's input logic toward the centre.

Run 3
=====

Detailed placement and the repair were rerun with the ``global_connect`` hook after detailed placement. The figures
are those of run 2 (WNS -39.59 ps, TNS -324.26 ps, no hold violation), and the floorplan check now passes with every
supply pin connected:

.. code-block:: text

   PASS utilization                        63.3%                      target 58% to 64.0%
   PASS unconnected supply pins            0 of 76464                 target 0
   15 passed, 0 failed
