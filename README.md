# issoire-iocb

issoire_iocb is the HyperTransport I/O coherency bridge of a server chipset I/O hub, in IHP SG13G2. It is the
only path between a non-coherent HyperTransport I/O chain on the west edge (`lclk`, 100 MHz) and the hub's coherent
fabric on the east edge (`fclk`, 142 MHz). It turns DMA posted writes, non-posted writes and reads into coherent
writes, reads and probes, collects probe responses with dirty data, and returns read data and target-done responses
to the link. Registers are on an AHB-Lite port on the north edge. The block is one flat level with ten SRAM macros
(three 256x80 two-port buffers and a 64x64 tag table), full scan in eight chains and clock gating.
Release 1.5 mends five faults at the resets and in error injection and is laid out afresh from rtl/ by the flow.

![release 1.5: SRAM macros with halos, cells, and the routed fclk (red) and lclk (blue) trees](runs/route.png)

**Signed off.** Release 1.5 is commit bc5f3a7, built and judged by one `make signoff SIGNOFF_ARGS=--record` on a
clean clone of that commit that nothing touched until it ended (run rc16, runs/release_1_5.rst). It ran the flow
from RTL to GDS and `signoff run signoff/issoire_iocb.toml` gave SIGNOFF PASS with 29 checks passed, `equiv`,
`rtl`, `crossings` and `drc` among them. `make own-checks` passed in the same run: skew, all 12 scheduled offsets at
every corner, hold share, four-state, scan shift, utilization and current density, and the link reset's reach.
signoff/pending is empty, and `.ci/run` passed on clean clones of bc5f3a7 in 11 min 8 s beside the release run
(ci20) and of e168cd8 in 9 min 13 s alone (ci21).

## Targets and results

Figures are from the release 1.5 run (rc16, commit bc5f3a7) unless noted; the development run rc15 built the same
layout. Runs are recorded in runs/ (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | rc16 |
| netlist against RTL | proved | `equiv` passed, nothing undecided; `rtl` passed, with `u_ordering_unit.posted_in_use[1]` to `[4]` on random cycles as before | rc16 |
| link reset reaches no timed logic asynchronously | no macro or data pin | 0 macro and 0 register data pins (release 1.4: 202 and 1,095), `make link-reset-reach` | rc16; runs/release_1_5.rst |
| posted-write interval | at most 9.0 lclk cycles | 9.0 | rc16, sign-off bench |
| posted-write latency | at most 15 fclk cycles | 8.78 | rc16, sign-off bench |
| inbound and outbound beats per lclk cycle | at least 1.0 | 1.0 and 1.0 | rc16, sign-off bench |
| collector stalls, back to back on one tag | 0 | 0 | rc16, sign-off bench |
| standard cells at RTL freeze | about 31,000 (estimate) | 20,307 logic cells (22,019 with buffers and ties) at `POSTED_DEPTH` 24 | rc16 |
| coverage | 90% of lines and branches | 99.8% lines, 99.1% branches | rc16 |
| mutants | sign-off's bars | 28 of 30 (all), 19 of 20 (control); survivors 13, 16 and 98 are equivalent at the ports (doc/verification.rst) | rc16 |
| starting utilization | 53% | 53.6% on the floorplan (core 2020.32 x 1262.52 um); 62.4% routed | rc16 |
| setup, func, slow / typical / fast | 0 | +0.027 / +1.151 / +1.791 ns (release 1.4: +0.134 at slow); shift met | rc16 |
| hold | 0 | +0.067 ns func fast, +0.049 ns shift fast | rc16 |
| port registers within the clock window | 0.5 ns of the mean | 0.197 ns func (lclk, slow), 0.279 ns shift | rc16 |
| clock-pin slew at typical | 150 ps | 77.3 ps, none over | rc16 |
| SRAM input slew | the pins' Liberty limit | none over (electrical check, 19 items) | rc16 |
| insertion delay at slow | fclk 3.0 ns, lclk 2.7 ns | 2.456 / 2.356 ns | rc16, doc/skew_schedule.rst |
| skew within a domain | 0.6 ns | 0.590 / 0.498 ns at slow; 0.362 / 0.316 ns typical; 0.230 / 0.216 ns fast | rc16, doc/skew_schedule.rst |
| scheduled macro offsets | within 150 ps of intent, at most 1.2 ns | 12 of 12 at every corner (7 more pins at no offset count in the skew); farthest `u_nonposted_buf.u_ram_ext/A_CLK`, -0.157 against -0.106 ns at fast (51 ps) | rc16, doc/skew_schedule.rst |
| hold buffers | under 8% of cell area | 2.39% | rc16 |
| IR drop | 3% per rail | 0.10% | rc16 |
| routing, DRC, LVS, antenna | clean | 0 router markers, 0 in the kit's deck, LVS clean, no antenna fault | rc16 |
| spare cells | base layers ready for a metal-only fix | 61 groups, none in use | rc16 |
| power on the workload | | 58.9 mW (release 1.4: 58.2) | rc16 |
| scan shift, four-state reset | pass | 8 chains, 6,292 flops, 120 spare flops off the chains; pass | rc16 |

## Releases

- Release 1.5 is commit bc5f3a7, run rc16 (runs/release_1_5.rst): one `make signoff SIGNOFF_ARGS=--record` on a
  clean clone, RTL to GDS and sign-off, in 106 minutes; runs/signoff.csv and doc/skew_schedule.rst are from it.
- Release 1.4 is commit cc4d093, run rc14 (runs/release_1_4.rst): release 1.3 rebuilt, patched in ten spare cells
  on Via1 to Metal4 and signed off, in 222 minutes. Its ECO rules and configuration are in eco/ and flow/eco_*, and
  they run at cc4d093, whose Makefile includes eco/eco.mk (`make signoff` there builds release 1.4,
  `make signoff-1.3` release 1.3 alone).
- Release 1.3 is commit 737f0f0: one `make signoff SIGNOFF_ARGS=--record` on a clean clone, in 169 minutes
  (runs/release_1_3.rst).
- Release 1.2 is commit cabf66d (runs/release_1_2.rst): SIGNOFF PASS, one macro clock offset 196 ps off in the
  project's skew check.
- Release 1.1 is commit d49857f (runs/release_1_1.rst). It failed on one SRAM pin's slew and on lclk's skew; its
  clone was fast-forwarded during the run.
- Release 1.0 is commit 570aae4 (runs/release_1_0.rst). It failed the clocks check on four clock pins.

## What is closed

- Release 1.5's five repairs, each at its cause (runs/release_1_5.rst, doc/spec.rst Resets, doc/interface.rst):
  fabric credit pulses in the first cycle after a hub reset are counted (the counters take `fclk_rst_n` directly);
  transmit credit pulses while `link_ready` is 0 are ignored; `CREDIT_INIT` written during a link reset is applied
  (a write less than 7 `lclk` cycles before `link_ready` rises may wait for the next rise); the link reset clears the
  link side at an `lclk` edge through `link_run`, so a beat is written and counted whole or not at all, and only the
  link port registers clear at once; `ERR_INJECT` written again while armed re-arms the link side with the new
  fields within 12 `lclk` and 8 `fclk` cycles. Each has a bench case that fails on release 1.4's RTL
  (doc/verification.rst, Release 1.5), and `make link-reset-reach` shows the link reset's asynchronous reach into
  the macros and registers on release 1.4's netlist and its absence now.
- The specification's two false sentences (initial credits within 40 cycles, injected errors in code bits only)
  are corrected and fourteen behaviours at the ports and registers are stated (doc/interface.rst,
  doc/integration.rst). The bench spends a non-posted command credit on a reserved kind, as the interface says.
- The release 1.4 change of function: `CTRL.STRICT_ORDER` (bit 1 of 0x004) and ID revision 0x02, in
  doc/interface.rst and doc/spec.rst (its RTL-freeze section records the change and its reason). The message model
  has the bit, with a property that a request taken with it passes no older posted write of its stream; its broken
  variant fails (doc/models.rst). Every case of it failed on release 1.3's RTL (doc/verification.rst).
- The metal-only patch (runs/eco_1_4.rst, LR-26 to LR-30): nets found by function, the change mapped onto ten
  spare cells, `STRICT_ORDER` stitched into fclk chain 4 on its own clock leaf, 28 nets routed on Metal2 to Metal4
  with every other wire held, Via4 and above unchanged, no repair needed.
- CI time, setup margin and spare power of release 1.3 are read (runs/dev_1_4_analysis.rst, LR-32 to LR-34). CI
  now passes in 11 min 8 s on a clean clone of bc5f3a7 (ci20, beside the release run's routing). The placement
  repair is unchanged and took 393 to 430 s, so the time still follows the machine's load (LR-32).
- Specification, interface, design review (with the layout findings LR-1 to LR-34), integration notes and test plan
  in doc/. RTL freeze is declared in doc/spec.rst: commit d2d3045 at `POSTED_DEPTH` 24, in a die of 2040.48 x
  1285.20 um. The design stays about 10,850 logic cells under the 31,000 estimate at the largest depth; nothing was
  added or removed to move the count.
- Two Murphi models (`make model`) and a testbench of twelve runs, all passing, with coverage and mutants in CI.
  The surviving mutants are equivalent at the ports, each with its reason in doc/verification.rst.
- Spare cells: 61 groups over the logic area, each a NAND, a NOR, two inverters, a multiplexer, an AND-OR, an
  OR-AND-invert, a buffer and two scan flops with reset, inputs tied low, outputs open, the flops on their
  region's tree and off the scan chains (flow/spares.tcl, doc/integration.rst, LR-22). The scan shift check sets a
  flop aside only if it is such a spare (`make scan-shift-spare-bad` shows it failing otherwise).
- The last macro clock offset: `u_response_buf.u_ram_lo/A_CLK`'s chain was bound by its seven repeaters' own
  delay, not by the wire. It now has a branch of sg13g2_buf_16 every 600 um from the tree's root or first buffer,
  on double-spaced wires (LR-23, runs/dev_1_3.rst). In release 1.5 the pin is at -0.885 ns at slow against -0.85
  (35 ps), within 150 ps at every corner.
- The south band is opened by two slots between shared macro columns (runs/south_band.rst).
- The flow times each corner with sign-off's wire scale and via resistances (runs/rc_correlation.rst).
- The routed-design repair reroutes only the nets it changed and keeps the router's minimum-area patches across
  extraction (runs/post_route_repair.rst).
- Clock trees: balanced on global routes, gates cloned across macro rows, late leaves and gates retapped, register
  leaves trimmed into a 0.50 ns window on the routed extraction (runs/clock_closure.rst, runs/release_1_2.rst).
- SRAM-pin slew: the ECO repairs the nets that its own hold repair makes, then buffers and reroutes every net over
  90% of a slew or capacitance limit on the routed extraction until none is over (runs/rc8.rst).
- The offset counts of the release 1.1 and 1.2 records: 12 scheduled pins and 7 at none (LR-25).
- Hand-off views by `make views`, each read back by its own check, built from the database of the development
  run rc15, which equals rc16's; doc/integration.rst's generated tables (spare groups, chain lengths) are from them
  and rc15's sign-off report.

## What is open

- Setup at slow is +0.027 ns, against +0.134 in release 1.4. The worst path runs from `ahb_hwdata[0]`, whose
  budget leaves 3.1 ns after the mean clock arrival, to `u_ahb_regs.error_status[0]` across the die, through four
  wire buffers; the AHB write-one-to-clear paths were the worst in release 1.4 too (runs/release_1_5.rst).
- fclk skew at slow is 0.590 ns against the 0.6 ns target, 10 ps of margin (doc/skew_schedule.rst).
- `ID` still reads revision 0x02, so software cannot tell release 1.5 from release 1.4.
- The bench never sends a receive beat in the first `lclk` cycles of a link reset, where doc/interface.rst lets it
  still be taken whole, and it does not check the release order of responses (doc/verification.rst, Limits).
- Software cannot see when `link_ready` will rise, so it cannot tell whether a `CREDIT_INIT` written at the very end
  of a link reset (less than 7 `lclk` cycles before) takes effect then or at the next rise.
- Placement is clumped (LR-20, LR-24): the cause is found (runs/dev_1_3.rst) and a target density of 0.50 was
  tried at global route and not taken.
- The flow cannot hold one net to Metal4 and Metal5, so the macro clock branch runs on double-spaced wires of
  default width on the layers the router chose.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts. The flow also needs
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit ($PDK_ROOT) and, for `make model` only, rumur and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command (9 min 13 s on a clean clone of e168cd8 with an empty HOME, ci21): `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants` while it builds the layout through placement, then the floorplan check and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models and their broken variants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, results in build/flow (8 threads, `FLOW_THREADS`) |
| `make views` | hand-off views in build/views, each read back by its check; `make views-bad` shows each check failing |
| `make signoff` | everything to GDS, then `signoff run signoff/issoire_iocb.toml` and the project's own checks |
| `make own-checks` | four-state reset simulation, scan shift simulation, skew schedule, hold-buffer share, starting utilization and grid current density, and the link reset's reach (`make link-reset-reach`; `make link-reset-reach-bad` shows it failing on one ingress register cleared by the port reset) |
| `scripts/analysis/` | the scripts behind the placement and clock figures of runs/dev_1_3.rst (repair-buffer trace, area by stage, density statistics, clock path trace) |
| `make clock-tree`, `make clock-tree-cts` | clock tree levels, trunk registers, clock-pin slews and arrivals per corner (`CLOCK_TREE_ROUTE=global` times a placed tree on global routes) |
| `make route-picture`, `make density-map` | runs/route.png (macros, halos, cells and routed clock nets) and runs/density.png (cell area per 20 um bin) from the final database |

build/ is a working folder and is never committed.
