# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

**It is not signed off.** The latest pass went to a routed GDS (flow at commit 32c6246, RTL frozen at d2d3045, run
base_full4) and the whole `signoff run` on it fails on setup at
slow (-0.450 ns on six syndrome registers), on minimum-area faults that the routed-design repair leaves, on SRAM
pin slew and capacitance, and on clock-pin slew and one port register's skew. Every miss stands in signoff/pending
with its figure. What is closed and open is listed below.

![routed layout](runs/route.png)

## Targets and results

Figures name the commit of the design and the run that gave them. Runs are recorded in runs/ (runs/README.rst), and
the whole sign-off run's figures in runs/signoff.csv.

| target | specification | measured | commit, run |
|---|---|---|---|
| posted-write interval | at most 9.0 lclk cycles | 9.0 | d2d3045, signoff bench in `build/signoff/full4` |
| posted-write latency | at most 15 fclk cycles | 8.78 | d2d3045, signoff bench |
| inbound beats per lclk cycle | at least 1.0 | 1.0 | d2d3045, signoff bench |
| outbound beats per lclk cycle | at least 1.0 | 1.0 | d2d3045, signoff bench |
| collector stalls, back to back on one tag | 0 | 0 | d2d3045, signoff bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24 | d2d3045, `make synth` |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | 24ad6f4, `build/signoff/full4` |
| mutants | signoff's bars | 29 of 30 (all), 19 of 20 (control) | 24ad6f4, `build/signoff/full4` |
| fclk setup, slow, placed | within -0.35 ns | +0.030 ns (ideal clocks, after placement repair) | 6d218a7, runs/base_full3.rst |
| lclk setup, slow, placed | within -0.5 ns | +2.845 ns | 6d218a7, runs/base_full3.rst |
| utilization at the floorplan | 53% | 52.7% at synthesis, 55.7% placed (core 2020.32 x 1262.52 um) | d2d3045, base_full4 |
| setup, signed off | 0 | -0.450 ns at slow (6 endpoints, TNS -1.28 ns); met at typical and fast and in shift | base_full4, `build/signoff/full4` |
| hold, signed off | 0 | met in both modes at every corner (worst +0.08 ns at fast) | base_full4 |
| insertion delay | fclk 3.0 ns, lclk 2.7 ns | register mean 2.0 ns at slow in sign-off; 1.64 / 1.43 ns by the own script | base_full4, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | fclk 0.418 ns, lclk 0.296 ns at slow | base_full4, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of -0.6 ns | -0.47 to -0.51 ns at slow, all 19 within 130 ps | base_full4, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 3.02% (1345 cells) | base_full4, `make hold-share` |
| IR drop | 3% per rail | 0.15% | base_full4 |
| routing, DRC | clean | minimum-area faults from the routed-design repair (see open items) | base_full4 |
| LVS, antenna | clean | clean | base_full4 |
| scan shift | every chain flushes | 8 chains, 6274 flops, pass | base_full4, `make scan-shift-sim` |

## What is closed

- Specification, interface, plan review table, integration notes and test plan in doc/. RTL freeze is declared in
  doc/spec.rst: commit d2d3045, 20,150 logic cells at `POSTED_DEPTH` 24, core 2020.32 x 1262.52 um (52.7% at the
  measured area, one row and 15 sites over the 53% outline) in a die of 2040.48 x 1285.20 um. The design stays about
  10,850 logic cells under the 31,000 estimate at the largest depth; nothing was added or removed to move the count.
- Two Murphi models (`make model`) and a testbench of twelve runs, all passing, with coverage and mutants in CI.
- Flow to GDS with the designed floorplan, macro grids on every SRAM supply band, eight scan chains within their
  domains, clock trees with the macro clock pins hung 0.6 ns early, repair at placement, after the tree, at global
  route and on the routed design.
- In the whole run: lock, design, bench, coverage, mutants, gate-level simulation, equivalence, the RTL comparison,
  structure, crossings, placement, macros, grid, IR drop, antenna, LVS, power, corners, parasitics, constraints and
  exceptions pass, as does hold everywhere.
- Own checks on the routed design pass: scan shift, four-state reset simulation, skew schedule, hold-buffer share.
  The utilization and current-density script fails, since it cannot yet place 9480 current segments inside the SRAM
  supply pins and 23 via segments; what it can judge is within the limits.

## What is open

Each item is in signoff/pending with its figure.

- Setup at slow, -0.450 ns on the request generator's syndrome registers. The SEC-DED tree sits in the channel
  between the posted and non-posted rows, and the `s3_syndrome` registers above the non-posted row, so the net must
  leave the channel at its east end. The fix is a late clock offset for those registers in the skew schedule, or
  keeping them in the channel; neither has been run.
- The routed-design repair (flow/eco.tcl) routes the design a second time, because the router misreads saved wires
  (DRT-1010). That second routing leaves thousands of Metal2 to Metal4 minimum-area faults, which the first routing
  did not have; the cause is not yet found.
- Eight SRAM inputs over their slew limit and four SRAM outputs over 64 fF, on nets along the macro rows.
- Eight clock pins over 150 ps of slew at typical, and one link port register 0.52 ns after the lclk mean (0.5 ns).
- The current-density script does not read the SRAM supply pins (signoff/pending, utilization_em).
- The own skew script reports insertion about 0.4 ns below sign-off's clock arrival, since it starts at the clock
  port without the driving cell; its offsets and skew are relative and agree.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (9 min on a clean clone of 1c0851a): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, utilization and grid current density |

build/ is a working folder and is never committed.
