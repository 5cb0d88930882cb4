# Opotiki-XBAR

Opotiki-XBAR is the output-queued request crossbar between eight compute clusters and four L2 slices of an AI
training accelerator, in the ASAP7 kit at 1.1 GHz (909 ps). The ingress partition `xbar_ingress` takes 283-bit
request flits on credit links, hashes each line address to a slice and broadcasts the flit to four slice partitions
`xbar_slice`, placed from one netlist. Each slice writes up to three arrivals a cycle into four single-port SRAM
banks and drains one flit a cycle to its L2 slice in arrival order. The top `xbar_top` holds the broadcast and credit
stations and an APB register block on its own 100 MHz clock.

![Top floorplan: the ingress strip, the station band and the four slices](runs/img/xbar_top_floorplan.png)

The design is **not signed off**. This state has the full RTL, the testbench, the protocol models, constraints by mode
and every level synthesized and placed on its floorplan. The clock trees, routing, GDS and whole sign-off runs are
not done yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform load | at least 3.95 flits a cycle | 3.97 on the bench's default seed; mean 3.945 over ten seeds (a miss, see Open) | `signoff --only bench`, [throughput](runs/throughput.rst) |
| Accept to slice port | at most 8 cycles | 6 | bench run `latency` |
| Credit return | at most 6 cycles | 5 | bench run `latency` |
| Placed setup at SS, slice | WNS no worse than -45 ps | +1.09 ps worst slack | [slice placement](runs/slice_placement.rst), run 2 |
| Placed setup at SS, ingress | WNS no worse than -45 ps | -39.6 ps | [ingress placement](runs/ingress_placement.rst), run 2 |
| Placed setup at SS, top own logic | WNS no worse than -45 ps | +142 ps, partitions as black boxes | [top early route](runs/top_early_route.rst) |
| Broadcast fits the top | no global-route overflow | 418 overflows (a miss) | [top early route](runs/top_early_route.rst) |
| Scan chains | at most 400 flops | slice 314, ingress 355 (every chain flushed), top 343 (not flushed) | `make scan-flush-slice scan-flush-ingress` |
| Plain channels | at most 12 um | 11.99 um between slices | `make channel-width` on the placed top |
| Utilization at the start | slice 52%, ingress 58% | slice 55.1%, ingress 63.3% after placement | `make slice-check`, `make ingress-check` |
| SLVT share | at most 25% of cells | 0% in the placed slice and ingress | `make vt-share` |
| Setup at SS and hold at SS and FF after routing, 5% OCV | no negative slack | not run | |
| No control output unknown after reset | four-state simulation | pass, 0 unknown samples in 400 cycles | `make reset-xcheck` (Icarus) |
| Skew and insertion delay | 100 ps, 595 ps | not run (a trial slice tree gave 496 to 659 ps) | |
| Idle power | at most 15% of full load | not run | |
| Static IR drop | 3% per rail (2% top, 1% partitions) | not run | |

## Tools

The flow needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. The sign-off command `signoff` is required: it judges every level, and only
its SIGNOFF PASS signs a level off. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on every level, takes the slice through global placement,
synthesizes the ingress and the top, runs `signoff run --early` on every level, and holds the placed slice to its
floorplan and scan targets with `scripts/check_floorplan.tcl` (and shows that check failing on a wrong top layer).

Flow stages run per level: `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`,
`slice-route`, `slice-final`, and the same for `ingress` and `top`. `make top-early-route` gives the top's early
global route with the partitions as blocks. `make model` runs the Murphi models outside CI.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, credits, clocks, resets, floorplans and budgets
- [Interface](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)

## Open

- Throughput: the bench's default seed gives 3.97, but ten seeds give a mean of 3.945 against the 3.95 limit. The
  four-entry port queues fill with flits for a slice that has used its 67 credits, and the other slices then run dry.
  The candidate changes alter the architecture ([throughput](runs/throughput.rst)).
- The top's early global route still overflows at the slice pin rows (418 in run 2); a rerun with 40 rounds of rip-up
  was stopped unfinished at the end of the session, so the broadcast is not yet shown to fit.
- The slice's mutants check catches 25 of 30 over all modules (26 needed); the survivors only change clock-gate
  enables or which bank takes an entry ([bench and mutants](runs/bench_mutants.rst)). It stands in `signoff/pending`.
- No clock tree has been closed, and no level has been routed; there are no GDS, partition timing views per corner,
  flat timing, rebudget, IR-drop or power figures, and no hand-off views yet.
- The top's own scan chains are stitched at placement but not flushed by `scan_flush`.
