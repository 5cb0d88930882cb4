===============
Slice placement
===============

The slice was taken from the RTL through synthesis, floorplan, placement and global route with
``make -f flow/flow.mk slice-place`` and ``slice-grt``, on four threads. The clock tree step ran without its
``POST_CTS_TCL`` hook, so its figures serve the congestion check only.

Floorplan
=========

The outline was derived from the first synthesis. The macros take 6,575.5 um2 and the cells 2,136.3 um2, so a core of
16,753 um2 gives 52% at the start, which is 109.40 x 153.09 um at 1:1.4 in a die of 111.564 x 155.25 um. The plan's
120 x 170 um was about 9% larger than needed, and the central channel is 42.9 um wide rather than about 50.

Three attempts at pin and blockage placement failed before the final one:

- Ordered pin groups failed three ways: PPL-0107, PPL-0093 (a group must fit on one layer), or packing from the
  west end. Pins are now placed by region along the north edge, in proportion to the pins of each region (west data
  half, header and control, east data half), and the drain pins across the south end of the channel.
- Hard blockages in the pockets beside the header macros, and a density-limited one at the channel mouth, failed
  detailed placement (DPL-0033, taps under them). The pocket rows are removed instead.
- A soft blockage over the upper channel pushed the order queue and write-multiplexer gates into the lower channel,
  which was worse, and was taken out.

Results
=======

.. code-block:: text

   detailed place report_wns
   wns max -0.77
   PASS utilization                        55.2%                      target 52% to 58.0%
   PASS longest chain                      314                        target at most 400

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesis
     - 13,964 cells, 2,085 um2 of cells, 2,824 flops
   * - Placement
     - 18,848 instances, 2,663 um2 of cells, 55.2% utilization
   * - Setup at SS, ideal clock
     - WNS -0.77 ps, TNS -0.77 ps
   * - Hold, ideal clock
     - -0.23 ps
   * - Scan
     - 9 chains of 313 or 314 flops
   * - Global route
     - no overflow, M3 57.6%, M5 42.4%
   * - Channel mouth (review finding 9)
     - M3 798 nets on 1,191 tracks (67%), M5 565 on 893 (63%)

The binding path runs from a landing valid through bank select (lane position and lane slot), a select fan-out of 26
loads and the write multiplexer to the data SRAM's ``wd_in``: 8 logic levels and 4 buffers.

Open
====

About 70% of the write-multiplexer gates and the order queue sit in the upper half of the channel rather than in the
north band. The channel still routes at the figures above. A trial clock tree with the stock settings gave 496 to 659
ps of insertion delay and 163 ps of skew against the 295 ps partition budget, with setup misses of -147 ps at the root
gate's enable and -119 ps at the SRAM write, and hold misses of -119 ps at the landing inputs. The partition budgets
of the specification were put into the constraints after this run (a minimum of 70 ps on the broadcast inputs among
them), so the next run starts from synthesis.

Run 2
=====

The slice was rebuilt from synthesis with the budgets of the specification in its constraints: the broadcast inputs
at 300 ps with a 70 ps minimum, the drain outputs at 375 ps, the credit output at 150 ps, and the scan ports at 43% of
the period in every mode (``make -f flow/flow.mk slice-clean-synth slice-place``).

.. code-block:: text

   detailed place report_worst_slack
   worst slack max 1.09
   hold violation count 2
   PASS utilization                        55.1%                      target 52% to 58.0%

Setup now meets at SS after placement. The two hold endpoints are with ideal clocks and are left to the repair after
the clock tree.

Run 3
=====

The floorplan check gained two items, illegal macros and supply pins off a supply net. On the database of run 2 the
second failed:

.. code-block:: text

   FAIL unconnected supply pins            9310 of 37638              target 0

The buffers and resized cells that placement adds are not on the supply nets until ``global_connect`` runs again, so a
``POST_DETAIL_PLACE_TCL`` hook now runs it at every level. Detailed placement was rerun from the same global placement:

.. code-block:: text

   PASS illegal macros                     0 of 8                     target 0
   PASS unconnected supply pins            0 of 37638                 target 0
   16 passed, 0 failed
   worst slack max 1.09
