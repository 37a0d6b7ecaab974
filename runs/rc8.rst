Run rc8: blanket SRAM-pin buffering in the routed ECO
=====================================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d307aa6 (release 1.1's flow with the clock
gates moved to their registers' centre, 51b1a02, and the ECO buffering every SRAM input pin whose driver stands
across a macro row or over 300 um away), at 8 threads. The flow took 53 minutes (tree 3, global route 12, detailed
route 17, ECO 12).

Verdict
-------

::

    SIGNOFF FAIL issoire_iocb (not signed off): 27 passed; failed: antenna; open: electrical
    fail nets: 1 nets break an antenna rule: net9915 on Metal4 at eco_sram_buffer_264/A (ratio 434.47, at most
         200.00)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_nonposted_buf.u_ram_ext/B_ADDR[4] 0.7878 ns (at most
         0.5952)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - rc8
   * - setup, func slow / typ / fast (ns)
     - +0.019 / +1.184 / +1.842
     - +0.003 / +1.176 / +1.836
   * - hold, func fast / shift fast (ns)
     - +0.096 / +0.079
     - +0.065 / +0.065
   * - skew, fclk / lclk at slow (ns)
     - 0.593 / 0.655
     - 0.615 / 0.667
   * - skew at typical, fast (ns)
     - 0.365 / 0.406, 0.250 / 0.264
     - 0.377 / 0.412, 0.257 / 0.269
   * - ECO: cells changed, nets routed again
     - not recorded
     - 583 cells (282 SRAM-pin buffers), 1117 nets
   * - cell area (um2), power
     - 779,403, 56.6 mW
     - 783,612, 56.9 mW

What it decided
---------------

- The blanket buffering treats the symptom and costs timing: 282 buffers on SRAM data and control pins, 1117 nets
  routed again, setup at slow down from +0.019 to +0.003 ns, and the pin that it was for still over its limit.
  The delay cell ``hold14641`` that drives ``B_ADDR[4]`` was added by the ECO's own hold repair after the pins were
  judged, so its net was never repaired, and the second pass of antenna repair was not checked: one buffer's input
  net broke the Metal4 rule. The blanket buffering is taken out (66077d9): design repair runs again after the
  hold repair, and the ECO ends by repairing every net over 90% of a slew or capacitance limit on the routed
  extraction, rerouting and extracting again until none is over.
- The gate move of 51b1a02 did act: 51 gates moved. ``_30304_``, the gate of ``u_link_ingress.first_be``, clocks
  two registers above the non-posted row and eight in the channel below it; their centre, (1095, 308) um, lies
  inside the row, and legalization put the gate at (1221, 461) um, above the row. The branch still reached the
  channel through the row's west slot at x = 788 um, 230 um west of its registers, and ``first_be`` arrived at
  2.552 to 2.595 ns against an lclk mean of 2.111 ns. The records of release 1.1 said that no gate moved in the
  stopped run rc7; its tree-stage log reports the same 51 moves, so that reading was wrong. From 66077d9 a gate whose registers lie on both sides of a
  macro row is cloned, one gate for each side.
- fclk at slow is set by the four south-band SRAM read clocks left on the tree, 0.31 to 0.40 ns after the mean
  behind six of the tree builder's delay buffers and a 384 um wire, against registers from 1.877 ns.

Clock sinks at slow on sign-off's extraction (``make clock-tree`` on this database): fclk registers 1.877 to 2.357
ns, lclk registers 1.928 to 2.595 ns (2.295 ns without ``first_be``).
