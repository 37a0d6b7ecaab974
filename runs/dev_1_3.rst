Development runs for release 1.3
================================

Five runs on one machine, judged at the tree and at global route, none of them routed, each in a flow variant of
its own (``build/flow/.../<variant>``). Timing figures are the flow's own: setup at slow and hold at fast with the
flow's constraints and global-route parasitics (``make flow-run RUN_SCRIPT=flow/stage_timing.tcl
IOCB_STAGE=5_1_grt``). Density figures are from ``scripts/analysis/density_stats.py`` on the boxes that
``flow/place_dump.tcl`` writes: 3,191 bins of 20 um clear of macros, halos and slots, the core's edge bins left
out.

.. list-table::
   :header-rows: 1

   * - run
     - what it holds
     - started from
   * - ``base``
     - the release 1.2 flow (commit f384c9f), synthesis to global route
     - RTL
   * - ``p1``
     - spare cells, and the first macro clock branch (from the tree's first buffer, for every pin more than 50 ps
       short)
     - ``base`` floorplan
   * - ``p2``
     - as ``p1`` with the final branch rule, and ``PLACE_DENSITY`` 0.50 in place of 0.60
     - ``base`` floorplan
   * - ``o1``
     - the first branch alone
     - ``base`` placement
   * - ``o2``
     - the final branch alone (from the mux or the tree's first buffer, for a pin more than 250 ps short)
     - ``base`` placement

Placement: why the cells clump
------------------------------

``runs/density.png`` (release 1.2) shows bins at 90 to 100% beside an almost empty north-west quarter. The
stages of ``base`` say where that comes from.

Global placement (``3_3``) spreads 566,849 um2 of cells at a target density of 0.60 over the free core of
1,388,634 um2, whose cells fill 41.4% of it. At 0.60 the cells need only 69% of the free core, so the placer
leaves the rest empty: the north-west quarter and the strip above the east end of the south band. Every bin it
fills lies between 50 and 80%.

Each later stage adds cells where their loads are, inside the filled area:

.. list-table::
   :header-rows: 1

   * - stage (``base``)
     - cells
     - cell area (um2)
     - added by
   * - ``3_3`` global placement
     - 25,270
     - 566,849
     -
   * - ``3_4`` placement repair
     - 33,321
     - 662,274 (+16.8%)
     - 8,051 buffers of ``repair_design``: 41,670 um2 on long wires, 30,282 on fanout, 20,229 on slew; 1,341 cells
       resized
   * - ``4_1`` clock tree
     - 36,249
     - 754,438 (+13.9%)
     - 1,493 tree buffers (67,722 um2), 398 tree loads, 41 delay buffers, 43 macro clock cells, 717 hold cells
       (11,708 um2)
   * - ``5_1`` global route
     - 37,315
     - 770,821 (+2.2%)
     - 628 clock pads and local buffers (9,321 um2), 300 more hold cells

From global placement to global route the cell area grows by 36%, and the legalizer puts each new cell in the
nearest free sites beside its loads. The filled area goes from 48.2% (mean over all free bins, ``3_5``) to 55.9%
(``5_1``), and its bins over 90% from 0.3% to 14.3%.

The 8,051 buffers of ``repair_design`` (1,540 slew, 485 fanout and 65 capacitance violations; 737 s), traced
back to the nets of the global placement that they split (``scripts/analysis/repair_buffers_trace.tcl``):

.. list-table::
   :header-rows: 1

   * - nets
     - buffers
     - what they are
   * - ``scan_en`` (6,276 loads, 3,231 um across)
     - 1,685 (21%)
     - the scan enable, joined to every flop by the stitcher after global placement, so the placer never saw it
   * - 6 reset nets (``fclk_domain_rst_n`` 3,117 loads, ``lclk_domain_rst_n``, ``lclk_hub_rst_n`` and three more)
     - 1,089 (14%)
     - the synchronized resets
   * - 481 nets of 9 to 314 loads
     - 3,216 (40%)
     - read pointers and entry selects of the flop queues (``u_ordering_unit.np_read[2]`` 314 loads,
       ``u_probe_collector.c0_tag[2]`` 305, ``u_nonposted_cmd_fifo.read_bin[2]`` 238) and their decoded enables
       (``_05783_`` and three more at 244 to 246 loads): the kit's fanout limit of 8 makes each a buffer tree
   * - 952 nets of at most 8 loads
     - 2,061 (26%)
     - long wires, 601 um across on average

So the buffers that sit beside the queues' flops and the tree that clocks them are what fill those bins, and they
fill them because the placer packed the flops to 0.60 and left the spare room elsewhere.

Where the buffering belongs: 61% of the buffers serve the scan enable, the resets and the queues' selects, whose
loads are the flops themselves. Synthesis cannot place them better than the repair does, since it does not know
where the flops are. What the placement lacks is room beside the flops for what comes later. The cheapest form of
that is a lower target density, so that global placement spreads the flops over the whole free core (run ``p2``).
Timing-driven global placement, which runs repair inside the placer, would see the buffers; at 737 s for one
repair here it would add most of an hour to each run, and was not tried.

.. list-table::
   :header-rows: 1

   * - at global route (``5_1``)
     - ``base``
     - ``p1`` (density 0.60, spares)
     - ``p2`` (density 0.50, spares)
   * - empty bins (under 5%)
     - 16.5%
     - 15.6%
     - 8.2%
   * - mean of the filled bins
     - 66.9%
     - 67.3%
     - 62.5%
   * - bins over 80% / over 90%
     - 26.4% / 14.3%
     - 28.1% / 15.2%
     - 16.8% / 6.9%
   * - setup at slow, fclk / lclk (ns)
     - +0.007 / +1.145
     - +0.119 / +1.232
     - -0.000 / +0.849
   * - hold at fast, fclk / lclk (ns)
     - +0.084 / +0.039
     - +0.059 / +0.060
     - +0.078 / +0.070
   * - cell area (um2, design area with macros)
     - 1,571,471
     - 1,586,866
     - 1,595,666
   * - global-route overflow
     - 0
     - 0
     - 0

``p2`` halves the bins over 90%, and the north-west quarter fills. But setup at slow falls to zero on global
routes, 0.12 ns under ``p1`` with the same spares, where the release flow's routed setup has been 0.15 to 0.2 ns
over its global-route figure; and the macro clock taps, chosen on a placement that the tree stage no longer
resembled, left ``u_posted_buf.u_ram_hi/A_CLK`` at +0.303 ns against its -0.20 ns intent on the stage's final
global routes (503 ps off; 595 ps from its aim at the last tap round), with the south band's lclk pins at no
offset up to +0.298 ns. The density change is not taken into release 1.3: closing those
would take routed runs that this release does not have time for. The cause stands as found above, and
``PLACE_DENSITY`` stays at 0.60. The spare groups stand in the space that this placement leaves: each takes the
emptiest logic site within 40 um of its place (``flow/spares.tcl``).

Spare cells
-----------

``flow/spares.tcl`` makes the groups after global placement and scan stitching. In ``p1`` (and in release 1.3,
whose placement is the same) it placed 61 groups, 49 with their flops on fclk and 12 on lclk: 793 cells and
14,056 um2, 2.1% of the cells and 1.8% of the cell area at global route. Every logic site (10 um samples) lies
within 143 um of a group. The groups stand one to each 184 x 180 um cell of a grid that holds a tenth or more of
logic sites, and where a site was still beyond 150 um, one more group stands there. After legalization no group's
cell stands more than 55 um from its group's centre (``p1``, global route).

The spare flops stay out of the scan chains. The scan shift check (``scripts/scan_shift_sim``) sets aside a flop
only if it is named ``spare_N_flop_M``, its D, SCD, SCE and RESET_B are tied low and its outputs are open; any
other flop off the chains fails it, as ``make scan-shift-spare-bad`` shows (one spare's SCE joined to
``scan_en``: "1 scan flops on no chain", SCAN SHIFT FAIL). On ``p1``'s global-route netlist the check passed
with 6,274 flops on the chains and 122 spare flops set aside.

The last macro clock offset
---------------------------

``u_response_buf.u_ram_lo/A_CLK`` (intent -0.85 ns) lies at the north row's west end; the fclk mux stands at the
east edge (2010, 662 um), 2.1 mm away along the path. On ``base``'s tree (placement estimates, slow;
``scripts/analysis/clock_path_trace.tcl``), its chain ran:

.. list-table::
   :header-rows: 1

   * - cell
     - net length (um)
     - arrival at its output (ns)
   * - ``u_fclk_mux.u_cell`` (mux2_2)
     - 222
     - 0.267
   * - ``wire13177`` (buf_8, the tree's first buffer and the chain's tap)
     - 508
     - 0.504
   * - six repeaters (buf_8), every 266 um
     - 263 to 273 each
     - 0.701, 0.857, 1.013, 1.169, 1.327, 1.483
   * - ``macro_clock_buffer_1`` (buf_8)
     - 47
     - 1.621

So the chain already started at the tree's first buffer, 0.24 ns after the mux. Each 266 um stage cost 156 ps,
0.59 ns/mm, of which the wire (2.5 ohm/um and 0.16 fF/um at slow in the estimate, about 660 ohm and 43 fF a
stage) is 15 to 20 ps: the repeaters' own delay binds, not the wire.

The branch replaces the chain for a pin that no chain can bring within 250 ps of its aim (placement estimates,
chain base 0.15 ns). The estimate before building it: a buf_16 has about 100 ps of its own delay at slow; with
the estimate's thin-metal wire, the step of least delay per length is sqrt(2 x 100 ps / rc) = 700 um, and at
double width the wire's resistance halves. At 600 um a stage should cost about 170 ps, 0.28 ns/mm. From the mux
(0.27 ns) and a first repeater beside it (0.1 ns), four stages and the pin's own buffer give about 1.15 ns at the
pin on placement estimates, against the 1.21 ns that the tap aims at.

.. list-table::
   :header-rows: 1

   * - run
     - tap
     - cells
     - on placement, tree stage
     - on global routes (last tap round)
   * - ``base`` (chain)
     - ``net13176`` (first buffer)
     - 6 buf_8 + buf_8
     - +409 ps from the aim (offset -0.591 ns)
     - (release 1.2 rc11: +324 ps)
   * - ``o1`` (branch)
     - ``net13176``
     - 4 buf_16 + buf_8
     - +238 ps (-0.762 ns)
     - -79 ps (-1.079 ns)
   * - ``o2`` (branch)
     - ``fclk_tree`` (the mux) on placement, ``net13176`` on global routes
     - 4 buf_16 + buf_8
     - +110 ps (-0.890 ns)
     - -26 ps (-1.026 ns)

The aim is the intent scaled by 1/0.85 (-1.0 ns here), since global routes read the register trees slower than the
routed extraction. On ``o1``'s placement estimates a branch stage of about 460 um cost 180 to 200 ps, not 170: the
estimate takes no account of the double width. On global routes, which put the long wires on Metal4 and Metal5,
the branch came 80 ps early of its aim, so the last tap round moved it later. On ``o2``'s final global routes the
pin stands at -0.912 ns against -0.85 ns (62 ps early; +88 ps from the scaled aim), and the tag table at -1.224
ns (its aim -1.235). Global routes read every offset larger than the routed extraction does, so these are no
sign-off figures: the release run gives those.

These runs gave the branch's wires double width and double spacing. The first release candidate with it (rc12,
``runs/release_1_3.rst``) came out of the routed ECO with three of the branch's four rule-bearing nets open at
their cells' Metal1 pins and six minimum-area faults on them, so the rule now doubles the spacing alone, as the
tree's own rule does; the branch then loses the halved resistance, about 10 ps a stage by the estimate.

The flow's global router cannot confine one net to Metal4 and Metal5 (the global router's layer range is one for all
clock nets), so the branch's wires take the rule's width and spacing on whatever layers the router gives them.
