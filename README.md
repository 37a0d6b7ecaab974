# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![release 1.3: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**Signed off, with one gap in the form of the release.** Release 1.3 is commit 737f0f0, built and judged by one
`make signoff` on a clean clone of that commit that nothing touched until it ended (run rc13,
runs/release_1_3.rst). `signoff run` gave SIGNOFF PASS with 29 checks passed, and `make own-checks` passed: skew,
all 12 scheduled macro clock offsets at every corner, hold share, four-state, scan shift and utilization/current
density. The base layers now hold spare cells for a metal-only fix. Two things are short of what this release
asked: the commit's signoff/pending still held release 1.2's row (it matched nothing; it is emptied after the run,
and no run has been made on the emptied list), and setup at slow is +0.135 ns against release 1.2's +0.173.

## Targets and results

Figures are from the release 1.3 run (rc13, commit 737f0f0) unless noted; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release 1.3 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | release 1.3, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | release 1.3, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | release 1.3, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | release 1.3, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | release 1.3 |
| mutants | sign-off's bars | 28 of 30 (all), 19 of 20 (control); survivors explained in doc/verification.rst | release 1.3 |
| RTL against netlist | proved | passed; `u_ordering_unit.posted_in_use[1]` to `[4]` rest on 20,000 random cycles (doc/verification.rst) | release 1.3 |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 62.3% routed | release 1.3 |
| setup, func, slow / typical / fast | 0 | +0.135 / +1.242 / +1.877 (release 1.2: +0.173 at slow) ns; shift met | release 1.3 |
| hold | 0 | +0.073 ns func fast, +0.073 ns shift fast | release 1.3 |
| port registers within the clock window | 0.5 ns of the mean | 0.245 ns (fclk), 0.182 ns (lclk) at slow by the tree report; 0.288 ns by sign-off | release 1.3, runs/release_1_3_clock_trees.rst |
| clock-pin slew at typical | 150 ps | 68.6 ps, none over | release 1.3 |
| SRAM input slew | the pins' Liberty limit | none over (electrical check, 19 items) | release 1.3 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.335 / 2.303 ns | release 1.3, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.487 / 0.473 ns at slow; 0.312 / 0.296 ns typical; 0.216 / 0.199 ns fast | release 1.3, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 12 of 12 at every corner (7 more pins at no offset count in the skew); `u_response_buf.u_ram_lo/A_CLK` -0.883 ns at slow against -0.85 | release 1.3, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.29% | release 1.3 |
| IR drop | 3% per rail | 0.11% | release 1.3 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | release 1.3 |
| spare cells | base layers ready for a metal-only fix | 61 groups, 793 cells (14,056 um2), every logic site within 143 um of a group | release 1.3, doc/integration.rst |
| power on the workload | | 58.2 mW (56.0 in release 1.2; the spare flops' clock pins are on the trees) | release 1.3 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops, 122 spare flops off the chains; pass | release 1.3 |

## Releases

- Release 1.3 is commit 737f0f0: one `make signoff SIGNOFF_ARGS=--record` on a clean clone, in 169 minutes
  (runs/release_1_3.rst, recorded in runs/signoff.csv); doc/skew_schedule.rst is from its own checks. rc12
  (0effcc0) before it failed on three open branch nets (double-width wires), recorded in the same file; the
  development runs are in runs/dev_1_3.rst.
- Release 1.2 is commit cabf66d (runs/release_1_2.rst): SIGNOFF PASS, one macro clock offset 196 ps off in the
  project's skew check.
- Release 1.1 is commit d49857f (runs/release_1_1.rst). It failed on one SRAM pin's slew and on lclk's skew; its
  clone was fast-forwarded during the run.
- Release 1.0 is commit 570aae4 (runs/release_1_0.rst). It failed the clocks check on four clock pins.

## What is closed

- Specification, interface, design review (with the layout findings LR-1 to LR-25), integration notes and test plan
  in doc/. RTL freeze is declared in doc/spec.rst: commit d2d3045 at `POSTED_DEPTH` 24, in a die of 2040.48 x
  1285.20 um. The design stays about 10,850 logic cells under the 31,000 estimate at the largest depth; nothing was
  added or removed to move the count.
- Two Murphi models (`make model`) and a testbench of twelve runs, all passing, with coverage and mutants in CI.
  Mutant 17 is equivalent, and sign-off sets it aside only when its own analysis ends in time (doc/verification.rst).
- Spare cells: 61 groups over the logic area, each a NAND, a NOR, two inverters, a multiplexer, an AND-OR, an
  OR-AND-invert, a buffer and two scan flops with reset, inputs tied low, outputs open, the flops on their
  region's tree and off the scan chains (flow/spares.tcl, doc/integration.rst, LR-22). The scan shift check sets a
  flop aside only if it is such a spare (`make scan-shift-spare-bad` shows it failing otherwise).
- The last macro clock offset: `u_response_buf.u_ram_lo/A_CLK`'s chain was bound by its seven repeaters' own
  delay, not by the wire. It now has a branch of sg13g2_buf_16 every 600 um from the tree's root or first buffer,
  on double-spaced wires (LR-23, runs/dev_1_3.rst). In release 1.3 the pin is at -0.883 ns at slow against -0.85 (33 ps), within 150 ps at every corner.
- The south band is opened by two slots between shared macro columns (runs/south_band.rst).
- The flow times each corner with sign-off's wire scale and via resistances (runs/rc_correlation.rst).
- The routed-design repair reroutes only the nets it changed and keeps the router's minimum-area patches across
  extraction (runs/post_route_repair.rst).
- Clock trees: balanced on global routes, gates cloned across macro rows, late leaves and gates retapped, register
  leaves trimmed into a 0.50 ns window on the routed extraction (runs/clock_closure.rst, runs/release_1_2.rst).
- SRAM-pin slew: the ECO repairs the nets that its own hold repair makes, then buffers and reroutes every net over
  90% of a slew or capacitance limit on the routed extraction until none is over (runs/rc8.rst).
- The offset counts of the release 1.1 and 1.2 records: 12 scheduled pins and 7 at none (LR-25).
- Hand-off views by `make views`, each read back by its own check, rebuilt from the release 1.3 database (`make views-doc` in the rc13 clone); doc/integration.rst's generated tables, the spare groups among them, are from it.

## What is open

- signoff/pending was not empty in the release commit (release 1.2's row, which matched nothing in the run). It
  is empty from the commit after; no run has been made on that commit.
- Setup at slow is +0.135 ns, 38 ps under release 1.2. The routed database had -0.016 ns before the ECO
  (release 1.2: +0.213); the paths that moved have not been read.
- Hold at fast in the functional mode is +0.073 ns, 4 ps under release 1.2 (shift mode rose from +0.024 to +0.073).
- Placement is clumped (LR-20, LR-24): the cause is found (runs/dev_1_3.rst) and a target density of 0.50 was
  tried at global route and not taken, since it cost setup and moved a macro clock pin 503 ps off.
- CI took 22 min 42 s on a clean clone of 56687ae, over the 20-minute aim (12 min 38 s on 668c4d7); most of it
  is the placement repair stage, and the cause of the difference has not been read.
- The flow cannot hold one net to Metal4 and Metal5, and the branch's double-width rule broke its wires, so the
  branch runs on double-spaced wires of default width on the layers the router chose.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (22 min 42 s on a clean clone of 56687ae, with an empty HOME; over the 20-minute aim, and 12 min 38 s on 668c4d7): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density |
| `scripts/analysis/` | the scripts behind the placement and clock figures of runs/dev_1_3.rst (repair-buffer trace, area by stage, density statistics, clock path trace) |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner (`CLOCK_TREE_ROUTE=global` times a placed tree on global routes) |
| `make route-picture`, `make density-map` | runs/route.png (macros, halos, cells and routed clock nets) and runs/density.png (cell area per 20 um bin) from the final database |

build/ is a working folder and is never committed.
