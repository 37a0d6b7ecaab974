# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

![release 1.2: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**Sign-off passes, and the design is not signed off.** Release 1.2 is commit cabf66d, built and judged by one
`make signoff` on a clean clone of that commit that nothing touched until it ended (run rc11,
runs/release_1_2.rst). `signoff run` gave SIGNOFF PASS with 29 checks passed. The project's own skew check misses
one item: the macro clock pin `u_response_buf.u_ram_lo/A_CLK` arrives 196 ps late of its scheduled -0.85 ns offset at slow
(limit 150 ps). Skew in both domains, every other offset and the other own checks pass. The item is in
signoff/pending with its cause and attempts.

## Targets and results

Figures are from the release 1.2 run (rc11, commit cabf66d) unless noted; runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release 1.2 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | release 1.2, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | release 1.2, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | release 1.2, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | release 1.2, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | release 1.2 |
| mutants | sign-off's bars | 28 of 30 (all), 19 of 20 (control); survivors explained in doc/verification.rst | release 1.2 |
| RTL against netlist | proved | passed; `u_ordering_unit.posted_in_use[1]` to `[4]` rest on 20,000 random cycles (doc/verification.rst) | release 1.2 |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 61.8% routed | release 1.2 |
| setup, func, slow / typical / fast | 0 | +0.173 / +1.278 / +1.903 ns; shift met | release 1.2 |
| hold | 0 | +0.077 ns func fast, +0.024 ns shift fast | release 1.2 |
| port registers within the clock window | 0.5 ns of the mean | 0.204 ns at slow (fclk), 0.276 ns (lclk) | release 1.2, runs/release_1_2_clock_trees.rst |
| clock-pin slew at typical | 150 ps | 67.4 ps, none over | release 1.2 |
| SRAM input slew | the pins' Liberty limit | none over (electrical check, 19 items) | release 1.2 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.396 / 2.342 ns | release 1.2, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.559 / 0.496 ns at slow; 0.338 / 0.328 ns typical; 0.228 / 0.243 ns fast | release 1.2, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 11 of 12 at slow (`u_response_buf.u_ram_lo/A_CLK` 196 ps off), 12 of 12 typical and fast | release 1.2, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.60% (1235 cells) | release 1.2 |
| IR drop | 3% per rail | 0.12% | release 1.2 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | release 1.2 |
| power on the workload | | 56.0 mW | release 1.2 |
| scan shift, four-state reset | pass | 8 chains, 6274 flops; pass | release 1.2 |

## Releases

- Release 1.2 is commit cabf66d: one `make signoff SIGNOFF_ARGS=--record` on a clean clone, in 94 minutes
  (runs/release_1_2.rst, recorded in runs/signoff.csv). `make views-doc` built the hand-off views from its
  database (doc/integration.rst); doc/skew_schedule.rst is from its own checks.
- Runs rc8 (d307aa6) and rc9 (66077d9) led to it (runs/rc8.rst, runs/rc9.rst, runs/dev_1_2.rst).
- Release 1.1 is commit d49857f (runs/release_1_1.rst). It failed on one SRAM pin's slew and on lclk's skew; its
  clone was fast-forwarded during the run.
- Release 1.0 is commit 570aae4 (runs/release_1_0.rst). It failed the clocks check on four clock pins.

## What is closed

- Specification, interface, design review (with the layout findings LR-1 to LR-21), integration notes and test plan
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
  and balanced on global routes. A clock gate whose registers lie on both sides of a macro row is cloned, and a
  gate or macro clock pin that comes late moves to an earlier node. The routed ECO trims register leaves into a
  0.50 ns window on the routed extraction. No clock pin is over 150 ps at typical, and the skew meets 0.6 ns in
  both domains at every corner (release 1.2). The offsets' reasons are derived from run r7's slacks
  (scripts/skew_intent.csv).
- SRAM-pin slew: the ECO repairs the nets that its own hold repair makes, then buffers and reroutes every net over
  90% of a slew or capacitance limit on the routed extraction until none is over; the blanket SRAM buffering of
  d307aa6 is gone (runs/rc8.rst). No pin is over its limit in release 1.2.
- Hand-off views by `make views`, each read back by its own check (doc/integration.rst, release 1.2).

## What is open

- One macro clock offset (in signoff/pending): `u_response_buf.u_ram_lo/A_CLK` is 0.654 ns early at slow against
  its 0.85 ns intent, 196 ps off against 150 ps. It stands 1.8 mm from the fclk root, and its repeater chain from
  the earliest tap node cannot reach the intent; resizing every chain cell to `sg13g2_buf_16` in the ECO left 189
  ps. A chain with fewer repeaters (500 um apart) is the next attempt and has not been run.
- Placement is clumped (runs/density.png, LR-20): no placement setting was changed in release 1.2.
- Hold in shift mode at fast is +0.024 ns (+0.079 ns in release 1.1): met, with less margin.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (12 min 38 s on a clean clone of 668c4d7, with an empty HOME): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner (`CLOCK_TREE_ROUTE=global` times a placed tree on global routes) |
| `make route-picture`, `make density-map` | runs/route.png (macros, halos, cells and routed clock nets) and runs/density.png (cell area per 20 um bin) from the final database |

build/ is a working folder and is never committed.
