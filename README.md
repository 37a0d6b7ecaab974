# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![routed layout of run r6](runs/route.png)

**It is not signed off.** The latest whole `signoff run` is on run r6 (flow of commit 5929000, RTL frozen at
d2d3045, `build/signoff/issoire_iocb`, runs/r6.rst). Every sign-off check passes on it except the port-register
window of `clocks` at the slow corner (fclk 0.705 ns, lclk 0.531 ns, against 0.5 ns). The tree settings that
caused it are changed in the flow from commit e4ee678 on; a routed run with them has not yet been signed off.

## Targets and results

Figures name the run that gave them; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| posted-write interval | at most 9.0 lclk cycles | 9.0 | r6, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | r6, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | r6, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | r6, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | r6 |
| mutants | sign-off's bars | 29 of 30 (all), 19 of 20 (control) | r6 |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 61.3% routed | r6, `make utilization-em` |
| setup, signed off | 0 | +0.230 ns func slow; met at every corner in both modes | r6 |
| hold, signed off | 0 | +0.062 ns (shift, fast); +0.100 ns func fast | r6 |
| port registers within the clock window | 0.5 ns of the mean | fclk 0.705 ns, lclk 0.531 ns at slow; met at typical and fast | r6 |
| clock-pin slew at typical | 150 ps | 110.7 ps | r6 |
| insertion delay | fclk 3.0 ns, lclk 2.7 ns | 2.809 / 2.897 ns at slow | r6, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | fclk 0.884 ns, lclk 0.720 ns at slow; met at typical and fast | r6, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 15 of 19 within; four 163 to 275 ps late at slow | r6, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 1.92% (898 cells) | r6, `make hold-share` |
| IR drop | 3% per rail | 0.10% | r6 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | r6 |
| power on the workload | | 52.8 mW | r6 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops; pass | r6 |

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
- Hand-off views by `make views`, each read back by its own check (doc/integration.rst).
- Own checks on r6: scan shift, four-state reset, hold-buffer share and current density pass.

## What is open

- The port-register window and the own skew check at the slow corner on r6, both from the tree stage
  (runs/r6.rst): the tree builder moved the test clock muxes to the middle of the die, and its macro-aware mode
  hung channel registers on leaves 800 um away. The flow now fixes the muxes at their ports and runs the plain
  builder; at the tree stage that puts port registers within 348 / 177 ps of the means at slow (estimated
  parasitics).
- Four scheduled offsets came out 163 to 275 ps later than their intent on routed wires, while the taps were tuned
  within 89 ps on placement estimates.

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
