Release 1.0 run
===============

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 570aae4, at 8 threads, started 01:04 and
ended 02:09 (65 minutes: flow to GDS about 50, ``signoff run`` about 14, the own checks 2). The whole run is
``build/signoff/issoire_iocb`` of that clone; its figures are recorded in ``runs/signoff.csv``. The pending list
was empty for this run.

Verdict
-------

::

    SIGNOFF FAIL issoire_iocb (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt,
    levels, faults, record
    fail slew/func/typ_1p20V_25C: 196.54 ps (at most 150), u_link_egress.buffer_word[66]$_DFF_PN0_/CLK;
         4 of 6274 pins over

Passed: lock, size, placement, structure, antenna, grid, crossings, equiv, parasitics, electrical, corners, slack,
bench, design, macros, coverage, constrained, exceptions, gatesim, sdc, power, mutants, routing, ir, rtl, lvs, drc
(862 rules, 0 markers) and goals. The clocks check passed its port-register windows at every corner (worst 0.485 ns
against 0.5 ns) and failed only the clock-pin slew at typical.

Own checks: four-state reset PASS, scan shift PASS (8 chains, 6274 flops), hold-buffer share PASS, starting
utilization and current density PASS, skew schedule FAIL (skew at slow 0.712 ns fclk and 0.658 ns lclk against
0.6 ns, four offsets 152 to 245 ps late at slow). ``make views`` then built every hand-off view and each check
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - release 1.0
   * - setup, func slow (ns)
     - +0.230
     - +0.203
   * - hold, func fast / shift fast (ns)
     - +0.100 / +0.062
     - +0.089 / +0.054
   * - port registers from the mean, slow (ns)
     - 0.705
     - 0.485
   * - clock-pin slew at typical (ps)
     - 110.7 (0 over)
     - 196.5 (4 over)
   * - insertion, fclk / lclk at slow (ns)
     - 2.809 / 2.897
     - 2.536 / 2.242
   * - skew, fclk / lclk at slow (ns)
     - 0.884 / 0.720
     - 0.712 / 0.658
   * - offsets off intent
     - 4 of 19
     - 4 of 19
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - IR drop, power
     - 0.10%, 52.8 mW
     - 0.11%, 55.0 mW
   * - cell area (um2), utilization
     - 763,146, 61.3%
     - 767,894, 61.5%

Two runs that stopped before it are not the release: one on 880e896 stopped in global route on a mux fixed half a
site off the grid (DPL-0033), and one on 3fe55cd stopped in the final report on the fclk mux's VDD pin off its rail
(PSM-0069). Both are fixed in 570aae4.
