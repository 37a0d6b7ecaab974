# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![run r9: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**It is not signed off.** Release 1.0 (commit 570aae4) failed on its clock trees. Since then the global-route stage
balances the register trees and the macro clock taps are tuned on global routes and trimmed on the routed
extraction (runs/clock_closure.rst). The first clean run of that flow, run r9 (commit 9496483, runs/r9.rst), passed
the clocks check and 27 other checks, met every macro clock offset at every corner, and failed the sign-off command
on one item: three SRAM input pins over their slew limit at slow. The project's skew check fails at slow by 10 ps
(fclk) and 38 ps (lclk). Both items stand in signoff/pending with their causes. The flow has fixes for both (commits
3241a76, d49857f and 51b1a02) that have not been through a clean sign-off run.

## Targets and results

Figures are from run r9 unless noted; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical (3 SRAM pins' slew at slow) only | r9 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | r9, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | r9, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | r9, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | r9, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | r9 |
| mutants | sign-off's bars | 29 of 30 (all), 19 of 20 (control); survivors explained in doc/verification.rst | r9 |
| RTL against netlist | proved | 22,130 of 22,134 points proved; `u_ordering_unit.posted_in_use[1]` to `[4]` rest on 20,000 random cycles | r9, doc/verification.rst |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 61.9% routed | r9 |
| setup, func, slow / typical / fast | 0 | +0.178 / +1.272 / +1.891 ns; shift met | r9 |
| hold | 0 | +0.095 ns func fast, +0.072 ns shift fast | r9 |
| port registers within the clock window | 0.5 ns of the mean | 0.490 ns at slow | r9 |
| clock-pin slew at typical | 150 ps | 68.6 ps, none over | r9 |
| SRAM input slew at slow | the pins' Liberty limit | 3 pins over, worst 0.782 ns against 0.595 ns | r9 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.488 / 2.567 ns | r9, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.610 / 0.638 ns at slow; 0.376 / 0.394 ns typical; 0.258 / 0.259 ns fast | r9, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 13 of 13 within at every corner; eight pins need none | r9, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.79% (1339 cells) | r9, doc/skew_schedule.rst |
| IR drop | 3% per rail | 0.10% | r9 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | r9 |
| power on the workload | | 56.6 mW | r9 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops; pass | r9 |

## Releases

Release 1.0 is commit 570aae4: its flow was run once by `make signoff SIGNOFF_ARGS=--record` on a clean clone, in
65 minutes (runs/release_1_0.rst). It failed the clocks check on four clock pins. Run r9 is not a release, since it
did not pass; its database is the best routed one so far. The hand-off views and doc/integration.rst are still those
of release 1.0.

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
  and balanced on global routes. No clock pin is over 150 ps at typical, and every macro clock offset is within
  150 ps of its intent at every corner (run r9). The offsets' reasons are derived again from run r7's slacks
  (scripts/skew_intent.csv).
- Hand-off views by `make views`, each read back by its own check (doc/integration.rst, release 1.0).

## What is open

Both items are in signoff/pending.

- Three SRAM input pins over their slew limit at slow in r9, behind a hold delay cell placed across a macro row.
  The ECO now buffers any SRAM pin over 0.5 ns (3241a76).
- The skew check at slow: 0.610 ns fclk (macro clock pins left on the tree) and 0.638 ns lclk
  (`u_link_ingress.first_be`) against 0.6 ns. The floor now counts those macro pins (d49857f), and clock gates are
  moved to their registers before the tree is built (51b1a02).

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
