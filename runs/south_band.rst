South band: channel slots and per-edge halos
============================================

Runs ``fpA``, ``fpB`` and ``fpC`` (RTL d2d3045, flow of this commit's parent with the changes below) against
``base_full4`` (flow 32c6246). Each candidate was built to global route at 4 or 6 threads and judged there, before any
detailed routing. Placement slack is the slow corner with ideal clocks and placement parasitics, read on
``3_place.odb`` with the flow constraints. The layout pictures are made by ``flow/place_dump.tcl`` and
``flow/place_image.py`` (units coloured, macros dark, blockages light grey).

Cause
-----

In ``base_full4`` the posted and non-posted rows faced each other across a 120 um channel and filled the core's width
but for about 37 um of placeable width at each end. Sign-off's worst setup path started at
``u_request_gen.s2_from_nonposted`` and ended at ``s3_syndrome[1]``. The SEC-DED tree sat in the channel, its
registers sat north of the non-posted row, and the net went round the row's east end through five repeaters
(1.26 ns of wire). The same closed channel gave the eight SRAM inputs over their slew limit, whose nets crossed a
macro with no repeater possible.

Candidates
----------

All three share the per-edge halos: 40 um on a macro's pin edge and 10 um on its three pinless edges, which opens
two slots between the three columns of the south band. Both inbound rows stand in the same columns
(``flow/south_band.tcl``), and the scan ports moved into the slots.

- ``fpA``: the non-posted row turned (MX) to face the core, 120 um channel holding the posted pins only.
- ``fpB``: both rows facing a 160 um channel, as the data flow asks (written from the west by the link ingress,
  read by the request generator's decode), 72 um slots.
- ``fpC``: ``fpB`` with 15 um end gaps, so 82 um slots, and soft blockages over the slots beside the macros, so
  that the placer leaves them to the channel's wires and repair buffers.

.. list-table::
   :header-rows: 1

   * - run
     - ``s3_syndrome`` slack, placed (ns)
     - global-route overflow
     - where
     - wirelength (m)
   * - ``base_full4``
     - +0.628
     - 0
     -
     - 3.463
   * - ``fpA``
     - +1.744
     - 1482 (Metal2 656, Metal4 673)
     - vertical, over the whole non-posted row
     - 3.490
   * - ``fpB``
     - +1.664
     - 152
     - vertical, at the north mouth of the west slot
     - 3.384
   * - ``fpC``
     - +1.806
     - 0
     -
     - 3.293

In ``fpA`` the placer filled the 70 um of placeable channel with logic that talks to the core, and every such net
crossed the non-posted row, where Metal2 and Metal4 are blocked. In ``fpB`` the slots carried the channel's wires
but also the placer's own cells, and the west slot's north mouth overflowed. ``fpC`` routed globally without
overflow and with 5% less wire than ``base_full4``. Its global-route timing (``flow/stage_timing.tcl`` on
``5_1_grt.odb``, slow corner with sign-off's capacitance scale) was:

::

    IOCB_TIMING fclk max slow slack -0.012 ns at u_credit_mgr.u_fab_credit.posted_count[7]$_DFFE_PN0P_/D
    IOCB_TIMING fclk min fast slack 0.083 ns at u_ahb_regs.write_word[0]$_DFFE_PN0P_/D
    IOCB_TIMING lclk max slow slack 1.320 ns at u_nonposted_cmd_fifo.g_entry[6].u_entry_gate.u_cell/GATE
    IOCB_TIMING lclk min fast slack 0.102 ns at u_link_ingress.rx_data[60]$_DFF_PN0_/D

``fpC`` is the floorplan of the flow. ``runs/place.png`` is its placement. The routed results are in
``runs/README.rst``.

Not tried
---------

A region binding the decode stage to the channel was not built: with flat synthesis only the registers keep their
names, and the placer already put the decode in the channel in ``fpB`` and ``fpC``. The RTL was not changed.
