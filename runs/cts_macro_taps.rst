Clock trees with the macro pins hung early
==========================================

Run ``cts_macro_taps``, on the placed base (RTL of the first flow landing), flow variants ``ctsdev``,
``cts_d150`` and ``cts_d300``, then ``base``.

The first tree that the flow built kept every macro clock pin on the register tree. The tree builder balances them
with the registers and ignores ``set_clock_latency`` on pins, so no offset came out, and the tree was deep:

::

    4_cts: fclk WNS -2.7 ns, lclk insertion 2.89 ns (limit 2.7), fclk skew 1.3 ns by report_clock_skew

Two causes were found in the placed database:

- Both test clock muxes stood in the south-west gap (``u_fclk_mux.u_cell`` at x = 82.6 um), pulled there by
  ``scan_clk`` and ``test_mode``. ``fclk`` enters on the east edge, so its whole tree started 2 mm from its port.
- The macros made their domain's tree reach every far macro pin at the registers' latency.

The fix is in ``flow/cts.tcl`` and ``flow/clock_offsets.tcl``. Before the tree is built, each mux is moved to its
clock port and the 19 macro clock pins are taken off the trees. After it, each pin gets its own ``sg13g2_buf_8`` 44 um
outside the halo in the channel that its pins face, fed from the tree node that brings it closest to its scheduled
arrival (``scripts/skew_intent.csv``), through ``sg13g2_buf_8`` repeaters every 300 um when the node is far. Each
round retaps every pin from the measured delay and measures the register means again, because the taps load the
tree. The search stops at 40 ps.

Tries, judged by ``make skew-schedule`` at the slow corner after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - try
     - fclk mean / skew / insertion (ns)
     - lclk mean / skew / insertion (ns)
     - worst offset miss
   * - buffer distance 200, taps within 700 um, no repeaters
     - 2.312 / 0.377 / 2.535
     - 2.266 / 0.480 / 2.615
     - +587 ps (east lclk macros)
   * - buffer distance 300, repeaters, mux output allowed as a tap
     - 2.289 / 0.492 / 2.543
     - 2.681 / 0.481 / 2.959
     - -402 ps, lclk insertion over its limit
   * - buffer distance 300, repeaters, mux output excluded, means measured again
     - 2.185 / 0.484 / 2.423
     - 2.235 / 0.481 / 2.520
     - +128 ps, passes

The second try shows the hazard: six chains on the mux output (``sg13g2_mux2_2``) slowed the whole lclk tree by
0.45 ns, so the offsets were measured against a mean that had moved. The mux output is no tap now.

A buffer distance of 300 um gave 0.10 to 0.15 ns less insertion than 200 um with the same skew, and is kept.

After the tree, ``post_cts.tcl`` read the constraints again and repaired setup and hold at slow and fast together:
setup WNS -8.13 ns before, -2.485 ns after (911 endpoints left, on the long decode and ordering paths of this RTL),
and 710 hold buffers for hold slack 0.100 ns at the margin, 1.70% of standard-cell area.

Not judged here: offsets after routing, which ``make skew-schedule`` on ``6_final.odb`` gives.

On the pipelined RTL
--------------------

``base`` at e54719d, after the tree (placement parasitics, ``make skew-schedule`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - clock
     - mean / skew / insertion, slow (ns)
     - mean / skew / insertion, fast (ns)
   * - fclk
     - 2.203 / 0.391 / 2.402
     - 1.138 / 0.303 / 1.321
   * - lclk
     - 2.103 / 0.422 / 2.368
     - 1.088 / 0.305 / 1.299

Seventeen of the 19 offsets lie within 150 ps of -0.6 ns. The write ports of the east inbound macros miss:
``u_posted_buf.u_ram_ext/A_CLK`` at -0.366 ns and ``u_nonposted_buf.u_ram_ext/A_CLK`` at -0.373 ns (229 and 222 ps
late). Five lclk pins share the tap ``delaynet_10_lclk``, so the earlier nodes near the root were full at the fanout
limit of 8 before the east pins were served, and the mux output is no tap. Not fixed yet. The likely fix is a
macro trunk of its own: one buffer on the mux output that feeds only the macro chains, so that the far pins can
start from the root. 788 hold buffers, 1.84% of standard-cell area.
