# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![routed layout of release 1.0](runs/route.png)

**It is not signed off.** Release 1.0 is the flow of commit 570aae4 (RTL frozen at d2d3045), built and judged by
one `make signoff` on a clean clone (runs/release_1_0.rst). The sign-off command passed 28 checks and failed one:
four of 6274 clock pins are over the 150 ps slew limit at the typical corner (worst 196.5 ps). The project's skew
check fails at the slow corner only. Both stand in signoff/pending with their causes and the attempts made.

## Targets and results

Figures are from the release 1.0 run unless noted; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: clocks (clock-pin slew at typical) only | release 1.0 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | release 1.0 |
| mutants | sign-off's bars | 29 of 30 (all), 19 of 20 (control) | release 1.0 |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 61.5% routed | release 1.0 |
| setup, func, slow / typical / fast | 0 | +0.203 / +1.268 / +1.880 ns; shift met | release 1.0 |
| hold | 0 | +0.089 ns func fast, +0.054 ns shift fast | release 1.0 |
| port registers within the clock window | 0.5 ns of the mean | 0.485 ns at slow | release 1.0 |
| clock-pin slew at typical | 150 ps | 196.5 ps, 4 of 6274 pins over | release 1.0 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.536 / 2.242 ns | release 1.0, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.712 / 0.658 ns at slow; 0.456 / 0.425 ns typical; 0.313 / 0.307 ns fast | release 1.0, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 9 of 13 within at slow; four 152 to 245 ps late; six pins need none | release 1.0, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.73% (1288 cells) | release 1.0, doc/skew_schedule.rst |
| IR drop | 3% per rail | 0.11% | release 1.0 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | release 1.0 |
| power on the workload | | 55.0 mW | release 1.0 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops; pass | release 1.0 |

## Release 1.0

Commit 570aae4 is release 1.0: its flow was run once by `make signoff SIGNOFF_ARGS=--record` on a clean clone, in
65 minutes, with the figures above. The commit tagged `v1.0` adds only the recorded figures, the pending rows, a relative path in the skew
report and the
documents and comments; no flow input differs from 570aae4. `make views` builds the hand-off views from the same
database (doc/integration.rst).

## What is closed

- Specification, interface, design review (with the layout findings LR-1 to LR-7), integration notes and test plan
  in doc/. RTL freeze is declared in doc/spec.rst: commit d2d3045 at `POSTED_DEPTH` 24, in a die of 2040.48 x
  1285.20 um. The design stays about 10,850 logic cells under the 31,000 estimate at the largest depth; nothing was
  added or removed to move the count.
- Two Murphi models (`make model`) and a testbench of twelve runs, all passing, with coverage and mutants in CI.
- The south band is opened by two slots between shared macro columns (runs/south_band.rst): the syndrome paths
  close, and no SRAM pin is over its slew or capacitance limit.
- The flow times each corner with sign-off's wire scale and via resistances, and its routed slack equals sign-off's
  at every listed endpoint (runs/rc_correlation.rst).
- The routed-design repair reroutes only the nets it changed and keeps the router's minimum-area patches across
  extraction; routing and the kit's DRC deck are clean (runs/post_route_repair.rst).
- Clock trees: the test clock muxes are fixed at their ports, and every port register lies in its window at every
  corner (runs/r6.rst, runs/release_1_0.rst).
- Hand-off views by `make views`, each read back by its own check (doc/integration.rst).

## What is open

Both items are in signoff/pending.

- Four clock pins over 150 ps at typical (worst 196.5 ps), on leaf wires that detour round a macro row. Three tree
  settings were tried (runs/r6.rst); a repair of the routed clock nets is not yet built.
- The skew check at the slow corner: 0.712 / 0.658 ns against 0.6 ns, and four offsets 152 to 245 ps late. The
  offset taps are tuned on placement estimates, and routed repeater chains come out slower.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (11 min 20 s on a clean clone of 3fe55cd): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner |

build/ is a working folder and is never committed.
