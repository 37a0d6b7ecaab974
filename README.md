# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.

**It is not signed off.** The design has been placed and its clock trees built; routing and the whole sign-off run
are the next work. What is closed and open is listed below.

![placement](runs/place.png)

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
| setup and hold in both modes at slow and fast, IR drop, DRC, LVS | sign-off | not yet run on a routed design | open |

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

- fclk setup at placement is -0.62 ns, against the -0.35 ns bar, on the AHB read path (`ahb_haddr` decoded into
  `ahb_hrdata` behind 3.9 ns of input delay). A wait state on reads is the intended fix.
- Routing, GDS, the whole `signoff run` and the skew schedule after routing. Each miss will stand in signoff/pending.
- The list of items the sign-off has not yet judged is in signoff/pending once the whole run has been made.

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
