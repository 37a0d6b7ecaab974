Release 1.2 run (rc11)
======================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit cabf66d, at 8 threads, started 14:46 and
ended 16:20 (94 minutes: flow to GDS 67, of which global route 14, detailed route 17 and the ECO 25; ``signoff run``
about 25, its DRC deck 24 minutes while the CI run shared the machine; the own checks 2). Nothing touched the clone
until the run ended; ``make clock-tree``, ``make views-doc`` and the pictures were run in it afterwards.

Release 1.2 is cabf66d. Sign-off passed, but it is not signed off as the release asks: the project's skew check
misses one macro clock offset, and that item is in signoff/pending.

Verdict
-------

::

    SIGNOFF PASS issoire_iocb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``make own-checks`` within the run):

- four-state reset PASS, scan shift PASS (8 chains), hold-buffer share PASS (2.60%, 1235 cells), starting
  utilization and current density PASS (53.5%).
- skew schedule FAIL on one item: ``u_response_buf.u_ram_lo/A_CLK`` is 196 ps late of its -0.85 ns intent at slow
  (0.654 ns early); typical and fast are within, and the other 11 scheduled offsets are within 150 ps at every corner. Skew
  passes in both domains at every corner: fclk / lclk 0.559 / 0.496 ns at slow, 0.338 / 0.328 typical, 0.228 /
  0.243 fast (doc/skew_schedule.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - rc9 (66077d9)
     - release 1.2 (rc11)
   * - sign-off
     - FAIL (electrical)
     - FAIL (netlist name clash)
     - PASS, 29 checks
   * - setup, func slow / typ / fast (ns)
     - +0.019 / +1.184 / +1.842
     - +0.191 / +1.285 / +1.904
     - +0.173 / +1.278 / +1.903
   * - hold, func fast / shift fast (ns)
     - +0.096 / +0.079
     - +0.077 / +0.031
     - +0.077 / +0.024
   * - SRAM pins over their slew limit
     - 1 (0.883 ns)
     - 0
     - 0
   * - skew, fclk / lclk at slow (ns)
     - 0.593 / 0.655
     - 0.575 / 0.611
     - 0.559 / 0.496
   * - offsets within 150 ps of intent
     - 12 of 12
     - not read (netlist)
     - 11 of 12 at slow, 12 of 12 typical and fast
   * - insertion, fclk / lclk at slow (ns)
     - 2.472 / 2.585
     - 2.362 / 2.462
     - 2.396 / 2.342
   * - clock-pin slew, worst at typical (ps)
     - 68.3
     - pass
     - 67.4 (fclk), 66.6 (lclk)
   * - port registers from the mean at slow (ps)
     - 242 / 180
     - pass
     - 204 / 276
   * - cell area (um2), utilization routed
     - 779,403, 61.9%
     - 775,275, 61.8%
     - 774,863, 61.8%
   * - IR drop, power
     - 0.10%, 56.6 mW
     - not run
     - 0.12%, 56.0 mW
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20 (mutant 17 equivalent, doc/verification.rst)
   * - DRC, router markers, LVS, antenna
     - clean
     - not all run
     - clean

ECO changes by kind
-------------------

On the routed extraction before the ECO, setup at slow was +0.213 ns and hold -0.135 ns (the flow's extraction at
sign-off's scale); after it, +0.218 and +0.077 ns. It added 237 cells (218 hold buffers, 11 wire repeaters and 1
slew buffer from design repair, 5 limit buffers, 2 antenna diodes), resized 42 (16 macro-chain cells, 10 leaf-trim
steps on 9 leaves, the rest by repair), moved 16 and routed 557 nets again. The routed-limit pass found five nets
over 90% of a limit: ``u_nonposted_buf.u_ram_ext/B_ADDR[4]`` (driven by the hold delay cell ``hold14633``, as in
release 1.1), three tag-table data inputs and one register input; each got an ``sg13g2_buf_8`` beside its driver,
and the next round found none. Antenna repair ran after each routing of changed nets; sign-off found no antenna fault.

Clocks
------

``runs/release_1_2_clock_trees.rst`` holds the tree report per corner and the slow corner's earliest and latest
sinks. The gate of ``u_link_ingress.first_be`` is cloned for the two registers above the non-posted row, sits in the
channel beside its eight, and took its clock from an earlier node on global routes (2.623 ns to an expected 2.270
ns); lclk's registers span 1.846 to 2.342 ns at slow (0.496 ns, against 0.655 ns in release 1.1). The four
south-band SRAM read clocks on the fclk tree moved to an earlier node on global routes; fclk's registers span 1.836
to 2.350 ns and the sinks with the macro pins 0.559 ns. The leaf trim moved fclk's earliest sink from 1.821 to 1.839
ns on the flow's extraction, and lclk's from 1.841 to 1.846 ns; nine leaves changed in all.

``u_response_buf.u_ram_lo/A_CLK`` stands about 1.8 mm from the fclk root at the far end of the north row. Its chain
of six repeaters from the earliest tap node came out 324 ps late of its scaled intent on the final global routes
and 293 ps late on the routed extraction, and resizing every chain cell to ``sg13g2_buf_16`` brought it to 189 ps
(196 ps on sign-off's extraction). A chain with a repeater every 500 um instead of 300 um was written but not run
before the release; the item is in signoff/pending.

Placement
---------

``runs/density.png`` is the final database's cell density. It is still clumped: large groups of 20 um bins at 90
to 100% in the middle band and along the south edge of the core, beside an almost empty strip west of the tag table
and under the north row. Release 1.2 changed no placement setting: the clone and the ECO added cells beside the
placed ones and moved none. A change to the placement density or to the channel's regions remains to be judged at
placement and global route.

``make views-doc`` ran on this database: doc/integration.rst and the hand-off views are from it, and
doc/skew_schedule.rst is from the run's own checks.

Correction of the offset counts
-------------------------------

This record, the README and the pending list first gave the scheduled offsets as 12 of 13 at slow and 13 of 13
at typical and fast. The schedule's table (doc/skew_schedule.rst, run rc11) holds 12 pins with a non-zero intent
(6 on fclk, 6 on lclk) and 7 at no offset, which count in the skew. At slow 11 of the 12 pass; at typical and
fast all 12 do. The counts above are corrected, as are the release 1.1 and r9 columns (12 scheduled pins since
commit 88b9a17; release 1.0 still had 13).
