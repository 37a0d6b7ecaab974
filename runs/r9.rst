Run r9: first clean run with the balanced trees
===============================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit afac1fa, at 8 threads, started 07:34 and
ended 08:53 (79 minutes: flow to GDS about 60, ``signoff run`` about 17, the own checks 2). While the run was in its
first stages the clone was fast-forwarded to 9496483. The two commits between change only
``flow/clock_floor.tcl``, which the run first reads at the end of its global-route stage, so the run is that of
9496483. The pending list was empty.

Verdict
-------

::

    SIGNOFF FAIL issoire_iocb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_nonposted_buf.u_ram_ext/B_ADDR[4] 0.7821 ns (at most
         0.5952), u_tag_ram.u_ram/A_DIN[53] 0.6083 ns (at most 0.5952)

The clocks check passed: no register clock pin is over 150 ps at typical (worst 68.6 ps), and the port registers
lie within 0.490 ns of the mean. Own checks: four-state reset, scan shift, hold-buffer share (2.79%, 1339 cells)
and starting utilization and current density PASS; skew schedule FAIL at slow only, by 10 ps on fclk and 38 ps on
lclk. Every one of the 13 scheduled offsets is within 150 ps of its intent at all three corners.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - r9
   * - setup, func slow / typ / fast (ns)
     - +0.203 / +1.268 / +1.880
     - +0.178 / +1.272 / +1.891
   * - hold, func fast / shift fast (ns)
     - +0.089 / +0.054
     - +0.095 / +0.072
   * - port registers from the mean, slow (ns)
     - 0.485
     - 0.490
   * - clock-pin slew at typical (ps)
     - 196.5 (4 over)
     - 68.6 (0 over)
   * - skew, fclk / lclk at slow (ns)
     - 0.712 / 0.658
     - 0.610 / 0.638
   * - skew at typical / fast (ns)
     - 0.456 / 0.425, 0.313 / 0.307
     - 0.376 / 0.394, 0.258 / 0.259
   * - insertion, fclk / lclk at slow (ns)
     - 2.536 / 2.242
     - 2.488 / 2.567
   * - offsets within 150 ps of intent
     - 9 of 13 at slow
     - 12 of 12 at every corner
   * - SRAM pins over their slew limit
     - 0
     - 3 (worst 0.782 ns against 0.595 ns)
   * - cell area (um2), utilization
     - 767,894, 61.5%
     - 779,432, 61.9%
   * - IR drop, power
     - 0.11%, 55.0 mW
     - 0.10%, 56.6 mW
   * - mutants, all / control
     - 28 or 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, router markers
     - 0, 0
     - 0, 0

Clock trees
-----------

From ``make clock-tree`` on the run's database and sign-off's parasitics (``scripts/clock_tree_report.tcl``):

::

    fclk slow: levels 10-14, worst slew  91.3 ps, arrival 1.879/2.087/2.359 ns, port registers within 243 ps
    lclk slow: levels 11-15, worst slew 107.3 ps, arrival 1.929/2.114/2.567 ns, port registers within 180 ps
    fclk typ:  levels 10-14, worst slew  58.5 ps, arrival 1.187/1.322/1.491 ns
    lclk typ:  levels 11-15, worst slew  68.6 ps, arrival 1.221/1.334/1.614 ns
    fclk fast: levels 10-14, worst slew  39.8 ps, arrival 0.792/0.890/1.020 ns
    lclk fast: levels 11-15, worst slew  46.8 ps, arrival 0.822/0.899/1.080 ns

Registers of fclk now spread 0.480 ns at slow (0.717 ns in r7). The fclk skew is set by the macro clock pins left
on the tree: the south rows' B_CLK pins arrive 0.40 ns after the mean, later than any register. The lclk skew is set
by the eight ``u_link_ingress.first_be`` registers (2.550 to 2.567 ns), whose clock gate stood above the non-posted
row while they sit in the channel. Without them lclk registers spread 0.376 ns.

Causes and fixes
----------------

- SRAM slew: the hold repair placed delay cell ``hold14637`` above the non-posted row, driving
  ``u_nonposted_buf.u_ram_ext/B_ADDR[4]`` on the row's lower edge through a gap. The ECO now gives any SRAM data or
  control pin over 0.5 ns at slow a buffer of its own (commit 3241a76); on r8's database it added 6.
- fclk skew: the floor of ``flow/clock_floor.tcl`` counts the macro clock pins left on the tree among the latest
  sinks (commit d49857f).
- lclk skew: clock gates are moved to the centre of their registers before the tree is built when that centre is
  across a macro row or over 200 um away (commit 51b1a02).

None of the three fixes has been through a clean sign-off run in this record.
