Repair after the tree, at global route and after routing
========================================================

Runs ``base_noinc`` and ``base_grt`` on RTL d2d3045, flow variant ``base`` at commits dcb6b9c and b41d1a3. Both
took the fixes found by the first pass (``base_full1``): a 0.6 ns transition limit in the flow SDC, setup repair on
the placed netlist (``flow/place_opt.tcl``), ``repair_design`` ahead of ``repair_timing`` after the tree, Metal5
stripes centred on their rails, and the offset buffers on the supplies.

Placement and the tree
----------------------

The placed design read -5.24 ns at slow before the transition limit, with buffers of drive 1 carrying 0.2 pF at
1.3 ns slews. With the limit and the placed repair, placement closes, and so does the tree.

.. list-table::
   :header-rows: 1

   * - stage (slow setup, fast hold)
     - fclk setup (ns)
     - lclk setup (ns)
     - hold (ns)
   * - 3_place, before the transition limit
     - -5.243
     - +0.120
     - -0.242 (ideal clocks)
   * - 3_place
     - +0.119
     - +2.832
     - -0.236 (ideal clocks)
   * - 4_cts, after repair
     - +0.026
     - +2.756
     - +0.042

The tree hung every macro clock pin within 60 ps of its -0.6 ns offset at placement parasitics (FLW-0932), with 552
hold buffers.

Global route and routing
------------------------

``base_noinc`` skipped the repair at global route. Global routing read fclk at -0.894 ns with 2.4 ns slews on
detoured nets, and after routing the flow's own extraction read -2.630 ns on the SEC-DED syndrome of the request
generator:

::

    1    0.209    2.650    2.097   10.656 ^ _27869_/Y (sg13g2_xnor2_1)

``base_grt`` repaired slew, setup and hold again at global route (132 buffers, 133 hold buffers, three minutes).
Global route then read +0.050 ns and +0.100 ns of hold. Routing had no overflow and no marker. After routing, the
flow's extraction read -0.542 ns on two syndrome endpoints, and the whole sign-off run (``build/signoff/full2``)
read -0.966 ns on 31 endpoints at slow, with hold met at every corner.

.. list-table::
   :header-rows: 1

   * - run, view
     - fclk setup, slow (ns)
     - hold, fast (ns)
   * - base_noinc, flow extraction
     - -2.630
     - -0.293
   * - base_grt, global route
     - +0.050
     - +0.056
   * - base_grt, flow extraction
     - -0.542
     - +0.014
   * - base_grt, sign-off
     - -0.966 (31 endpoints)
     - met

Two causes remain. First, the platform's RC settings give each via 2 ohm, a tenth of the technology LEF's 20 ohm,
and the saved database carries that figure into the flow's own extraction. Sign-off extracts with the LEF's
figures, and every clock buffer stage reads 30 to 40% slower there (fclk register arrival 2.49 ns in sign-off
against 1.42 ns in the flow). Second, global-route parasitics miss the final wires' detours, which left 17 SRAM
inputs over their slew limit (1.13 ns against 0.595 ns at slow) and 9 SRAM outputs over 64 fF.

Sign-off also failed ``port_buffers`` on ``scan_out[1]``, which the stitched chain drove straight from a register.

Fixes
-----

- ``flow/set_rc.tcl`` replaces the platform's via resistances with the LEF's, for every estimate and extraction.
- ``flow/eco.tcl``, sourced after detailed routing, extracts the routed design, repairs slew, capacitance, setup and
  hold, and routes again.
- ``flow/dft.tcl`` puts a buffer at every ``scan_out`` port.

A first ECO that kept the untouched wires stopped in the router:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 726.18) end=(0.96, 726.6), layer Metal3 on net link_tx_poison

The wires are orthogonal. The router misreads a saved wire that turns at a point with an extension. The ECO
therefore removes every signal wire and routes the whole design again along the guides, which doubles the routing
time.

Correction: the cause of DRT-1010 and of the minimum-area faults
----------------------------------------------------------------

The reading above was wrong on both counts. ``extract_parasitics`` calls ``odb::orderWires`` on the whole block
and rewrites every routed wire in the database: it joins the router's two-point paths into long paths and drops
every RECT patch, which are the router's minimum-area patches. The router, reading a wire back, looks for a change
of direction only when the next point has no extension, so a rewritten wire that turns into an extended end point
reads as a diagonal. ``link_tx_poison`` after one extraction is one path ending ``(960 726600) (960 726180) (480
726180 ext)``, which is the diagonal of the error. Counted on a copy of ``base_grt/5_2_route.odb`` (its first
routing):

.. list-table::
   :header-rows: 1

   * - wires
     - RECT patches
     - nets the router misreads
     - Metal2 / Metal3 / Metal4 shapes under 0.144 um2
   * - as routed
     - 58,104
     - 0
     - 167 / 0 / 0 (wire ends at SRAM pin edges, which the deck passes)
   * - after one ``extract_parasitics``
     - 0
     - 1,692 (1,656 on SRAM pins, 36 on ports)
     - 26,366 / 5,674 / 2,293

The deck counted 26,666 / 5,697 / 2,266 on ``base``. The old ``flow/eco.tcl`` extracted after its second routing,
just before the fill stage saved the database, so the patches were lost there and not in the router or the
stream-out: 400 patches drawn at random from ``base_grt/6_final.def`` are all in its GDS. The port pin is on its
track and of minimum area, and a longer pin (1.44 um, tried on a copy) made the same jog and the same misreading.

``flow/eco_wires.tcl`` keeps a copy of every wire across extraction and restores it, and ``flow/eco.tcl`` reroutes
only the nets whose pins or cells changed. On copies of ``base_grt/5_2_route.odb`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - repair
     - nets rerouted
     - router markers
     - time (s)
     - setup / hold after (ns)
     - patches kept
   * - whole reroute (old)
     - all
     - 0
     - 1,752
     - -1.094 / -0.185
     - 0
   * - changed nets, first pass
     - 915 (394 cells)
     - 0
     - 1,306
     - +0.152 / +0.095
     - 57,745
   * - changed nets, second pass
     - 81 (32 cells)
     - 0
     - 984
     - +0.099 / +0.100
     - 57,778

The repair timed the nets it changed on placement estimates, because ``read_spef`` gives the resizer no parasitics
source of its own. The router's misreading remains in OpenROAD 26Q2; ``iocb_extract`` works around it.
