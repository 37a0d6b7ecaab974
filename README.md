# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.
Release 1.4 adds `CTRL.STRICT_ORDER` and ID revision 0x02 as a metal-only change on release 1.3's layout.

![release 1.4: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**Signed off.** Release 1.4 is commit cc4d093, built and judged by one `make signoff SIGNOFF_ARGS=--record` on a
clean clone of that commit that nothing touched until it ended (run rc14, 222 minutes, runs/release_1_4.rst). It
rebuilt release 1.3 from the frozen sources, which came out equal to rc13's database in every cell, place,
connection and wire (`make base-identity`), wired the change of function into ten spare cells on Via1 to Metal4
alone (runs/eco_1_4.rst), streamed GDS, and `signoff run signoff/issoire_iocb_eco_1_4.toml` gave SIGNOFF PASS with
30 checks passed, `frozen`, `equiv` and `rtl` among them. `make own-checks` passed on the patched design: skew, all
12 scheduled offsets at every corner, hold share, four-state, scan shift, utilization and current density.
signoff/pending is empty in cc4d093, and `.ci/run` passed on clean clones of it (over its 20-minute aim beside the
release run, see below).

## Targets and results

Figures are from the release 1.4 run (rc14, commit cc4d093) unless noted; the development run eco_dev1 patched
rc13's database to the same wires and gave the same figures. Runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | rc14 |
| metal-only change | base layers unchanged | `frozen` 9 of 9: 0 cells added, removed, resized or moved; 28 nets rerouted; Via4 to TopMetal1 unchanged | rc14 |
| patched RTL against netlist | proved | `equiv` passed, nothing undecided; `rtl` passed, with `u_ordering_unit.posted_in_use[1]` to `[4]` on random cycles as in release 1.3 | rc14 |
| rebuilt base | release 1.3 | equal to rc13's database in every cell, place, connection and wire (`make base-identity`); base timing 0.159 / 0.073 ns as rc13 | rc14 |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | rc14, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | rc14, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | rc14, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | rc14, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,150 logic cells (21,871 with buffers and ties) at `POSTED_DEPTH` 24; the patched RTL synthesizes to 21,906 | d2d3045, `make synth`; rc14 |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | rc14 |
| mutants | sign-off's bars | 28 of 30 (all), 19 of 20 (control); none of them lies in the new logic (doc/verification.rst) | rc14 |
| starting utilization | 53% | 53.5% on the floorplan (core 2020.32 x 1262.52 um); 62.3% routed | rc14 |
| setup, func, slow / typical / fast | 0 | +0.134 / +1.242 / +1.877 ns (release 1.3: +0.135 at slow); shift met | rc14 |
| hold | 0 | +0.073 ns func fast, +0.073 ns shift fast | rc14 |
| patch paths | met | setup at least +1.539 ns at slow, hold at least +0.236 ns at fast, through every spare cell in use | eco_dev1 (same wires as rc14), runs/eco_1_4.rst |
| port registers within the clock window | 0.5 ns of the mean | 0.288 ns by sign-off | rc14 |
| clock-pin slew at typical | 150 ps | 68.6 ps, none over | rc14 |
| SRAM input slew | the pins' Liberty limit | none over (electrical check, 19 items) | rc14 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.335 / 2.303 ns | rc14, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.487 / 0.473 ns at slow; 0.312 / 0.296 ns typical; 0.216 / 0.199 ns fast | rc14, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 12 of 12 at every corner (7 more pins at no offset count in the skew); `u_response_buf.u_ram_lo/A_CLK` -0.883 ns at slow against -0.85 | rc14, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.29% | rc14 |
| IR drop | 3% per rail | 0.11% | rc14 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | rc14 |
| spare cells | base layers ready for a metal-only fix | 10 of 610 spare gates and flops in use (groups 37, 42, 53); 58 groups untouched | rc14, runs/eco_1_4.rst |
| power on the workload | | 58.2 mW (release 1.3: 58.2; 2.07 mW of it is the spare flops and their tree, runs/dev_1_4_analysis.rst) | rc14 |
| scan shift, four-state reset | pass | 8 chains, 6275 flops (chain 4 has 1,199 with `STRICT_ORDER`), 121 spare flops off the chains; pass | rc14 |

## Releases

- Release 1.4 is commit cc4d093, run rc14 (runs/release_1_4.rst): one `make signoff SIGNOFF_ARGS=--record` on a
  clean clone, which rebuilt release 1.3, patched it, streamed GDS and signed off the patched design, in 222
  minutes; runs/signoff.csv and doc/skew_schedule.rst are from it.
- Release 1.3 is commit 737f0f0: one `make signoff SIGNOFF_ARGS=--record` on a clean clone, in 169 minutes
  (runs/release_1_3.rst). `make signoff-1.3` still builds and signs it off alone.
- Release 1.2 is commit cabf66d (runs/release_1_2.rst): SIGNOFF PASS, one macro clock offset 196 ps off in the
  project's skew check.
- Release 1.1 is commit d49857f (runs/release_1_1.rst). It failed on one SRAM pin's slew and on lclk's skew; its
  clone was fast-forwarded during the run.
- Release 1.0 is commit 570aae4 (runs/release_1_0.rst). It failed the clocks check on four clock pins.

## What is closed

- The release 1.4 change of function: `CTRL.STRICT_ORDER` (bit 1 of 0x004) and ID revision 0x02, in
  doc/interface.rst and doc/spec.rst (its RTL-freeze section records the change and its reason). The message model
  has the bit, with a property that a request taken with it passes no older posted write of its stream; its broken
  variant fails (doc/models.rst). The RTL and testbench changes are eco/rtl.patch and eco/tb.patch on a copy of the
  frozen sources; every new case fails on release 1.3's RTL (doc/verification.rst).
- The metal-only patch (runs/eco_1_4.rst, LR-26 to LR-30): nets found by function, the change mapped onto ten
  spare cells, `STRICT_ORDER` stitched into fclk chain 4 on its own clock leaf, 28 nets routed on Metal2 to Metal4
  with every other wire held, Via4 and above unchanged, no repair needed.
- CI time, setup margin and spare power of release 1.3 are read (runs/dev_1_4_analysis.rst, LR-32 to LR-34).
- Specification, interface, design review (with the layout findings LR-1 to LR-34), integration notes and test plan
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
- Hand-off views by `make views`, each read back by its own check, built from the patched database of run
  eco_dev1, which equals rc14's; doc/integration.rst's generated tables (spare groups with the cells in use, chain
  lengths) are from them and rc14's sign-off report.

## What is open

- CI passed on clean clones of cc4d093 in 25 min 22 s and 24 min 14 s beside the release run, and in 20 min 32 s
  after it (ci18, the placement repair alone 828 s against 649 s in rc13): just over its 20-minute aim. Its cause is read
  (runs/dev_1_4_analysis.rst): the repair does the same work with and without the spare cells, about 400
  register resizes, and its time follows the machine. The fix at the cause changes the base and is left for a
  release that may change it.
- Placement is clumped (LR-20, LR-24): the cause is found (runs/dev_1_3.rst) and a target density of 0.50 was
  tried at global route and not taken.
- The flow cannot hold one net to Metal4 and Metal5, so the macro clock branch runs on double-spaced wires of
  default width on the layers the router chose.
- No mutant that sign-off draws lies in the new logic; two hand-made changes were caught instead (LR-31).

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (20 min 32 s on a clean clone of cc4d093 with an empty HOME; just over the 20-minute aim): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants` on the patched sources of release 1.4 while it builds the base through placement, then the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | release 1.4: release 1.3 rebuilt to GDS, patched (`eco/eco.mk`), streamed, then `signoff run signoff/issoire_iocb_eco_1_4.toml`, the project's own checks and `make base-identity` on the patched design |
| `make signoff-1.3` | release 1.3 alone: everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the own checks |
| `make eco-sources`, `eco-synth`, `eco-map`, `eco-patch`, `eco-route`, `eco-final` | the release 1.4 stages (runs/eco_1_4.rst) |
| `make base-identity` | the rebuilt base against rc13's checksum in runs/release_1_3_layout.sum; `make base-identity-bad` shows it failing on a moved cell |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density |
| `scripts/analysis/` | the scripts behind the placement and clock figures of runs/dev_1_3.rst (repair-buffer trace, area by stage, density statistics, clock path trace) |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner (`CLOCK_TREE_ROUTE=global` times a placed tree on global routes) |
| `make route-picture`, `make density-map` | runs/route.png (macros, halos, cells and routed clock nets) and runs/density.png (cell area per 20 um bin) from the final database |

build/ is a working folder and is never committed.
