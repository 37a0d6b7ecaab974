Integration notes
=================

issoire_iocb is handed to the chip as one hardened flat block, 2040.48 x 1285.20 um, with the link layer abutting its
west edge and the coherent fabric on its east edge. Its ports, packets and registers are specified in
doc/interface.rst and its implementation in doc/spec.rst. These notes give what the chip must provide and what it
gets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - frequency
     - edge
     - notes
   * - ``fclk``
     - hub clock generator
     - 142 MHz (7.042 ns)
     - east, middle
     - Also clocks the AHB-Lite port, so the peripheral bridge must run on the same clock.
   * - ``lclk``
     - HyperTransport link layer
     - 100 MHz (10.0 ns)
     - west, middle
     - Asynchronous to ``fclk``. The block needs no phase relation between the two.
   * - ``scan_clk``
     - test pin
     - 25 MHz (40.0 ns)
     - south-west gap
     - Used only while ``test_mode`` is 1.

No clock is divided or forwarded. The constraints assume that every port, the clocks included, is driven by an
``sg13g2_buf_4``. The clock trees inside the block reach every register within 3.0 ns (``fclk``) and 2.7 ns
(``lclk``) of the port, and the Liberty model carries these latencies.

Port timing
-----------

The outside delays below are part of the block's constraints. They count from the mean clock arrival at the block's
registers, so the chip must clock the neighbouring logic with the block's mean insertion delay, which the Liberty
model gives, for the budgets to hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - driver and load
   * - ``link_*``
     - lclk
     - 4.0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``fab_*``
     - fclk
     - 3.5 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``ahb_*``
     - fclk
     - 3.9 ns
     - ``sg13g2_buf_4``, 20 fF

Resets
------

- ``fclk_rst_n`` may be asserted at any time but must be released synchronously to ``fclk``, from a register on
  ``fclk``, as AHB requires. It resets the whole block.
- ``lclk_rst_n`` is asynchronous in both directions. It resets the link side only.
- The fabric must be reset with the hub.

The link layer must follow ``link_ready``.

- While ``link_ready`` is 0 it must not send, and beats and transmit credit pulses are ignored.
- When ``link_ready`` falls it discards every receive credit it holds, and it drops a response whose beats stop.
- After ``link_ready`` rises it counts receive credits from the grant pulses only, and it returns transmit credits
  with ``link_tx_crd_*``. The bridge grants all initial credits within 40 cycles.

A link reset lasts until every fabric request outstanding at the reset has completed. ``link_ready`` stays low for
that time, which depends on the fabric's slowest response.

Fabric assumptions
------------------

The bridge relies on the following, which are also assumptions of its message model.

- The fabric keeps the order of requests from the bridge on each channel (posted and non-posted).
- For a DMA write to a line, the home invalidates every cached copy and merges dirty data before it returns
  write-done. The bridge sends no probe for a write.
- A cache that holds a probed line dirty returns it as 8 beats and keeps a clean copy.
- The fabric takes every request beat and every probe (there is no ready), and it sends responses only for
  outstanding tags. The bridge takes a response beat in every cycle.
- After a hub reset the fabric grants its request and probe credits again, starting from 0. A link reset leaves the
  fabric credits as they are.

Power
-----

The block's supply pins are TopMetal1 stripes, VDD and VSS pairs 3.0 um wide at a 75.6 um pitch, running north-south
over the whole core. The chip's TopMetal2 straps cross them and connect at every crossing. We assume a strap pitch of
100 um for each net, and the sign-off configuration's ``power.sources`` places the feed points at those crossings.
TopMetal2 is left free over the whole block.

The block holds its own static drop to 3% of the supply on each rail, measured from those crossings. The chip's drop
down to its straps is outside that share and must be budgeted by the chip. The planned block current is 100 mA at
1.2 V, and the sign-off run's power figure replaces it.

Hand-off views
--------------

``make views`` builds the views from the final routed database.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full layout, SRAM macros included
   * - LEF abstract
     - outline, signal pins on Metal2 and Metal3, TopMetal1 supply pins, obstructions on the layers the block uses
   * - Liberty timing model
     - one per corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), each written in its own session
   * - SDC
     - ``func`` (``fclk`` and ``lclk``) and ``shift`` (``scan_clk``)
   * - netlist and SPEF
     - the final netlist and its extracted parasitics per corner
   * - skew schedule
     - the scheduled offsets against the achieved ones, with the hold-buffer share

The kit's SRAM fast views are characterized at -55 C, so the fast Liberty model is an estimate wherever a macro is on
the path.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - hook-up
   * - ``test_mode``
     - south-west gap
     - 1 for the whole of a scan test, 0 in operation. Selects ``scan_clk`` and puts every internal reset under the
       port resets.
   * - ``scan_en``
     - south-west gap
     - 1 while shifting. Also opens every clock gate.
   * - ``scan_clk``
     - south-west gap
     - Shift clock, at most 25 MHz.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south-west gap
     - Chains 0 to 3, ``lclk`` registers.
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - south-east gap
     - Chains 4 to 7, ``fclk`` registers.

There are eight chains, each within one clock domain, so they need no lockup latch. In shift mode every port is timed
against ``scan_clk`` with 10 ns of input and output delay. Scan patterns must hold ``fclk_rst_n`` and ``lclk_rst_n``
high while shifting. In operation ``test_mode`` and ``scan_en`` must be tied low.
