Run rc9: gate clones, macro-leaf retaps and the routed-limit ECO
================================================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 66077d9, at 8 threads, started 13:12 and
ended 14:31 (79 minutes; flow 57, of which the ECO took 19). Nothing touched the clone during the run.

Verdict
-------

::

    SIGNOFF FAIL issoire_iocb (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, parasitics
    error run: yosys exited with 1: final.v:89099: ERROR: Cannot add cell `\clock_gate_clone_0' because a signal
          with the same name was already created at final.v:29480
    fail slow_1p08V_125C: 1 of 37660 loaded nets have no or partial parasitics: clock_gate_clone_0

The clone of ``_30304_`` and its output net were both named ``clock_gate_clone_0``, so the final netlist declares a
wire and a cell of one name. Every check that reads the netlist stopped there (and the own scan-shift and
current-density checks with them). cabf66d names the net ``clock_gate_clone_net_0``. The checks that do not read the
netlist are taken from this run as a step, not as a release:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - rc8 (d307aa6)
     - rc9 (66077d9)
   * - setup, func slow / typ / fast (ns)
     - +0.019 / +1.184 / +1.842
     - +0.003 / +1.176 / +1.836
     - +0.191 / +1.285 / +1.904
   * - hold, func fast / shift fast (ns)
     - +0.096 / +0.079
     - +0.065 / +0.065
     - +0.077 / +0.031
   * - electrical (SRAM pin slew)
     - fail, 0.883 ns
     - fail, 0.788 ns
     - pass (19 of 19 items)
   * - antenna
     - pass
     - fail (1 net)
     - pass
   * - clocks check
     - pass
     - pass
     - pass
   * - skew, fclk / lclk at slow (ns)
     - 0.593 / 0.655
     - 0.615 / 0.667
     - 0.575 / 0.611
   * - skew at typical, fast (ns)
     - 0.365 / 0.406, 0.250 / 0.264
     - 0.377 / 0.412, 0.257 / 0.269
     - 0.364 / 0.375, 0.256 / 0.245
   * - ECO: cells added, resized, nets routed again
     - not recorded
     - 583 changed cells (282 SRAM-pin buffers), 1117 nets
     - 192 added (174 hold, 2 limit buffers, 16 by design repair), 65 resized, 496 nets
   * - hold-buffer share, cell area (um2)
     - 2.78%, 779,403
     - 2.76%, 783,612
     - 2.58%, 775,275

ECO
---

On the routed extraction before the ECO, setup at slow was +0.275 ns and hold -0.033 ns (flow's view); after it,
+0.222 and +0.095 ns. The leaf trim resized 29 leaf drivers in 55 steps, the routed-limit pass found two nets over
90% of a limit (two tag-table data inputs), buffered them and found none in the next round. Sign-off found no SRAM
pin over its slew limit at any corner, and setup at slow rose from +0.019 to +0.191 ns with the blanket buffering
gone.

Clocks
------

The four south-band SRAM read clocks left on the fclk tree moved to an earlier node on global routes (net13210,
2.569 ns to an expected 2.306 ns) and came 0.05 to 0.28 ns after the fclk mean at slow on sign-off's extraction,
against 0.31 to 0.40 ns in rc8; fclk's skew passes at 0.575 ns. The clone put ``_30304_`` in the channel beside
its eight ``first_be`` registers, but the gate still took its clock from a last-level leaf above the non-posted row
through the east slot (``clkbuf_leaf_7_lclk_tree`` at (1458, 465) um, a crossing buffer at (1524, 287) um), three
stages and about 600 um more than any other gate, and ``first_be`` stayed the latest lclk sink, 0.35 ns after the
mean on the flow's extraction. d1f766b lets a clock gate whose registers come late move its clock input to an
earlier node on global routes as a late leaf does: on the same database (dev run g1) the gate moved from 2.623 ns
to an expected 2.270 ns and the lclk spread on global routes fell from 0.585 to 0.527 ns.
