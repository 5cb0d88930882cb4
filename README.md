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
reset), and every level was then built again from synthesis, routed, and repaired by timing ECO rounds on its routed
database ([short rst_n and the rebuild](runs/short_reset.rst)). A later change to the ingress port's full-queue
assertion, which no longer fires on an `in<p>_valid` at edge 1 after such a pulse (the port's reset at the next edge
drops that flit), changes no netlist. Sign-off's rtl and equiv checks pass with it on the layouts below. Signed off whole:

- The slice (slice_whole15, four ECO rounds) meets setup at every corner and misses hold by 17.1 ps at the landing
  flits against their budget minimum. Its band of landing registers below the north edge is full to the router:
  49 router markers, 11 LVS shorts and 6 drc markers remain in one corner beside its east data pins.
- The ingress (ingress_whole15, three rounds) misses setup by 112.0 ps on port 0's arrival-to-entry-valid logic and
  hold by 2.7 ps at FF on cluster flits. LVS, drc and routing are clean; the routing item failed only on a pending
  row that no longer applied, which is gone.
- The top (top route run 23 after two ECO rounds, top_whole25) misses setup by 141.5 ps on a broadcast repeater
  chain into slice 3 and hold by 7.9 ps at FF at the ingress's scan input. It has 9 router markers, and 10 LVS
  shorts, most of them the slice's own. Its slice abstract is the early one from the slice's tree, which the
  slice's final abstract no longer matches at the block's side edges (the macros check fails).

The figures below name their runs; rows marked "layout at 443d61a" were not measured again on the rebuilt levels.

![Top route run 22 after its two ECO rounds, layout at 443d61a: the station band between the strip and slices 1 and 2](runs/img/xbar_top_routed_run22_band.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform load | at least 3.95 flits a cycle | 3.97 on the bench's default seed; mean 3.945 over ten seeds (a miss, see Open) | `signoff --only bench`, [throughput](runs/throughput.rst) |
| Accept to slice port | at most 8 cycles | 6 | bench run `latency` |
| Credit return | at most 6 cycles | 5 | bench run `latency` |
| Coverage, lines and branches | 90% at every level | 100% at every level | `signoff --only coverage` on each level |
| Mutants | 26 of 30 and 14 of 20 | top 27/30 and 19/20; slice 28/30 and 20/20 and ingress 30/30 and 19/20, each with its block bench (`tb/xbar_slice_tb.sv`, `tb/xbar_ingress_tb.sv`); by the top bench alone, which binds at a release, 25/30 at both partitions (a miss there) | `signoff --only mutants`, whole runs top_whole25, slice_whole15 and ingress_whole15, [bench and mutants](runs/bench_mutants.rst) |
| Setup after the tree, SS, estimated wires | no negative slack | slice -13.6 ps, ingress -2.2 ps | [partition routes](runs/partition_routes.rst), second routes; layout at 443d61a |
| Hold after the tree, estimated wires | no negative slack | slice +8.7 ps, ingress +10.3 ps | [partition routes](runs/partition_routes.rst), second routes; layout at 443d61a |
| Skew within a partition | at most 100 ps | spread at the tree stage: slice 82 ps, ingress 28 ps; sign-off's clocks check passes the routed slice | [partition clock tree trials](runs/partition_clock_tree.rst), whole `signoff run`; layout at 443d61a |
| Insertion delay, whole hierarchy | at most 595 ps | 745.6 ps at SS, flat on the levels of top route run 23 after its two ECO rounds with the partitions' last rounds (a miss; 727.7 ps on run 22 at 443d61a); partitions alone 346 ps (slice) and 266 ps (ingress) at SS in their routed views at 443d61a | `make flat-timing FLAT_STAGE=final` (build/flat25), `make slice-views ingress-views` |
| Skew, whole hierarchy | at most 100 ps | 242.5 ps at SS and 133.4 ps at FF on the same levels (a miss; 210.2 and 127.2 ps on run 22 at 443d61a) | `make flat-timing FLAT_STAGE=final` (build/flat25) |
| Flat timing, every mode and corner | no negative slack | top route run 23 after its two ECO rounds: func setup -168.1 ps at SS, passes at FF; hold -24.1 ps (SS) and -22.8 ps (FF) in func, -32.4 and -27.3 ps in shift; shift setup passes (misses; run 22 at 443d61a: setup -39.1 ps, hold -28.1 ps) | `make flat-timing FLAT_STAGE=final` (build/flat25), [short rst_n and the rebuild](runs/short_reset.rst) |
| Setup and hold after routing, every mode and corner | no negative slack | slice setup passes (+7.4 ps at SS), hold -17.1 ps at landing flits against their budget minimum (slice_whole15); ingress setup -112.0 ps on port 0's arrival-to-entry-valid logic, hold -2.7 ps at FF on cluster flits (ingress_whole15); top route run 23 after its two ECO rounds: setup -141.5 ps on a broadcast repeater chain into slice 3, hold -7.9 ps (FF) at the ingress's scan input (top_whole25) (misses) | whole `signoff run` of each level, [short rst_n and the rebuild](runs/short_reset.rst) |
| Routing and layout rules | no marker | slice: 49 router markers, 11 LVS shorts and 6 drc markers in one corner beside its east data pins (slice_whole15); ingress passes routing, LVS and drc (ingress_whole15); top route run 23 after its two ECO rounds: 9 router markers, 10 shorts in its LVS trace, and its slice abstract differs from the routed slice's at the block's side edges (top_whole25) (misses) | whole `signoff run` of each level, [short rst_n and the rebuild](runs/short_reset.rst) |
| Broadcast fits the top | no global-route overflow | no overflow in runs 18, 20 and 21; 128 to 200 in runs 11 to 17, with the trunks ending at the band's middle | [top route](runs/top_route.rst) runs 9 to 21 |
| Scan chains | at most 400 flops | 78 chains with 355 flops at most (slice 314, ingress 355), all flushed through the three placed netlists at 443d61a (25,792 flops, on top route run 15's placement); the rebuilt routed slice (9 chains, 2,824 flops) and ingress (33 chains, 11,687 flops) of slice_whole15 and ingress_whole15 flush too | `make scan-flush-top` (layout at 443d61a), `FLUSH_STAGE=6_final make scan-flush-slice scan-flush-ingress` |
| Plain channels | at most 12 um | 11.99 um between slices | `make channel-width` on the placed top; layout at 443d61a |
| Utilization at the start | slice 52%, ingress 58% | placed: slice 55.6%, ingress 62.2%; routed after the timing ECO: slice 57.6%, ingress 65.7% (72.7% in the first route) | `make utilization-slice utilization-ingress LAYOUT_STAGE=6_final`; layout at 443d61a |
| SLVT share | at most 25% of cells | 0% in the placed slice and ingress | `make vt-share`; layout at 443d61a |
| No control output unknown after reset | four-state simulation | pass, 0 unknown samples in 400 cycles | `make reset-xcheck` (Icarus) |
| Idle power | at most 15% of full load | routed and extracted: slice 5.59% (slice_whole15's layout) and ingress 10.76% (ingress_whole15's); top 8.82% on run 7 | `make idle-power-slice idle-power-ingress idle-power-top` |
| Static IR drop | 3% per rail (2% top, 1% partitions) | top route run 23 after its two ECO rounds: top 0.733% on VDD and 0.688% on VSS; with the slice's 0.600% and 0.708% the sum is 1.333% and 1.396% (passes; run 22 at 443d61a gave 1.74% and 1.57% at the top) | whole runs top_whole25, slice_whole15 and ingress_whole15, `make ir-drop-sum` run by hand on those reports, [power grids](runs/power_grids.rst) |

Figures from estimated wires are estimates. The SRAMs have a typical-only model, which the constraints derate by 10%.

## RTL freeze

The layouts were built from the RTL of `35431ca` (short `rst_n`: the link outputs' reset gates and the handshake's
wait for the APB side), which the top bench's `fabric_reset` test covers. The RTL changed once more after it, in a
simulation check alone: `ingress_port` enables its full-queue assertion only when its reset stays high at the next
edge. Synthesis of the ingress then writes the same netlist apart from source-line attributes, and sign-off's rtl and
equiv checks pass on the routed ingress and top ([short rst_n and the rebuild](runs/short_reset.rst), "Cluster valids
at edge 1"). The outline figures below were taken at `065405c`, the freeze proposed before `35431ca`, whose
synthesized sizes that mend changes by a few gates.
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
`make slice-final-only` (and so on) then runs the final stage alone. `flow/archive/eco_443d61a.mk` keeps the ECO settings that name cells of the layouts at commit `443d61a` (the ingress's clock buffers and delay cell, and the top's chain edit); they apply in a checkout of that commit, and the build does not read the file. `make top-ingress-margins` prints the worst slack on each side of the ingress's pins
at the top, one corner a session, which sets the edit of the ingress's clock chain (`top_ECO_CHAIN`); it is a
measurement, not a check.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, credits, clocks, resets, floorplans and budgets
- [Interface](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)

## Open

- The rebuilt layouts are not signed off ([short rst_n and the rebuild](runs/short_reset.rst)). `signoff/pending` holds the open rows of the last whole runs (slice_whole15,
  ingress_whole15, top_whole25), and `runs/signoff.csv` their figures. `make signoff` runs the stages and ECO rounds in
  the order of this rebuild; the slice's first round and the top's hold list (`scan_in` joined it after the top's
  second round) now differ from the recorded runs.
- Throughput: the bench's default seed gives 3.97, but ten seeds give a mean of 3.945 against the 3.95 limit. The
  four-entry port queues fill with flits for a slice that has used its 67 credits, and the other slices then run dry.
  The candidate changes alter the architecture ([throughput](runs/throughput.rst)).
- Slice layout: the band of landing registers, input buffers and hold buffers below the north edge is full to the
  router. Each ECO round's changes there leave router markers in one corner (169 after rounds 1 and 3, 49 after
  round 4's 25 passes, with 11 LVS shorts and 6 drc markers in slice_whole15). A placement with room in the band, or
  pins spread to the upper side edges, needs a new slice and a new top route. The slice misses hold by 17.1 ps at
  the landing flits against their 30 ps budget minimum, which its ECO leaves to the budget split.
- Ingress timing: setup -112.0 ps from port 0's arrival register through 11 gates and 5 buffers into its own entry
  valids, on one clock leaf, so that no skew helps (ingress_whole15; -36.5 ps on the placement at 443d61a). Hold
  -2.7 ps at FF on 62 cluster flit inputs after the third round's 113 hold buffers.
- Top timing (top route run 23 after its two ECO rounds, top_whole25): setup -141.5 ps on the broadcast repeater
  chains into slice 3 (seven BUFx12f repeaters, the last five about 100 ps each), -7.3 ps at the scan_out[1] port
  against its nominal budget; hold -7.9 ps at FF at inputs that meet the partitions' pins over plain wires, where
  the top's hold repair stalls (the cluster inputs and, after that round, the scan inputs are left out of it). Flat
  (build/flat25): setup -168.1 ps, hold -24.1 ps at SS, insertion delay 745.6 ps and skew 242.5 ps at SS.
- Top layout: 9 router markers (7 M3 spacings between supply rails and broadcast nets, an M4 short to VSS and a V6
  cut spacing) and 10 shorts in the LVS trace, among them broadcast nets at slice pins that the slice's own shorts
  join. The top was routed on the slice's early abstract, whose obstructions stop 1.08 um inside the block's side
  edges, while the routed slice's reach 0.085 um of them: sign-off's macros check fails, and the nearest top router
  marker lies 11.9 um from a slice's side edge. A top routed again on the final abstract would close this.
- Top clocks: port register skew 98.3 ps against 45.5 ps at SS, and clock slew up to 92.0 ps at TT on 31 pins, the
  worst at a reset register beside its pin.
- Port buffers: 3,523 top ports meet the partitions' pins over plain wires with no buffer, which sign-off's electrical
  check fails. The strip and the slices stand at the die's edges with no rows between them and their ports.
- At a release only the design's own bench binds for mutants, which is the top bench: both partitions would fail
  their mutants check there (25 of 30 each), while their block benches pass it in every other run
  ([bench and mutants](runs/bench_mutants.rst)). The slice's two survivors only break bank ties that the
  specification leaves free.
- The slice still has its first outline; the outline for 52% is in the RTL freeze table above.
- The top's outline is 2.28:1 against the plan's 2.4:1, because the band grew to 57.5 um for the broadcast's tracks
  while the strip fixes the width.
