# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![release 1.1: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**It is not signed off.** Release 1.1 is commit d49857f, built and judged by one `make signoff` on a clean clone
(run r10, runs/release_1_1.rst). The sign-off command passed 28 checks, the clocks check among them, and failed one
item: one SRAM address pin over its slew limit at slow and typical. The project's skew check fails on lclk at slow
(0.655 ns against 0.6 ns); fclk and the other corners pass, and every macro clock offset is within 150 ps of its
intent at every corner. Both items stand in signoff/pending with their causes and attempts. The flow has a further
fix for the SRAM pin (d307aa6) that has not been through a clean sign-off run.

## Targets and results

Figures are from the release 1.1 run (r10) unless noted; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical (1 SRAM pin's slew) only | release 1.1 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | release 1.1, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | release 1.1, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | release 1.1, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | release 1.1, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | release 1.1 |
| mutants | sign-off's bars | 29 of 30 (all), 19 of 20 (control); survivors explained in doc/verification.rst | release 1.1 |
| RTL against netlist | proved | 22,130 of 22,134 points proved; `u_ordering_unit.posted_in_use[1]` to `[4]` rest on 20,000 random cycles | release 1.1, doc/verification.rst |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 61.9% routed | release 1.1 |
| setup, func, slow / typical / fast | 0 | +0.019 / +1.184 / +1.842 ns; shift met | release 1.1 |
| hold | 0 | +0.096 ns func fast, +0.079 ns shift fast | release 1.1 |
| port registers within the clock window | 0.5 ns of the mean | 0.242 ns at slow (fclk), 0.180 ns (lclk) | release 1.1 |
| clock-pin slew at typical | 150 ps | 68.3 ps, none over | release 1.1 |
| SRAM input slew | the pins' Liberty limit | 1 pin over: 0.883 ns at slow (0.595), 0.516 ns at typical (0.476) | release 1.1 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.472 / 2.585 ns | release 1.1, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.593 / 0.655 ns at slow; 0.365 / 0.406 ns typical; 0.250 / 0.264 ns fast | release 1.1, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 13 of 13 within at every corner; eight pins need none | release 1.1, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.78% (1330 cells) | release 1.1, doc/skew_schedule.rst |
| IR drop | 3% per rail | 0.10% | release 1.1 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | release 1.1 |
| power on the workload | | 56.6 mW | release 1.1 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops; pass | release 1.1 |

## Releases

- Release 1.1 is commit d49857f: one `make signoff SIGNOFF_ARGS=--record` on a clean clone, in 77 minutes
  (runs/release_1_1.rst, recorded in runs/signoff.csv). The clone was started on 3241a76 and fast-forwarded to
  d49857f before the one changed file was read. `make views` built the hand-off views from its database
  (doc/integration.rst), and doc/skew_schedule.rst is from it.
- Release 1.0 is commit 570aae4 (runs/release_1_0.rst). It failed the clocks check on four clock pins.
- Run r9 (runs/r9.rst) is the first clean run of the balanced trees, not a release.

## What is closed

- Specification, interface, design review (with the layout findings LR-1 to LR-15), integration notes and test plan
  in doc/. RTL freeze is declared in doc/spec.rst: commit d2d3045 at `POSTED_DEPTH` 24, in a die of 2040.48 x
  1285.20 um. The design stays about 10,850 logic cells under the 31,000 estimate at the largest depth; nothing was
  added or removed to move the count.
- Two Murphi models (`make model`) and a testbench of twelve runs, all passing, with coverage and mutants in CI.
  Mutant 17 is equivalent, and sign-off sets it aside only when its own analysis ends in time; a loaded machine
  gives 28 of 30 (doc/verification.rst).
- The south band is opened by two slots between shared macro columns (runs/south_band.rst).
- The flow times each corner with sign-off's wire scale and via resistances (runs/rc_correlation.rst).
- The routed-design repair reroutes only the nets it changed and keeps the router's minimum-area patches across
  extraction (runs/post_route_repair.rst).
- Clock trees: diagnosed by level, gate, trunk and row crossing (runs/clock_closure.rst, runs/r7_clock_sinks.rst),
  and balanced on global routes. No clock pin is over 150 ps at typical, every macro clock offset is within 150 ps
  of its intent at every corner, and fclk's skew meets 0.6 ns at every corner (release 1.1). The offsets' reasons are derived again from run r7's slacks
  (scripts/skew_intent.csv).
- Hand-off views by `make views`, each read back by its own check (doc/integration.rst, release 1.1).

## What is open

Both items are in signoff/pending.

- One SRAM address pin over its slew limit (0.883 ns at slow), driven from across the non-posted row by a delay cell
  that the ECO's own hold repair placed. From d307aa6 the ECO buffers every SRAM pin driven from across a macro row
  or over 300 um away; that flow has not been through a clean sign-off run.
- The skew check on lclk at slow: 0.655 ns against 0.6 ns, set by the eight `u_link_ingress.first_be` registers in
  the channel behind a clock gate above the non-posted row. Four attempts are listed in signoff/pending.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (10 min 41 s on a clean clone of 9496483): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner (`CLOCK_TREE_ROUTE=global` times a placed tree on global routes) |
| `make route-picture`, `make density-map` | runs/route.png (macros, halos, cells and routed clock nets) and runs/density.png (cell area per 20 um bin) from the final database |

build/ is a working folder and is never committed.
