Development runs for release 1.2
================================

Stages run again from saved databases, each in a build variant of its own, to judge a change before a clean run.
Figures are at slow.

``cts1``: clock gates cloned across macro rows
  Tree and global-route stages of 66077d9's ``flow/cts.tcl`` on run rc8's placed database. One gate is split by a
  macro row, ``_30304_`` (two registers above the non-posted row, eight in the channel); its clone takes the two
  above the row and the gate itself moves into the channel. On the final global routes lclk's latest register came
  at 2.649 ns against 2.733 ns in rc8, and the floor placed 4 pads instead of 215.

``cts2``: every macro clock pin off the tree (dropped)
  The same with all nineteen macro clock pins hung by ``flow/clock_offsets.tcl``, the seven zero-offset pins
  included. On global routes the south band's zero-offset pins missed their intent by up to 0.68 ns
  (``u_posted_buf.u_ram_lo/B_CLK``), and fclk's latest register rose to 2.819 ns with 320 pads under the floor.
  The zero-offset pins stay on the tree; instead the late-leaf retap takes them as leaves (66077d9).

``eco1``, ``eco1b``: the routed ECO on rc8's routed database
  Design repair after the hold repair, the leaf trim, and the routed-limit pass in place of the blanket SRAM
  buffering. Before the ECO setup was -0.586 ns and hold -0.187 ns; after it +0.102 and +0.080 ns (flow's
  extraction), against +0.110 and +0.065 ns with the blanket buffering in rc8. The routed-limit pass buffered ten
  nets in one round, ``u_nonposted_buf.u_ram_ext/B_ADDR[4]`` among them (a buffer beside the delay cell
  ``hold14641``), and found none in the next. Changes: 269 cells added (244 hold, 10 limit buffers), 74 resized,
  657 nets routed again, against 583 changed cells and 1117 nets in rc8. ``eco1b`` added the repeated antenna
  repair: no violation after the last pass. It took 26 minutes at 6 threads.

``g1``: clock gates as late leaves
  Global-route stage of d1f766b's ``flow/clock_balance.tcl`` on run rc9's tree database. The gate ``_30304_``
  moved its clock input from ``net13217`` (2.623 ns) to ``delaynet_10_lclk`` (2.270 ns expected). With
  ``make clock-tree`` on global routes, ``first_be`` is no longer among the latest lclk registers, and lclk's
  register spread fell from 0.585 to 0.527 ns (rc9's global-route database against g1's).

The leaf trim was also run alone on rc8's final database with sign-off's parasitics: with trunks included (d1f766b)
fclk's earliest register moved from 1.877 to 1.887 ns, since most steps on those trunks were refused by the setup
or hold test.
