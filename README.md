# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

**It is not signed off.** The first pass went to a routed GDS (commit e54719d, run base_full1) and the whole
`signoff run` on it fails; every miss stands in signoff/pending. What is closed and open is listed below.

![routed layout](runs/route.png)

## Targets and results

Figures name the commit of the design and the run that gave them. Runs are recorded in runs/.

| target | specification | measured | commit, run |
|---|---|---|---|
| posted-write interval | at most 9.0 lclk cycles | 9.0 | e54719d, signoff bench (`build/signoff/rtlfix`) |
| posted-write latency | at most 15 fclk cycles | 8.78 | e54719d, signoff bench |
| inbound beats per lclk cycle | at least 1.0 | 1.0 | e54719d, signoff bench |
| outbound beats per lclk cycle | at least 1.0 | 1.0 | e54719d, signoff bench |
| collector stalls, back to back on one tag | 0 | 0 | e54719d, signoff bench |
| standard cells | about 31,000 (estimate) | 16,794 logic cells at first synthesis; 22,491 after the flow's synthesis with scan flops and clock gates | b990d0f first synthesis; e54719d `make synth` |
| fclk setup, slow corner, placed | WNS within -0.35 ns at placement, 0 at sign-off | -0.62 ns after setup repair (29 endpoints, all on the AHB read path) | e54719d, runs/rtl_pipelining.rst |
| lclk setup, slow corner, placed | WNS within -0.5 ns at placement, 0 at sign-off | +0.82 ns after setup repair | e54719d, runs/rtl_pipelining.rst |
| utilization at the floorplan | 53% | 53% (core 2020.3 x 1262.5 um) | 2b36c83, `make place` |
| insertion delay | fclk 3.0 ns, lclk 2.7 ns | fclk 2.42 ns, lclk 2.52 ns after the tree | d259645 on the first RTL, runs/cts_macro_taps.rst |
| skew within a domain | 0.6 ns | fclk 0.48 ns, lclk 0.48 ns after the tree | d259645 on the first RTL, runs/cts_macro_taps.rst |
| scheduled macro offsets | within 150 ps after routing | within 128 ps after the tree; not yet measured after routing | d259645 on the first RTL |
| hold buffers | under 8% of cell area | 1.70% after the tree | d259645 on the first RTL |
| fclk setup after the tree, AHB read with a wait state | 0 | +0.001 ns after repair, 650 hold buffers | d2d3045, clock-tree stage only |
| setup, both modes, signed off | 0 | -6.50 ns slow, -0.63 ns typical, met at fast | e54719d, base_full1, `build/signoff/full1` |
| hold, both modes, signed off | 0 | -0.074 ns slow, -0.023 ns fast (tag table data inputs) | e54719d, base_full1 |
| router markers, antenna | 0 | 0, 0 | e54719d, base_full1 |
| LVS | clean | one VDD to VSS short | e54719d, base_full1 |
| IR drop, DRC | 3% per rail, clean | not judged: unpowered offset buffers stop the IR check, DRC unfinished | e54719d, base_full1 |

## What is closed

- Specification (doc/spec.rst), interface (doc/interface.rst), plan review table (doc/design_review.rst),
  integration notes (doc/integration.rst), test plan (doc/verification.rst).
- Two Murphi models, `make model`: the message model (2.19 M states) and the pipeline model (4.64 M states) pass, and
  each of eight broken variants fails on its property (doc/models.rst).
- RTL at full size with `POSTED_DEPTH` 24, the nearest to the 31,000-cell estimate. The design stays about 14,000
  logic cells under the estimate at that depth. Nothing was added or removed to move the count.
- Testbench of twelve runs, all passing; coverage 99.8% of lines and 98.0% of branches; mutants 26 of 30 and
  17 of 20 in control logic (`build/signoff/mut2`, commit e54719d).
- Flow through placement with the designed floorplan, pins by edge, macro grids on every SRAM supply band, eight scan
  chains within their domains, and clock trees with the macro clock pins hung early.
- The early sign-off run passes lock, sdc, constrained and exceptions in both modes on the placed database.

## What is open

- The routed design is of e54719d, before AHB reads took a wait state, so sign-off's rtl check sees the 33 read data
  registers differ. The next pass rebuilds from d2d3045.
- The flow runs no `repair_design` after the clock tree, which leaves 290 slew and 89 capacitance misses at slow and
  most of the -6.5 ns. `flow/clock_offsets.tcl` leaves its 67 buffers off the supplies, which fails grid and IR.
- Two lclk macro clock pins miss their offset by 234 and 227 ps after the tree (limit 150 ps).
- One VDD to VSS short, unlisted crossings, structure items, and the own checks on the routed netlist (scan shift,
  four-state, current density) are still to be run or fixed. signoff/pending has each with its figure.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, utilization and grid current density |

build/ is a working folder and is never committed.
