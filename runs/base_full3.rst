Second pass to GDS with the routed-design repair
=================================================

Run ``base_full3``: ``make final`` on a clean build folder at commit 6d218a7 (RTL d2d3045), then the whole sign-off run
``build/signoff/full3``. The flow now extracts with the LEF's via resistances, repairs after routing
(``flow/eco.tcl``, then sourced at the end of the routing session), keeps the Metal5 stripes between rails, buffers
the scan ports and gives registers on trunk clock nets a buffer of their own (68 of them).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - fclk setup, slow (ns)
     - lclk setup, slow (ns)
     - hold, fast (ns)
   * - 3_place (ideal clocks)
     - +0.030
     - +2.845
     - -0.233
   * - 4_cts
     - +0.047
     - +2.768
     - +0.058
   * - 5_1_grt
     - +0.047
     - +2.296
     - -0.011
   * - routed, before the repair (flow extraction)
     - -0.381
     - 
     - -0.311
   * - routed, after the repair and the second routing
     - -0.170
     - +2.521
     - +0.065
   * - sign-off
     - -0.565 (6 endpoints, TNS -1.425)
     - met
     - +0.080

The routed repair added 24 buffers for slew and fanout, resized 3 cells for setup and added 150 hold buffers on the
SRAM data inputs, whose hold the LEF's via resistance moved by 0.3 ns. Global routing had no overflow, and the first
detailed routing and three rounds of antenna repair ended with no marker.

What the sign-off run found
---------------------------

- Setup at slow, -0.565 ns on six syndrome endpoints of the request generator. The SEC-DED tree sits in the channel
  between the posted and non-posted rows, where the read data leaves the SRAMs, and ``s3_syndrome`` lies above the
  non-posted row with its loads. A net between them must leave the channel at its east end, since the macros block
  Metal1 to Metal4 and Metal5 runs east-west. The detour takes five repeaters and 1.26 ns, and the capture clock is
  0.48 ns earlier than the launch clock.
- Routing: 7454 Metal2, 1659 Metal3 and 673 Metal4 minimum-area faults and 4 Metal2 spacing faults, and the kit's
  deck agrees (26,652 M2.d, 5686 M3.d, 2254 M4.d, 3 M2.b, 1 M2.a). The first routing of ``base_grt`` had none. They
  come from the second ``detailed_route`` in the routing session, after the repair had removed every wire through
  the database; the router kept its own copy of the old routes. The repair moves to a session of its own ahead of the
  filler cells (``PRE_FILLCELL_TCL``).
- Electrical: eight SRAM control and address inputs over their slew limit (worst ``u_nonposted_buf.u_ram_lo/B_MEN``
  1.515 ns against 0.595 ns at slow) and four SRAM outputs over 64 fF (worst 80 fF).
- Clocks: eight clock pins over 150 ps of slew at typical (worst 437 ps at ``u_link_ingress.first_be[5]``), and one
  link port register 0.524 ns from the lclk mean (limit 0.5 ns).

Passed in this run: placement, antenna, grid, IR drop (0.15%), power (54.3 mW on the workload), crossings,
structure, equivalence, the RTL comparison, LVS, gate-level simulation, corners, parasitics, constraints and hold in
every mode and corner.

Repair in the filler stage (base_full4)
---------------------------------------

Run ``base_full4`` routed again from the same ``5_1_grt.odb`` with ``flow/eco.tcl`` moved to ``PRE_FILLCELL_TCL``,
so that the repair and the second routing run in a session of their own, as a clean ``make`` now does. The repair
started from the same -0.381 ns and -0.311 ns and ended at -0.065 ns setup and +0.076 ns hold in the flow. The whole
sign-off run ``build/signoff/full4`` read -0.450 ns at slow on six syndrome endpoints (TNS -1.28 ns), with hold met
everywhere.

The minimum-area faults did not go away: 7450 on Metal2, 1669 on Metal3 and 666 on Metal4, and 8 Metal2 spacing
faults. A repaired copy of ``base_full3`` routed the same way (``eco2``) gave 7454, 1663 and 665, so the second
routing itself makes them, in either session. In the database, a faulty net such as ``_00056_`` ends its wire with
patch rectangles after the via landing at (594.24, 875.28) um, where the first routing had laid plain paths; the
faults sit on those landings. The cause in the router is not yet found. The electrical, clock-slew and port-skew
misses are the same as in ``base_full3``.
