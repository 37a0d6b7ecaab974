Release 1.1 run (r10)
=====================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 3241a76, at 8 threads, started 08:41 and
ended 09:58 (77 minutes: flow to GDS about 52, ``signoff run`` about 23, the own checks 2). Its global-route stage
was running when the clone was fast-forwarded to d49857f, whose only change is ``flow/clock_floor.tcl``, read at the
end of that stage; the run is that of d49857f. The pending list was empty. A second clean run of 51b1a02 (clock
gates moved before the tree) gave the same global-route results and was stopped: its tree stage's database holds
every clock gate where placement put it, and the cause was not found.

Release 1.1 is d49857f, and it is not signed off.

Verdict
-------

::

    SIGNOFF FAIL issoire_iocb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_nonposted_buf.u_ram_ext/B_ADDR[4] 0.8831 ns (at most
         0.5952)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_nonposted_buf.u_ram_ext/B_ADDR[4] 0.5161 ns (at most 0.476)

The clocks check passed: the worst register clock pin is 68.3 ps at typical and every port register lies in its
window. Own checks: four-state reset, scan shift, hold-buffer share (2.78%, 1330 cells), starting utilization
(53.5%) and current density PASS. The skew schedule fails at slow on lclk only (0.655 ns); fclk is 0.593 ns, typical
and fast pass, and all 12 scheduled offsets are within 150 ps of their intent at every corner (doc/skew_schedule.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - r9
     - release 1.1 (r10)
   * - setup, func slow / typ / fast (ns)
     - +0.203 / +1.268 / +1.880
     - +0.178 / +1.272 / +1.891
     - +0.019 / +1.184 / +1.842
   * - hold, func fast / shift fast (ns)
     - +0.089 / +0.054
     - +0.095 / +0.072
     - +0.096 / +0.079
   * - clock-pin slew at typical (ps)
     - 196.5 (4 over)
     - 68.6 (0 over)
     - 68.3 (0 over)
   * - skew, fclk / lclk at slow (ns)
     - 0.712 / 0.658
     - 0.610 / 0.638
     - 0.593 / 0.655
   * - skew at typical, fast (ns)
     - 0.456 / 0.425, 0.313 / 0.307
     - 0.376 / 0.394, 0.258 / 0.259
     - 0.365 / 0.406, 0.250 / 0.264
   * - insertion, fclk / lclk at slow (ns)
     - 2.536 / 2.242
     - 2.488 / 2.567
     - 2.472 / 2.585
   * - offsets within 150 ps of intent
     - 9 of 13 at slow
     - 12 of 12, every corner
     - 12 of 12, every corner
   * - SRAM pins over their slew limit
     - 0
     - 3
     - 1 (0.883 ns against 0.595 ns)
   * - cell area (um2), utilization
     - 767,894, 61.5%
     - 779,432, 61.9%
     - 779,403, 61.9%
   * - IR drop, power
     - 0.11%, 55.0 mW
     - 0.10%, 56.6 mW
     - 0.10%, 56.6 mW
   * - mutants, all / control
     - 28 or 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, router markers, LVS, antenna
     - clean
     - clean
     - clean

Clock trees
-----------

``runs/release_1_1_clock_trees.rst`` holds the tree report of each corner: levels, worst sink slews, and the 20
earliest and 20 latest register sinks of each domain. At slow the fclk registers span 1.879 to 2.359 ns and the
south rows' macro pins left on the tree arrive up to 0.38 ns after the mean, now inside the skew limit. The lclk
registers span 1.930 to 2.585 ns: the eight ``u_link_ingress.first_be`` registers in the channel arrive 0.47 ns
after the mean, and without them lclk spreads 0.375 ns. On the final global routes the floor had held lclk to
0.45 ns; the routed wire round the non-posted row to that branch is 0.2 ns slower than its global route.
``runs/density.png`` maps the cell density of the final database, and ``runs/route.png`` shows its floorplan and
routed clock nets.

The ECO on the routed extraction trimmed the macro chains (26 cells resized; misses of up to 408 ps came within
150 ps) and found no register clock pin over 150 ps at slow. It buffered four SRAM pins over 0.5 ns, but the hold
repair of the same ECO added the delay cell that drives ``u_nonposted_buf.u_ram_ext/B_ADDR[4]`` from above the
non-posted row, and that net had no extracted wire when the slews were read. From d307aa6 the ECO also buffers any
SRAM pin whose driver stands across a macro row or over 300 um away (287 pins on r8's database); no clean sign-off
run of it is recorded here.

``make views`` ran on this database, and ``doc/integration.rst`` and ``doc/skew_schedule.rst`` are from it.
