# Opotiki-XBAR

Opotiki-XBAR is the output-queued request crossbar between eight compute clusters and four L2 slices of an AI
training accelerator, in the ASAP7 kit at 1.1 GHz (909 ps). The ingress partition `xbar_ingress` takes 283-bit
request flits on credit links, hashes each line address to a slice and broadcasts the flit to four slice partitions
`xbar_slice`, placed from one netlist. Each slice writes up to three arrivals a cycle into four single-port SRAM
banks and drains one flit a cycle to its L2 slice in arrival order. The top `xbar_top` holds the broadcast and credit
stations and an APB register block on its own 100 MHz clock.

![Top floorplan: the ingress strip, the station band and the four slices](runs/img/xbar_top_floorplan.png)

The design is **not signed off**. The RTL was mended for `rst_n` pulses of one `clk` period (the link outputs are
forced to 0 from the fall of `rst_n`, and the fabric half of the settings handshake waits for the APB side to see the
reset), and every level was then built again from synthesis. None of the new layouts is signed off yet: the slice's
(slice_whole13) misses setup by 385.5 ps at a landing input with 19 LVS shorts in one congested corner, the ingress's
first ECO (ingress_whole13) misses setup by 100.0 ps, and the top (route run 23) is routed with 118 router violations
but not repaired ([short rst_n and the rebuild](runs/short_reset.rst)). The rest of this section and the Targets
table describe the layouts at commit 443d61a, which the present flow no longer builds.

Every level has the full RTL, the testbench, constraints by mode and a designed
floorplan, and every level has been routed, streamed and run whole through `signoff`. The partitions were budgeted
from flat timing of the routed top (specification, section Port budgets of the partitions), with three groups split
again on top route run 21, and each partition was then repaired to those budgets by a timing ECO on its routed
database. Signed off whole, the slice misses setup by 38.5 ps inside (slice_whole12) and the ingress by 36.5 ps across its
strip, after a delay cell on its east port's arrival leaf and a second ECO round (ingress_whole12); both miss hold
only at inputs against their budget minima, and the ingress keeps 1 router marker. The top is top route run 22, rebuilt on the slice's
current abstract and repaired by two timing ECO rounds, which also bring the ingress's clock pin about 50 ps earlier by
an edit of its delay chain and buffer the long clock wires to registers beside their pins. Signed off whole
(top_whole24), every path inside passes setup; the scan_out[1] port, 455 um from slice 0's pin, misses the nominal
budget of the functional mode by 52.6 ps, and hold misses by 6.8 ps at FF at slice 0's L2 credit input. It has 192
router markers, 188 of them on the broadcast's M8 wires, and 9 LVS shorts ([top route](runs/top_route.rst), run 22).

![Top route run 22 after its two ECO rounds: the station band between the strip and slices 1 and 2](runs/img/xbar_top_routed_run22_band.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform load | at least 3.95 flits a cycle | 3.97 on the bench's default seed; mean 3.945 over ten seeds (a miss, see Open) | `signoff --only bench`, [throughput](runs/throughput.rst) |
| Accept to slice port | at most 8 cycles | 6 | bench run `latency` |
| Credit return | at most 6 cycles | 5 | bench run `latency` |
| Coverage, lines and branches | 90% at every level | 100% at every level | `signoff --only coverage` on each level |
| Mutants | 26 of 30 and 14 of 20 | top 27/30 and 19/20 (RTL before the short-reset mend); slice 28/30 and 20/20 and ingress 30/30 and 19/20, each with its block bench (`tb/xbar_slice_tb.sv`, `tb/xbar_ingress_tb.sv`); by the top bench alone, which binds at a release, 25/30 at both partitions (a miss there) | `signoff --only mutants`, whole runs top_whole24, slice_whole14 and ingress_whole15, [bench and mutants](runs/bench_mutants.rst) |
| Setup after the tree, SS, estimated wires | no negative slack | slice -13.6 ps, ingress -2.2 ps | [partition routes](runs/partition_routes.rst), second routes; layout at 443d61a |
| Hold after the tree, estimated wires | no negative slack | slice +8.7 ps, ingress +10.3 ps | [partition routes](runs/partition_routes.rst), second routes; layout at 443d61a |
| Skew within a partition | at most 100 ps | spread at the tree stage: slice 82 ps, ingress 28 ps; sign-off's clocks check passes the routed slice | [partition clock tree trials](runs/partition_clock_tree.rst), whole `signoff run`; layout at 443d61a |
| Insertion delay, whole hierarchy | at most 595 ps | 727.7 ps at SS, flat on the levels of top route run 22 after its two ECO rounds with the partitions' last ECOs (a miss; 680.5 ps on run 21 after its second ECO, 851.7 ps on run 7); partitions alone 346 ps (slice) and 266 ps (ingress) at SS in their routed views | `make flat-timing FLAT_STAGE=final` (build/flat24), `make slice-views ingress-views`; layout at 443d61a |
| Skew, whole hierarchy | at most 100 ps | 210.2 ps at SS and 127.2 ps at FF on the same levels (a miss; 169.3 ps on run 21 after its second ECO); the latest pins are slice 0's SRAMs and registers, whose clock chain the ECO's long-wire step buffered too (four buffers, mean 664.8 ps against 567.7 to 616.5 ps at the other slices), and top registers beside their pins (deliver[0] at 727.7 ps) | `make flat-timing FLAT_STAGE=final`; layout at 443d61a |
| Flat timing, every mode and corner | no negative slack | top route run 22 after its two ECO rounds: func setup -39.1 ps (SS, at scan_out[1]; -36.5 ps inside the ingress), passes at FF; hold -28.1 ps (SS) and -20.7 ps (FF) in func, -32.5 and -21.6 ps in shift; shift setup passes (misses; run 21 after its second ECO: setup -52.8 ps, hold -28.0 ps) | `make flat-timing FLAT_STAGE=final` (build/flat24), [top route](runs/top_route.rst); layout at 443d61a |
| Setup and hold after routing, every mode and corner | no negative slack | slice setup -38.5 ps, hold -24.6 ps at inputs against their budget minima (slice_whole12); ingress setup -36.5 ps, hold -17.2 ps at inputs (ingress_whole12); top route run 22 after its two ECO rounds: setup -52.6 ps at the scan_out[1] port alone and hold -6.8 ps (FF) at slice 0's out_credit (top_whole24) (misses; -247.6, -116.0 and -120.1 ps before) | whole `signoff run` of each level, [partition ECO](runs/partition_eco.rst), [top route](runs/top_route.rst) |
| Routing and layout rules | no marker | slice passes routing, DRC and LVS; ingress passes LVS and DRC, 1 router marker (ingress_whole12); top route run 22 after its two ECO rounds: 192 markers by the checker, 9 shorts in its LVS trace, 1,175 drc markers in 260 of 1,296 windows, all but 2 on the router's M8 wires in the band (misses) | whole `signoff run` (top_whole24), [partition routes](runs/partition_routes.rst), [top route](runs/top_route.rst) |
| Broadcast fits the top | no global-route overflow | no overflow in runs 18, 20 and 21; 128 to 200 in runs 11 to 17, with the trunks ending at the band's middle | [top route](runs/top_route.rst) runs 9 to 21 |
| Scan chains | at most 400 flops | 78 chains with 355 flops at most (slice 314, ingress 355), all flushed through the three placed netlists (25,792 flops, on top route run 15's placement); the routed slice (9 chains) and ingress (33 chains) flush too | `make scan-flush-top`, `FLUSH_STAGE=6_final make scan-flush-slice scan-flush-ingress`; layout at 443d61a |
| Plain channels | at most 12 um | 11.99 um between slices | `make channel-width` on the placed top; layout at 443d61a |
| Utilization at the start | slice 52%, ingress 58% | placed: slice 55.6%, ingress 62.2%; routed after the timing ECO: slice 57.6%, ingress 65.7% (72.7% in the first route) | `make utilization-slice utilization-ingress LAYOUT_STAGE=6_final`; layout at 443d61a |
| SLVT share | at most 25% of cells | 0% in the placed slice and ingress | `make vt-share`; layout at 443d61a |
| No control output unknown after reset | four-state simulation | pass, 0 unknown samples in 400 cycles | `make reset-xcheck` (Icarus) |
| Idle power | at most 15% of full load | routed and extracted: slice 6.61% and ingress 11.21% after the timing ECO; top 8.82% on run 7 | `make idle-power-slice idle-power-ingress idle-power-top` |
| Static IR drop | 3% per rail (2% top, 1% partitions) | top route run 22 after its two ECO rounds: top 1.74% on VDD and 1.57% on VSS; with the slice's 0.600% and 0.596% the sum is 2.34% and 2.17% (passes) | whole runs top_whole24, slice_whole12 and ingress_whole12, `scripts/ir_drop_sum.py`, [power grids](runs/power_grids.rst) |

Figures from estimated wires are estimates. The SRAMs have a typical-only model, which the constraints derate by 10%.

## RTL freeze

The last RTL change is `35431ca` (short `rst_n`: the link outputs' reset gates and the handshake's wait for the APB
side), which the top bench's `fabric_reset` test covers. The outline figures below were taken at `065405c`, the
freeze proposed before it, whose synthesized sizes the mend changes by a few gates.
The outlines that the utilization targets give at that RTL, from `scripts/utilization.tcl` on the synthesized
netlists with the scan swap and taps:

| Level | Die (um) | Core (um) | Utilization at the start |
|---|---|---|---|
| `xbar_slice` | 112.806 x 157.140 | 110.646 x 154.980 (574 rows) | 52.0% |
| `xbar_ingress` | 530.000 x 22.140 | 527.840 x 19.980 (74 rows) | 58.3% |
| `xbar_top` | 540.000 x 237.330 | 537.840 x 235.170 | set by routing |

The ingress already has its outline. The slice is still built at 111.564 x 155.25 um (55.5% placed); the top's height
follows the slice's, the strip's and the 57.5 um band that the broadcast's tracks need, so its outline is 2.28:1.

## Tools

The flow needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. The sign-off command `signoff` is required: it judges every level, and only
its SIGNOFF PASS signs a level off. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes the slice through placement,
synthesizes the ingress and the top, runs `signoff run --early` on every level, and holds the placed slice to its
floorplan and scan targets with `scripts/check_floorplan.tcl` (and shows that check failing on a wrong top layer).

`make signoff` rebuilds every level from the sources to GDS, writes each partition's abstract and one timing view per
corner (`make slice-views ingress-views`, each corner in a session of its own), builds the top on them, and runs
`signoff` on the slice, the ingress and the top. Flow stages run per level: `make slice-synth`, `slice-floorplan`,
`slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, and the same for `ingress` and `top`.

The project's own checks, for the targets that `signoff` does not measure, each with a `-negative` target that shows
it failing on a bad input:

| Target | Checks |
|---|---|
| `flat-timing` | setup and hold across the hierarchy in `sta`, by mode and corner, with insertion delay and skew over every register (`FLAT_STAGE=final` for the routed levels) |
| `scan-flush-slice`, `scan-flush-ingress`, `scan-flush-top` | a pattern shifted through every chain of a level's netlist, with the longest chain against 400 flops |
| `idle-power-slice`, `idle-power-ingress`, `idle-power-top` | standard-cell power of the idle run against the workload run |
| `flat-timing FLAT_BUDGETS=1` | the delay outside each partition port group, measured in the flat sessions against the partition's own port-register mean (`scripts/port_budgets.tcl`, negative target `port-budgets-negative`) |
| `ir-drop-sum` | the top's and the worst partition's static drop per rail, from the whole sign-off runs |
| `utilization-slice`, `utilization-ingress` | placed and final utilization, and the outline that gives the target |
| `vt-share`, `channel-width`, `reset-xcheck` | SLVT share, channels between slices, control outputs after reset in four states |

`make top-early-route` gives the top's early global route with the partitions as blocks. `make model` runs the
Murphi models outside CI. `make slice-eco`, `ingress-eco` and `top-eco` repair a routed level to its committed
constraints (`flow/common/eco.tcl`, settings per level in `flow/eco.mk`: delay cells in front of named clock
buffers, buffers on long clock wires, the ingress's clock chain edit, inputs left out of the hold repair, and at the
slice a guide over the pins' box for each net that the global router leads round a detour), `make slice-eco-again`,
`ingress-eco-again` and `top-eco-again` run another round on the last round's routed database, and
`make slice-final-only` (and so on) then runs the final stage alone. `make top-ingress-margins` prints the worst slack on each side of the ingress's pins
at the top, one corner a session, which sets the edit of the ingress's clock chain (`top_ECO_CHAIN`); it is a
measurement, not a check.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, credits, clocks, resets, floorplans and budgets
- [Interface](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)

## Open

- The rebuild on the mended RTL is not closed ([short rst_n and the rebuild](runs/short_reset.rst)). The slice's new
  placement routes a landing flit through a hold buffer into a congested corner beside its west data pins (setup
  -385.5 ps, 19 LVS shorts, 169 router violations after its ECO); a second slice ECO round was stopped unfinished. The
  ingress without the delay cell and with five clock buffers sized up reads -107.2 ps by the ECO's own extraction and
  is not signed off. The top is routed (118 router violations) but has no ECO, final stage or sign-off, and its
  ingress clock chain edit (`top_ECO_CHAIN`) was measured on the old ingress. The rows in `signoff/pending` and
  `runs/signoff.csv` describe the layouts at 443d61a. `make signoff` runs the stages in the order of this rebuild.

- Throughput: the bench's default seed gives 3.97, but ten seeds give a mean of 3.945 against the 3.95 limit. The
  four-entry port queues fill with flits for a slice that has used its 67 credits, and the other slices then run dry.
  The candidate changes alter the architecture ([throughput](runs/throughput.rst)).
- Partition timing against the budgets (specification, Port budgets of the partitions, with three groups split on
  top route run 21): the slice misses setup by 38.5 ps inside, from a landing register through bank select into a
  data SRAM's write word, and the ingress by 36.5 ps from its east port's arrival register across the strip into
  port 0's entry valids, and by 6.2 ps at a broadcast wake (ingress_whole12). Both miss hold only at inputs against
  their budget minima (slice -24.6 ps on the landing flits, ingress -17.2 ps on the cluster inputs): a repair of every such bit stopped at the slice's cap of 10% more cells
  and left the ingress's strip unroutable (ECO 4), so the ECOs leave those inputs' hold to the budget split
  ([partition ECO](runs/partition_eco.rst)). The ingress keeps 1 router marker.
- Top timing (top route run 22 after its two ECO rounds, top_whole24): every path inside passes setup; the scan_out[1]
  port misses by 52.6 ps the nominal 45.5 ps that the functional mode leaves the outside (slice 0's pin is 455 um from
  the port on the east edge, through seven buffers; in run 21 it passed), and hold misses by 6.8 ps at FF from the
  out0_credit port into slice 0 (16 endpoints). Flat (build/flat24), setup is -39.1 ps at that port and -36.5 ps
  inside the ingress, hold -28.1 ps at SS, the insertion delay 727.7 ps and the skew 210.2 ps at SS: the ECO's
  long-wire step also buffered slice 0's clock chain, which put slice 0 about 50 to 100 ps later than the other
  slices. The step should be held to the register tree's leaves. The cluster inputs' window at the top is narrow: the
  ingress pin's place was set by an edit of its delay chain (`top_ECO_CHAIN`), after `make top-ingress-margins`
  showed no whole number of LVT buffers fits it.
- Top layout (run 22 after its two ECO rounds): 192 router markers, 188 of them on the broadcast's M8 wires in the
  band (76 shorts, 66 minimum steps, 46 spacings), and 9 LVS shorts between broadcast nets there; run 21 had 100
  markers and 18 shorts. Its 1,175 drc markers lie on the same M8 wires, all but 2 M4 spacings: short jogs and stubs beside wires on the
  next track, which the technology LEF gives the router no rule for. A top routed up to M7 alone overflowed on 28,947
  gcell edges, so M8 stays for the broadcast.
- Top clocks: port register skew 69.2 ps against 45.5 ps at SS, and clock slew up to 80.6 ps at TT on 14 pins (140.9
  ps on 44 in run 21), the worst at a reset register beside its slice pin.
- Port buffers: 3,523 top ports meet the partitions' pins over plain wires with no buffer, which sign-off's electrical
  check fails. The strip and the slices stand at the die's edges with no rows between them and their ports.
- At a release only the design's own bench binds for mutants, which is the top bench: both partitions would fail
  their mutants check there (25 of 30 each), while their block benches pass it in every other run
  ([bench and mutants](runs/bench_mutants.rst)). The slice's two survivors only break bank ties that the
  specification leaves free.
- The slice still has its first outline; the outline for 52% is in the RTL freeze table above.
- The top's outline is 2.28:1 against the plan's 2.4:1, because the band grew to 57.5 um for the broadcast's tracks
  while the strip fixes the width.
