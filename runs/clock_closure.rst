Clock closure
=============

Release 1.0 failed on its clock trees alone: four register clock pins over 150 ps at typical, skew of 0.712 ns
(fclk) and 0.658 ns (lclk) at slow against 0.6 ns, and four macro clock offsets 152 to 245 ps later than intent.
This record gives the diagnosis, the fixes and the trials that led to them.

Diagnosis
---------

Run ``r7`` is the release flow (commit 570aae4's scripts) built again on this machine. Its routed database before
the ECO (``5_2_route.odb``), extracted with the flow's own deck at sign-off's slow wire scale, gives the same skew
as the release: 0.717 ns on fclk and 0.659 ns on lclk. ``runs/r7_clock_sinks.rst`` lists the 20 earliest and 20
latest register sinks of each domain with their cells from the mux, leaf driver, leaf wire and slew, and the
arrivals by level. The spread has four causes, all in the tree's structure rather than in wire resistance, which
is why the skew grows with the corner in step with the mean arrival.

- **Levels.** fclk registers sit 12 to 17 buffers below the mux and lclk registers 10 to 13. At slow each level
  costs 0.10 to 0.15 ns.
- **Clock gates.** The tree builder counts a clock gate as one level, but ``sg13g2_slgcp_1`` is about 0.16 ns
  slower than the buffer it replaces. At level 14 the ungated fclk registers average 2.080 ns and the gated ones
  2.244 ns.
- **Trunk registers.** Registers that no cluster took hang straight on upper nets of the H-tree, up to 995 um from
  the driver. They are the earliest sinks (1.819 ns on fclk, 1.583 ns on lclk) and carry the slowest edges (205 ps
  at slow on ``u_link_ingress.first_be``).
- **Row crossings.** Channel registers between the two south macro rows are fed from nodes above the non-posted
  row. Their wires run round through a slot, and the wire repair strings buffers along them: the 16 latest fclk
  sinks are ``u_request_gen`` words in the channel at 17 levels (2.536 ns).

``-balance_levels`` (trial ``tA`` on r7's placement) is obsolete in this OpenROAD (CTS-0132) and gave an identical
tree, so level balancing inside the builder is not available.

Fixes
-----

All of the tree fixes run in ``flow/clock_balance.tcl``, the global-route stage's first hook, on global routes at
sign-off's wire scale, before the stage's own routing and repair.

0. Before the tree is built, a clock gate whose registers' centre is across a macro row or over 200 um away is
   moved to that centre (``flow/cts.tcl``, after run r9). The tree stage's database shows no gate moved (``rc7``).
1. Each clock net that crosses a macro row gets a buffer in the gap on its loads' side (23 nets in trial ``tG``).
2. Trunk registers and registers over 150 um from their driver get a local buffer, shared within 60 um (383).
3. Leaves more than 0.25 ns later than their domain's median move their driver's input to an earlier node of the
   same gate's tree, through repeaters that follow the gaps in the macro rows. Only the tree's own
   ``buf_8``/``buf_16`` nodes take a tap: a clock gate's output slowed its whole branch by 0.3 ns with one more
   load (trial ``tC``), and nodes that feed a macro chain are left alone.
4. Leaves below a 0.35 ns band get pad buffers of about 0.11 ns, placed as high in the tree as every leaf below a
   node needs them. Per-leaf padding took 1,907 pads (``tC``); the shared placement takes about 200.
5. ``flow/clock_offsets.tcl`` taps the macro clock pins again on the same global routes. Global routes read the
   register trees about 15% slower than the routed extraction (r8: fclk mean 2.330 ns against 1.975 ns) and the
   short chains less so, so the intent is taken 1/0.85 larger there.
6. After the stage's own repair, ``flow/clock_floor.tcl`` pads every leaf more than 0.45 ns under its domain's
   latest sink, macro clock pins on the tree included.
7. The routed ECO (``flow/eco.tcl``) resizes the cells of a macro chain one at a time while its pin is more than
   50 ps from intent at slow, and buffers any register clock pin over 150 ps at slow.

The intent table (``scripts/skew_intent.csv``) is derived again from r7's slacks on both sides of each pin at slow
and fast (``make offset-slacks``). Eight pins need no offset. The tag table's port is held at -1.05 ns: capture
hold needs at least 0.89 ns of it, and every further picosecond moves setup slack from its inputs (4.661 ns with no
offset) to its read data (-0.095 ns with no offset), whose balance of -2.38 ns lies beyond the 1.2 ns bound.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result (slow)
   * - ``tA``
     - builder with ``-balance_levels``
     - identical tree (option obsolete)
   * - ``tB``
     - local buffers and per-leaf pads on r7's tree
     - global routes: fclk 2.335 to 2.865 ns (was 2.090 to 2.863), lclk 2.073 to 2.852 ns; no pin over 150 ps
   * - ``r8``
     - tB's balancing and the new intents, routed
     - flow extraction: skew 0.614 / 0.744 ns, 0 pins over 150 ps, three offsets 172 to 303 ps late
   * - ``tC``
     - late leaves retapped, per-leaf pads
     - 1,907 pads; two gated branches 0.3 ns late through taps on gate outputs
   * - ``tD``
     - shared pads, strong taps only
     - 180 pads; channel leaves and ``first_be`` still 0.6 to 0.8 ns late on global routes
   * - ``tG``
     - row-crossing buffers, chain nodes kept, offsets scaled
     - global routes: fclk spread 0.588 ns, lclk 0.714 ns; the stage's own routing and repair moved leaves after the
       band was set
   * - ``tH``, ``tI``
     - floor pads after the stage's repair
     - the floor works; a pad delay of 0 ps overflowed a count (tH), and the resizer stopped on EST-0104 after the
       floor's incremental routes (tI), so the ECO repairs the moved clocks
   * - ``r9`` (``runs/r9.rst``)
     - all of the above, clean sign-off run
     - signed off: skew 0.610 / 0.638 ns, 0 clock pins over 150 ps, 12 of 12 offsets within 150 ps at every corner;
       three SRAM pins over their slew limit
   * - release 1.1, ``r10`` (``runs/release_1_1.rst``)
     - the floor counts the macro pins left on the tree
     - signed off: skew 0.593 / 0.655 ns; fclk meets 0.6 ns at every corner, lclk misses at slow on
       ``u_link_ingress.first_be``
   * - ``rc7``, stopped at global route
     - clock gates moved to their registers' centre
     - the hook reported 51 gates moved, but the tree stage's database holds every clock gate where placement put
       it and the global-route results equal r10's. The cause was not found. The ``first_be`` gate also clocks two
       registers above the row, so the centre of its ten registers lies on the row's lower edge

What failed or went unchecked
-----------------------------

- The ECO of run ``r7`` (rebuilt release) ran with a first version of the clock-pin repair that compared slews in
  seconds against a limit in nanoseconds and buffered 2,401 clock pins. Only r7's routed database before the ECO is
  used here.
- Global routes and the routed extraction disagree by 10 to 15% on the register trees, so the band and the taps
  are set on an estimate that the ECO trim and the sign-off run must confirm.
