First pass to GDS on the pipelined RTL
======================================

Run ``base_full1``: ``make synth floorplan place cts``, then ``make final``, on RTL e54719d, flow variant ``base``.

The earlier database stopped at detailed routing, because the router no longer takes layer arguments:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``DETAILED_ROUTE_ARGS`` now holds only the report options. The layers come from ``set_routing_layers`` in
``flow/fastroute.tcl``, which the floorplan step stores in the database, so that routing stays on Metal2 to Metal5.

Timing after the tree and its repair (``flow/post_cts.tcl``), from 4_cts.odb with placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - func, slow
     - fclk
     - -1.377 / -20.8 (33 endpoints)
     - +0.102
   * - func, slow
     - lclk
     - +0.400
     - +0.239
   * - func, fast
     - fclk
     - +0.996
     - +0.032
   * - func, fast
     - lclk
     - +2.967
     - +0.068
   * - shift, slow and fast
     - scan_clk
     - +23.3
     - +0.078 (fast)

Repair took fclk from -6.289 ns to -1.023 ns by the flow's own count (flow constraints) and inserted 788 hold buffers
(1.84% of the standard-cell area, limit 8%). The paths left are the AHB read data (``u_ahb_regs.ahb_hrdata``) and
the ordering unit's posted head.

Global routing had no overflow, and antenna repair at global route went from 172 violations to none. The detailed
router converged without help: 134 markers after the first pass, 9, 7, then 0, in 16 minutes on 8 threads. No antenna
violation was left after it.

The tree's offsets, by ``make skew-schedule`` on 4_cts.odb: every fclk macro pin within 100 ps of its -0.6 ns intent,
but two lclk pins of the far east macros missed the 150 ps tolerance (``u_posted_buf.u_ram_ext/A_CLK`` -0.366 ns,
``u_nonposted_buf.u_ram_ext/A_CLK`` -0.373 ns). Both hang on four repeaters, the longest chains. Skew at the registers
was 0.391 ns (fclk) and 0.422 ns (lclk), insertion 2.402 and 2.368 ns at the slow corner.

The whole sign-off run on 6_final (``build/signoff/full1``) showed what the placement parasitics hid. Setup at the
slow corner is -6.501 ns on 224 endpoints, with 290 pins over their slew limit and 89 over 300 fF, because the flow
runs no repair_design after the tree and the long nets were never rebuffered. Hold misses by 23 to 74 ps on the
tag RAM's data inputs. The 67 buffers that hang the macro clock pins have no supply connection, which fails grid and
stops ir, and the grid has one VDD to VSS short on Metal5 at (29.680, 241.765) um. Every failure is listed in
``signoff/pending``.

Not checked in this pass: the offsets on the routed database, and the own checks on 6_final (scan shift,
four-state, utilization). DRC, LVS, mutants and the remaining checks were still running when this record was written.
