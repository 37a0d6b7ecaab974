Specification of issoire_iocb
=============================

The design
----------

issoire_iocb is the HyperTransport I/O coherency bridge of the hub. It is the only path between a non-coherent
HyperTransport I/O chain on the west and the hub's coherent fabric on the east. Devices on the chain send DMA posted
writes, non-posted writes and reads. The bridge turns them into coherent writes, reads and probes on the fabric, and
it returns read data and target-done responses to the link.

The block is one flat level in IHP SG13G2, with about 31,000 standard cells (planned) and ten SRAM macros. ``fclk``
runs at 142 MHz and ``lclk`` at 100 MHz, and the two are asynchronous. What is seen at the ports and registers is
specified in doc/interface.rst. This note gives the implementation, its floorplan and clocking, and the derivation of
the main sizes and margins.

Inbound traffic enters on the west edge. ``link_ingress`` registers each link beat on ``lclk``. A command beat is
decoded, stamped with its link arrival order and pushed into the posted or the non-posted command crossing. A data
beat gets its SEC-DED code and is written into the posted or the non-posted buffer. On ``fclk`` the ordering unit
takes the commands into its queues, and ``request_gen`` issues them. Write data is read out of the buffers through the
ECC decoder, and requests and probes leave on the east edge.

Responses enter on the east edge. ``probe_collector`` counts them per tag and writes read data into the response
buffer, where dirty probe data takes precedence over memory data. It releases a completed transaction through the
release crossing to ``link_egress``, which sends the header and the data beats on the west edge.

The sustained rates are one 64-bit beat per cycle in each direction, a 64-byte posted write (a command and 8 data
beats) every nine ``lclk`` cycles, and one fabric response beat per ``fclk`` cycle into the collector.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``link_ingress``
     - lclk
     - Port register, command decode and stamp, SEC-DED encode, inbound buffer writes
   * - ``link_egress``
     - lclk
     - Response selection, response buffer reads, SEC-DED check, transmit port register
   * - ``cdc_fifo``
     - both
     - Crossings in flops with Gray pointers
   * - ``ordering_unit``
     - fclk
     - Posted queue (``POSTED_DEPTH`` entries) and non-posted queue (8 entries) in flops, request select
   * - ``request_gen``
     - fclk
     - Tag and slot allocation, tag table writes, buffer reads with correction, request and probe ports
   * - ``probe_collector``
     - fclk
     - Response counting per tag, response buffer writes, release of completed transactions
   * - ``credit_mgr``
     - both
     - Link receive and transmit credits, fabric request and probe credits
   * - ``ahb_regs``
     - fclk
     - AHB-Lite front end and the registers of doc/interface.rst

Every kit cell and macro sits behind a wrapper: ``dpbuf_256x80``, ``tag_ram_64x64``, ``clk_gate``, ``clk_mux``,
``sync_2ff`` and ``rst_sync``.

Link ingress
~~~~~~~~~~~~

- I0 is the port register. A beat is taken only while the link side's own copy of ``link_ready`` is 1, which
  falls at the third ``lclk`` edge of a link reset.
- I1 splits command and data beats. A command is checked (kind, line crossing), stamped with the number of posted
  commands received before it, and pushed into its command crossing with the buffer index of its first data beat. A
  data beat gets its byte enables (``first_be`` on beat 0, all ones after) and its code, and ``ERR_INJECT`` is
  applied here.
- I2 is the macro input register (address, 80-bit word, write enable). The macro writes at the next edge, and the
  ring's write pointer steps at the same edge.

The data beats of a malformed command are consumed and not written, and its credits go back at once.

Link egress
~~~~~~~~~~~

- E0 takes the next release from the release crossing once a response command credit is held, and for a read
  response also a data credit.
- E1 drives the read address of the next beat (slot times 8 plus beat) into the macro's read port.
- E2 registers the read data at the macro, with no logic in between.
- E3 checks and corrects the word. An uncorrectable beat gets ``link_tx_poison``.
- E4 is the transmit port register.

E0 to E3 of the next response run under the beats of the current one, so the next header follows the last beat
directly. The slot goes back to ``fclk`` once its last beat has been read. A target-done is a header alone and has no
slot.

Ordering unit
~~~~~~~~~~~~~

- O0 pops the command crossings. A posted command enters the posted queue. A non-posted command enters the non-posted
  queue only after every posted command with a lower stamp has entered the posted queue. Its dependency vector is then
  set to the older posted entries of its ``unit_id`` (none with ``pass_pw``), taken from the next-cycle valid bits so
  that a write-done in the same cycle leaves no bit set. While ``CTRL.STRICT_ORDER`` is 1, ``pass_pw`` is ignored
  in this step, so the request gets the vector of one without ``pass_pw``.
- O1 selects the next request. The posted head goes when its first data beat is readable and a posted fabric credit
  is held. The non-posted head goes when its vector is clear, all its data beats are readable (writes) and it holds a
  non-posted credit and a free tag, and for a read also a probe credit and a free slot. Posted requests go first, but
  after each posted packet a ready non-posted request goes next.

A posted entry keeps its place, and its link command credit, until its write-done. The write-done clears that entry's
bit in every dependency vector, so the issue check of a non-posted entry is one OR over ``POSTED_DEPTH`` bits.

Request generator
~~~~~~~~~~~~~~~~~

- G0 allocates a tag and, for a read, a slot. It writes the tag table entry, takes the credits and sets the expected
  response count in the collector (1 plus ``PROBE_COUNT`` for a read, 1 for a non-posted write).
- G1 is the request and probe output register.

Data beats follow their command through the buffer read pipeline, which has an address stage, the read data register
at the macro, the SEC-DED decode and the output register. A posted write cuts through, so its beats follow as they
become readable. An uncorrectable beat is sent with ``fab_req_poison``. When a link reset ends a posted write that is
still missing beats, those beats are sent poisoned with byte enables 0.

Posted writes use their queue index as tag (0 to ``POSTED_DEPTH`` - 1) and have no tag table entry. Non-posted
requests take tags ``POSTED_DEPTH`` to 63.

Probe collector
~~~~~~~~~~~~~~~

- C0 is the input register of ``fab_rsp_*``.
- C1 looks up the count and state of the tag from flops (64 to 1), and the slot's dirty mask for a data beat. A bypass
  from C2 serves a response on the same tag as the previous one.
- C2 increments the count on a beat with ``fab_rsp_ctl``, compares it with the expected count, writes the entry back
  and decides the release. It encodes a data beat for the response buffer.
- C3 is the macro input register of the response buffer.

A dirty beat is always written and sets its bit in the slot's dirty mask. A memory data beat is written only if that
bit is clear. A response is taken every cycle, back to back on one tag, and the collector never stalls.

A completed read or non-posted write sets its tag's release-pending flop. The tag table port belongs to allocation,
so a picker reads a pending entry in a cycle without allocation, sends the release into the release crossing and only
then frees the tag. A write-done on a posted tag frees its posted entry.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - carries
   * - posted command, non-posted command
     - lclk to fclk
     - command fields, stamp and first buffer index, in a flop FIFO
   * - posted and non-posted data pointers
     - lclk to fclk
     - Gray write pointers of the two inbound rings
   * - posted and non-posted free space
     - fclk to lclk
     - Gray read pointers of the two inbound rings
   * - command credit returns
     - fclk to lclk
     - Gray counts of freed posted entries and of non-posted requests issued
   * - response release
     - fclk to lclk
     - slot and header fields, in a flop FIFO
   * - slot return
     - lclk to fclk
     - response slots whose beats have been read
   * - reset handshake
     - both
     - synchronized link reset, ``flush_ack`` and ``clear_done``
   * - link error injection
     - both
     - arm out, taken and done back, with the fields held while the arm is up

Every crossing ends in a ``sync_2ff``. A word of a flop FIFO is read only after the pointer that covers it has passed
the reader's synchronizer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - buffer
     - macros
     - port A, write
     - port B, read
     - contents
   * - ``u_posted_buf``
     - 2 x 256x32 + 256x16 two-port
     - lclk, ``link_ingress``
     - fclk, ``request_gen``
     - posted write data, a ring of 256 beats
   * - ``u_nonposted_buf``
     - 2 x 256x32 + 256x16 two-port
     - lclk, ``link_ingress``
     - fclk, ``request_gen``
     - non-posted write data, a ring of 256 beats
   * - ``u_response_buf``
     - 2 x 256x32 + 256x16 two-port
     - fclk, ``probe_collector``
     - lclk, ``link_egress``
     - read data, 32 slots of 8 beats, beat b of slot s at address 8s + b
   * - tag table
     - one 64x64 single-port
     - fclk, ``request_gen`` at allocation
     - fclk, the picker at release
     - address, ``unit_id``, ``src_tag``, count, kind and slot of each non-posted tag

Inside each ``dpbuf_256x80``, ``u_ram_lo`` holds bits 31:0, ``u_ram_hi`` bits 63:32 and ``u_ram_ext`` bits 79:64.
The bit masks are tied to ones because every write is a whole word. The read port's data inputs are tied to 0, the
BIST inputs are tied inactive and ``*_DLY`` is tied to 1. The macros have no conflict handling. An entry becomes
readable on the other side only through a synchronized pointer that steps after its write, so a word is never read
while it is written.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - data
   * - 71:64
     - byte enables (all ones in the response buffer)
   * - 79:72
     - check bits of the (80,72) Hsiao SEC-DED code

The code's columns are the 56 weight-3 bytes in ascending order, then the lowest 16 weight-5 bytes. A single-bit
error is corrected and counted, and a double error poisons the beat.

The macro figures come from the kit's Liberty files. The kit characterizes its SRAM fast views at -55 C, not at the
-40 C of the standard cells, so every fast figure of a macro below is an estimate from that view.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - clock to read data, slow / fast (ns)
     - data input hold, slow / fast (ns)
     - address hold, slow / fast (ns)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.15 to 5.57 / 1.87 to 2.03
     - 1.04 to 1.09 / 0.40 to 0.42
     - 0.85 to 1.02 / 0.34 to 0.43
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 4.97 to 5.39 / 1.82 to 1.98
     - 0.81 to 0.87 / 0.32 to 0.34
     - 0.85 to 1.02 / 0.34 to 0.43
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 5.04 to 5.46 / 1.85 to 2.01
     - 1.05 to 1.11 / 0.41 to 0.43
     - 0.85 to 1.02 / 0.34 to 0.43

Hold figures are the tables' largest values for a clock slew from 8 ps to 0.19 ns. At the tables' largest clock
slew (0.6 ns) the address hold reaches 1.38 ns at slow and 0.64 ns at fast. Input setup is at most 0.97 ns (enables)
and is negative on data and address pins at slow.

Every macro's signal pins lie on one long edge in Metal2, with both ports' bits interleaved along the whole edge and
the clocks near the middle. Supply pins stand upright on Metal4, and the macro obstructs Metal1 to Metal4. ``VDD!``
and ``VDDARRAY!`` are separate bands of the macro's height (two-port macros 0 to 47.0 um and 53.4 to 137.0 um, tag
table 0 to 38.8 um and 45.5 to 64.4 um, in the LEF's own orientation), and ``VSS!`` runs the full height. Both
supplies join VDD.

Ordering and coherence
----------------------

The outcomes seen at the ports, including every case in which requests meet on one line or one resource, are given in
doc/interface.rst. The rules that produce them are these.

- Posted writes leave in link arrival order and are never blocked by non-posted requests or responses. They use their
  own credits and their reserved tags, so posted traffic always has a path.
- A non-posted request without ``pass_pw`` leaves only after the write-done of every older posted write of its
  stream. The stamp and the dependency vector of the ordering unit implement this, including writes that have issued
  and not yet completed.
- While ``CTRL.STRICT_ORDER`` is 1, a non-posted request is ordered as one without ``pass_pw``. The bit is sampled in
  O0, in the cycle in which the request enters the non-posted queue, and only the dependency vector holds its effect.
  A ``pass_pw`` read queued under the bit behind posted writes of its stream therefore waits for their write-dones
  and returns the written data, also if the bit is cleared while it waits. A request queued with the bit at 0 keeps
  its empty vector when the bit is set. Posted writes, responses and the order of non-posted requests among
  themselves do not depend on the bit.
- Non-posted requests leave in arrival order among themselves.
- A DMA read is a coherent read on the non-posted channel and a read probe with the same tag in the same cycle. It
  completes with 8 memory data beats and ``PROBE_COUNT`` probe responses. Dirty probe data replaces memory data beat
  by beat, whichever arrives first.
- A DMA write, posted or non-posted, sends no probe. The home invalidates every cached copy of the line and merges
  dirty data before it returns write-done. The bridge relies on this, and so does the message model.
- The fabric keeps the order of requests from the bridge on each channel. Posted writes of one stream therefore reach
  the home in issue order.
- A non-posted write completes with its write-done, and the collector releases a target-done without data and without
  a slot.
- A tag is freed only after its tag table entry has been read, so a tag is never reused while its response is routed.

The protocol is model-checked before the RTL of ``ordering_unit``, ``request_gen`` and ``probe_collector``, by a
message model (posted writes issued but not completed, probes, dirty lines, write-done, link reset) and a cycle model
of the collector pipeline with its bypass, the dependency set and clear, and the tag table port. ``make model`` runs
both outside CI. Each counterexample becomes a testbench case, and the rule that closes it is written into this
section.

Writing the models settled these points, which the RTL follows:

- A read without ``pass_pw`` returns data no older than the last posted write of its stream that arrived before it.
  Whether it sees a processor write made while it is outstanding is left to the fabric.
- No order is assumed between the posted and the non-posted channel at the home.
- A probe can meet a modified line before the home has invalidated it for an older DMA write, and its dirty data then
  wins over memory data. This is why a read waits for write-done and not for issue.
- A read probe to a modified line returns the dirty data and leaves the line with its owner. The bridge never writes
  probe data to memory.
- While a cut-through posted write holds the request channel, no non-posted request issues.
- A completed transaction keeps its tag until the picker has room for its release in the release crossing, so
  target-done releases cannot pile up while the link has no transmit credit.
- During a link flush the flush acknowledgement frees every response slot, including those whose release still waits
  in the crossing, and ``CREDIT_INIT`` is granted afresh afterwards.
- The C2 bypass carries the count and state that C2 writes back. The dirty mask of a slot is read and written in C2,
  so a memory beat right behind a dirty beat of the same index sees its mask bit. A mask looked up in C1 would need
  the same bypass as the count, as the pipeline model shows.
- A posted write-done completes from C2 without a tag table access.
- The picker takes the lowest-numbered release-pending tag. Tags and slots are allocated lowest-numbered first.
- The dependency vector of a new non-posted entry includes a posted write taken in the same cycle only when its
  arrival stamp is older.

doc/models.rst gives the models' sizes, results, what they leave out and the testbench case of each counterexample.

Resets
------

``fclk_rst_n`` is the hub reset and ``lclk_rst_n`` the link's warm reset, both active low. No port takes a transfer
while the logic behind it is in reset. ``link_ready`` guards the link port, the fabric is reset with the hub, and the
AHB port holds its first data phase after a hub reset with wait states. While ``link_ready`` is 0, receive beats and
transmit credit pulses are ignored and nothing is sent on the link, apart from the first cycles of a link reset given
below.

.. list-table::
   :header-rows: 1

   * - reset
     - fclk domain
     - lclk domain
   * - hub reset (``fclk_rst_n``)
     - The bulk through a reset synchronizer, the AHB front end and the fabric credit counters directly. Queues,
       tags, slots, fabric credits and registers are cleared.
     - Reset through its own reset synchronizer, crossing pointers included.
   * - link reset alone (``lclk_rst_n``)
     - Not reset. It drains and clears its halves of the crossings in the handshake below.
     - Cleared at an ``lclk`` edge through ``link_run``, except the ``lclk`` halves of the crossing pointers, which
       hold until the handshake clears them. The link port registers clear at once.

The link port registers (``link_ready``, ``link_rx_crd_*`` and ``link_tx_*``) are cleared at once through their own
reset synchronizer, so the port falls quiet at once. The rest of the ``lclk`` side takes the link reset from that
synchronizer's output through a two-flop synchronizer, as ``link_run``, and is cleared synchronously. Only the hub
reset clears ``lclk`` registers asynchronously. The registers behind the inbound buffers, the command crossings and
the event counters therefore see a link reset as timed data, and a beat is either written and counted or neither.
A pulse on ``lclk_rst_n`` too short to span an ``lclk`` edge still resets the whole link side.

Hub reset
~~~~~~~~~

A hub reset in mid-traffic drops everything in flight. ``link_ready`` falls at once, and the link layer stops
sending and discards its credits. A response cut short on ``link_tx_*`` is incomplete, and the link layer drops it.
The fabric is reset with the hub, so no response to an earlier request arrives afterwards, and it grants its request
and probe credits again once the hub reset ends.

The hub releases ``fclk_rst_n`` synchronously to ``fclk``. The AHB front end and the fabric credit counters take it
directly, so credit pulses from the first cycle after the release are counted and an address phase in that cycle is
taken, and its data phase is held with ``ahb_hreadyout`` at 0 until the rest of
the ``fclk`` domain has left reset. ``link_ready`` rises after both domains are out of reset and the handshake below
has run (with nothing to drain), and then the initial credits are granted, one pulse per cycle on each credit output.

Link reset alone
~~~~~~~~~~~~~~~~

``lclk_rst_n`` low with ``fclk_rst_n`` high resets the link side while the ``fclk`` side keeps its state and drains.

1. ``link_ready`` falls at once, and the ``lclk`` bulk is cleared at the third ``lclk`` edge after the fall (the fourth
   when the synchronizer resolves late). A beat taken before then is written and counted whole. The ``lclk`` halves
   of the crossing pointers hold their values, so the ``fclk`` side never sees stale buffer words as new data.
2. The ``fclk`` side sees the synchronized link reset. It stops taking commands and discards queued commands that have
   not been sent.
3. A posted write that has been sent with beats missing is ended with those beats poisoned and their byte enables 0.
4. The ``fclk`` side waits until every issued posted write has its write-done and its entry is freed, and every issued
   non-posted request has completed. Read data and target-dones of these requests are dropped. No write-done from
   before the reset can therefore retire a later write.
5. All 32 response slots are marked free, the ``fclk`` halves of every crossing and credit counter are cleared, and
   ``flush_ack`` rises.
6. On the synchronized ``flush_ack`` the ``lclk`` side clears its halves of the crossings and raises ``clear_done``.
7. The ``fclk`` side resumes once it sees ``clear_done`` and the synchronized ``lclk`` pointers read 0, and it drops
   ``flush_ack``.
8. The ``lclk`` side drops ``clear_done``. Once ``lclk_rst_n`` is high and it sees ``flush_ack`` low, it takes the
   credit limits, raises ``link_ready`` and grants the initial credits.

The ``fclk`` side keeps a shadow of the credit limits that follows ``CREDIT_INIT`` while it flushes and acknowledges,
and holds it once it drops ``flush_ack``, so a ``CREDIT_INIT`` written during a long link reset is applied.

The fabric credits, the registers and ``ERR_STATUS`` keep their values, and ``ERR_STATUS.LINK_RESET`` is set as
doc/interface.rst gives. The registers stay accessible throughout. The link reset lasts as long as the slowest
outstanding fabric response.

The testbench applies each reset alone in mid-traffic (hub_reset and link_reset runs) and makes an access in the
first cycle after it ends, a register access on AHB and a write and a read on the link as soon as credits allow.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 both clock muxes select ``scan_clk``, and each reset synchronizer's output is replaced by the
port reset that feeds it, so shifting never resets a chain. Scan patterns hold both port resets inactive.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - enters
     - setup / hold uncertainty
     - insertion delay limit
   * - ``fclk``
     - hub clock generator
     - 7.042 ns
     - east edge, middle
     - 0.2 / 0.05 ns
     - 3.0 ns
   * - ``lclk``
     - link layer
     - 10.0 ns
     - west edge, middle
     - 0.3 / 0.05 ns
     - 2.7 ns
   * - ``scan_clk``
     - test pin
     - 40.0 ns
     - south-west gap
     - 0.3 / 0.05 ns
     - none

Each functional clock passes its own ``clk_mux`` at its entry, which selects ``scan_clk`` when ``test_mode`` is 1,
and then its own tree. Skew is at most 0.6 ns within each domain, apart from the scheduled offsets below. In ``func``
only ``fclk`` and ``lclk`` are defined, with ``test_mode`` and ``scan_en`` at 0 by case analysis. In ``shift`` only
``scan_clk`` is defined, with both at 1.

Clock gates (``sg13g2_slgcp_1``) are inferred in synthesis on groups of 8 or more registers that share an enable.
Their test enable is ``scan_en``, so every gate is open while a chain shifts.

Paths between ``fclk`` and ``lclk`` end only at a synchronizer's first stage, or start at a FIFO word that is read
only after its pointer has crossed. Each is held to 6.0 ns with ``set_max_delay -ignore_clock_latency`` and has no
hold check, which keeps the bits of a Gray pointer within one ``fclk`` period of each other.

Every flop is a scan flop. Eight chains are stitched after global placement, each within one clock domain, so no
lockup latch is needed. Chains 0 to 3 hold the ``lclk`` registers and enter at the south-west gap, chains 4 to 7 the
``fclk`` registers at the south-east gap. Their lengths follow the flop count of each domain, which the synthesized
netlist gives at RTL freeze.

Floorplan
---------

The core was planned at 2099.04 x 1311.66 um (347 rows) from the estimated cell area. At RTL freeze it is fixed at
2020.32 x 1262.52 um from the measured area, in a die of 2040.48 x 1285.20 um. The derivation of both is under Sizes
and margins.

::

    north             AHB pins in the north-east gap
    +---------------------------------------------------------------+
    | [ response: lo | hi | ext ]  pins down                        |
    |   egress reads (west)     collector writes (east)   AHB regs  |
    |                 [ tag table, pins up ]                        |
    |   lclk logic             CDC FIFOs        fclk logic          |
    |   ingress, egress        handshake        ordering, request   |
    |   link credits                            gen, fabric credits |
    |    [ non-posted: lo | hi | ext ]  pins down                   |
    |      ingress writes (west)   request generator reads (east)   |
    |    [ posted: lo | hi | ext ]  pins up                         |
    +---------------------------------------------------------------+
    west link pins                         east fabric pins, fclk

.. list-table::
   :header-rows: 1

   * - macros
     - x (um, core)
     - y (um, core)
     - orientation
     - pins face
   * - posted row
     - 77.3 to 1943.0
     - 0 to 137.0
     - MX
     - north
   * - non-posted row
     - 77.3 to 1943.0
     - 257.0 to 393.9
     - R0
     - south
   * - response row
     - 0 to 1865.7
     - 1125.6 to 1262.5
     - R0
     - south
   * - tag table
     - 1081.0 to 1865.4
     - 941.2 to 1005.6
     - MX
     - north

- Macros keep their long side east-west. Their pins are all on one long edge and they block Metal1 to Metal4, so a
  macro row in the middle would cut north-south routing. The rows lie along the north and south edges instead, pins
  facing a channel of 120 um.
- The two inbound buffers face each other across one channel. Ingress enters it from the west end and the request
  generator leaves from the east end, so both ends stay open. The response buffer faces the tag table, and the
  collector sits between them.
- Each row is lo, hi, ext from west to east with 20 um between macros. The inbound rows are centred, and the response
  row starts at the west edge, which leaves a north-east gap of 155 um for the AHB pins and registers.
- A hard blockage keeps cells 40 um clear of every macro edge.
- Read data registers and macro input registers are placed in the channel at the macro pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and span
     - count
   * - ``link_rx_*``, ``link_rx_crd_*``
     - west, from 150 um to just below the middle
     - 70
   * - ``lclk``, ``lclk_rst_n``, ``link_ready``
     - west, middle
     - 3
   * - ``link_tx_*``
     - west, from just above the middle to the response row's halo
     - 69
   * - ``fab_req_*``, ``fab_prb_*``
     - east, from 150 um to just below the middle
     - 122
   * - ``fclk``, ``fclk_rst_n``
     - east, middle
     - 2
   * - ``fab_rsp_*``
     - east, from just above the middle to 60 um below the top
     - 77
   * - ``ahb_*``
     - north, the last 125 um of the north-east gap
     - 86
   * - ``test_mode``, ``scan_clk``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south, west gap
     - 11
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - south, east gap
     - 8

Pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges. The densest group, the AHB
pins, is 1.45 um apart, three Metal2 tracks. The link and fabric pins are 4 to 7 um apart.

Power grid
~~~~~~~~~~

- Metal1 followpins, 0.44 um wide, on every row.
- Metal5 stripes over the core, 2.2 um wide in VDD and VSS pairs at a 100.8 um pitch.
- TopMetal1 stripes, 3.0 um wide in VDD and VSS pairs at a 75.6 um pitch, running north-south over the whole core.
  They are the block's supply pins.
- A macro grid for each macro, with Metal5 stripe pairs 2.0 um wide placed on its own ``VDD!`` and ``VDDARRAY!``
  bands, as many as fit with a 1 um margin. The script reads each band from the placed macro's pins, so every band
  is crossed whatever the orientation. The tag table's ``VDDARRAY!`` band (18.9 um) takes two pairs. The stripes
  connect down to the Metal4 pins and up to TopMetal1.
- TopMetal2 is the chip's and is not used.

Signals and clocks use Metal1 to Metal5. The router starts at Metal2, so Metal1 carries only cell pins and the
followpins. No net goes above Metal5 except the supply.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The macro area comes from the LEF sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - area each (um2)
     - total (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 6
     - 96,267
     - 577,600
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 3
     - 57,521
     - 172,562
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 50,489
     - 50,489
   * - all
     - 10
     -
     - 800,651

The cell area is an estimate, 31,000 cells at an average area taken from the kit's typical Liberty for the mix
below. Every flop is ``sg13g2_sdfrbpq_1``, and we expect about 5,800 of them (queues, crossings, collector state,
pipeline and port registers), 19% of the cells.

.. list-table::
   :header-rows: 1

   * - cells
     - share
     - mean area (um2)
     - per cell (um2)
   * - scan flops
     - 19%
     - 63.50
     - 12.07
   * - inverters, two-input NAND and NOR
     - 27%
     - 6.65
     - 1.80
   * - AOI, OAI and three- and four-input gates
     - 22%
     - 9.67
     - 2.13
   * - two-input multiplexers
     - 7%
     - 18.14
     - 1.27
   * - four-input multiplexers
     - 1%
     - 38.10
     - 0.38
   * - XOR and XNOR
     - 6%
     - 14.52
     - 0.87
   * - AND and OR
     - 4%
     - 10.28
     - 0.41
   * - buffers
     - 8%
     - 13.61
     - 1.09
   * - delay cells
     - 5%
     - 15.42
     - 0.77
   * - clock gates
     - 1%
     - 30.84
     - 0.31
   * - all
     - 100%
     -
     - 21.1

The outline then follows.

- Cell area is 31,000 x 21.1 = 654,100 um2.
- Design area is 800,651 + 654,100 = 1,454,751 um2.
- At 53% the core is 1,454,751 / 0.53 = 2,744,812 um2.
- At 1.6 to 1 the height is sqrt(2,744,812 / 1.6) = 1309.8 um and the width 2095.6 um.
- Rounded up to 347 rows of 3.78 um and to the 0.48 um site, the core is 2099.04 x 1311.66 um (2.753 mm2, 52.8%).

These are planned values. At RTL freeze the measured cell count and area from synthesis replace the estimate, and the
outline is recomputed the same way and fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d2d3045 with ``POSTED_DEPTH`` 24. Later RTL changes need a reason from a report, a
review or a failing test. The flow's synthesis of that RTL (``make synth``, scan flops and clock gates mapped,
``1_2_yosys.v``) gives these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells, without buffers and ties
     - 20,150
   * - all standard cells
     - 21,871 (1,719 buffers, 2 ties)
   * - scan flops
     - 6,274
   * - clock gates
     - 151
   * - standard-cell area
     - 542,305 um2
   * - macro area
     - 800,651 um2

The design is about 10,850 logic cells under the 31,000 estimate at the largest depth. No logic was added or removed
to move the count. The outline follows by the same steps as above.

- Design area is 542,305 + 800,651 = 1,342,956 um2.
- At 53% the core is 2,533,879 um2, which at 1.6 to 1 gives 2013.1 x 1258.7 um (333 rows).
- We keep the core of the floorplan, 2020.32 x 1262.52 um (334 rows of 3.78 um, 4209 sites of 0.48 um), on which the
  macro rows, the grid pitch and the pin plan were built. It is one row and 15 sites larger than the 53% outline and
  starts at 52.7%.
- The die adds 10.08 um at the west and east and 11.34 um at the south and north, which keeps the rows on the site
  grid: the die is 2040.48 x 1285.20 um and the core runs from (10.08, 11.34) to (2030.40, 1273.86) um.

One change of function follows the freeze. The specification was changed after RTL freeze to add
``CTRL.STRICT_ORDER`` (bit 1 of 0x004) and to give the revision in ``ID`` bits 7:0, which read 0x01 up to release
1.3 and 0x02 from release 1.4. Release 1.4 delivered it as a metal-only change on release 1.3's layout, wired into
its spare cells (eco/, which runs at commit cc4d093). The change adds one register bit and its read-back in
``ahb_regs``, one port on ``ordering_unit`` and one gate on the ``pass_pw`` term of the dependency vector. With the
bit at its reset value of 0 the block behaves exactly as release 1.3.

Release 1.5 mends faults at the resets and in error injection without a change of function, and it is laid out
afresh from rtl/ by the flow. It keeps the floorplan, the pin plan and the spare cells, and ``ID`` still reads
revision 0x02.

Posted queue depth
~~~~~~~~~~~~~~~~~~

A posted entry and its link command credit are held from the command's arrival until its write-done is back. At one
64-byte write every 90 ns, ``POSTED_DEPTH`` entries keep the full posted rate while that loop stays under
``POSTED_DEPTH`` x 90 ns. The bridge's own share is about 140 ns (82 ns to issue, and the write-done and credit return
through the crossing). With 16 entries the home's write-done latency and the link's credit loop together may take
about 1.3 us (8 entries, 0.58 us, and 24 entries, 2.0 us). An entry costs about 70 flops and its select logic, about
5,000 um2, so each step of 8 entries moves the core by about 0.08 mm2.

The depth is set by the cell count, which the specification estimates at about 31,000. The first Yosys synthesis of
the complete RTL (flat, slow-corner Liberty, macros as black boxes, no buffers or ties) gave 15,155, 15,905 and
16,794 logic cells at ``POSTED_DEPTH`` 8, 16 and 24. We set 24, the nearest to the estimate, which also gives the
longest write-done loop (2.0 us). The design is still about 14,000 cells under the estimate at that depth. No logic
was added or removed to move the count.

Posted-write latency
~~~~~~~~~~~~~~~~~~~~

The latency runs from the command beat's ``link_rx_valid`` to its ``fab_req_valid``, uncontended, with the first data
beat in the cycle after the command. The first data beat, not the command, sets it.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
     - end (ns)
   * - command beat registered (I0)
     - lclk
     - 1
     - 10.0
   * - command decoded, stamped and pushed into the posted command crossing (I1), beat 0 registered (I0)
     - lclk
     - 1
     - 20.0
   * - beat 0 encoded into the macro input register (I2)
     - lclk
     - 1
     - 30.0
   * - beat 0 written, posted data pointer steps
     - lclk
     - 1
     - 40.0
   * - pointer through two synchronizer stages, worst phase
     - fclk
     - 3
     - 61.1
   * - readable check and ordering select (O1)
     - fclk
     - 1
     - 68.2
   * - request generation and credit check (G0)
     - fclk
     - 1
     - 75.2
   * - request output register (G1), ``fab_req_valid``
     - fclk
     - 1
     - 82.3

The command itself reaches the posted queue at 48.2 ns, 13 ns ahead of its data. The total is 82.3 ns, 11.7
``fclk`` cycles, so the testbench should see at most 12 against the specification's 15. The bench's
``posted_write_latency_fclk`` replaces this figure.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, so insertion delay is common to both ends.
What is left inside is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay (ns)
     - period less outside (ns)
     - less uncertainty (ns)
   * - ``link_*``
     - lclk
     - 4.0
     - 6.0
     - 5.7
   * - ``fab_*``
     - fclk
     - 3.5
     - 3.54
     - 3.34
   * - ``ahb_*``
     - fclk
     - 3.9
     - 3.14
     - 2.94
   * - ``fclk_rst_n``
     - fclk
     - 3.94 (56%)
     - 3.10
     - 2.90

At slow an input into a register takes about 0.85 ns (port buffer 0.15, wire 0.05, setup 0.35, and the register's
clock up to 0.3 ns ahead of the mean). An output from a register takes about 1.05 ns (clock up to 0.3 ns behind the
mean, clock to Q 0.45, output buffer into 10 or 20 fF 0.25, wire 0.05). Every link and fabric input therefore goes
straight into a register and every output comes from one, and the port registers sit at their pins within 300 ps of
their domain's mean arrival.

An AHB read takes one wait state. The address phase is captured in registers with no more than the word decode in
front of them, and the word is selected in the wait state from the captured address. The first placement without
the wait state left the decode into ``ahb_hrdata`` 0.6 to 2.3 ns short at slow, with the result depending on where
the register block landed. Every AHB output comes straight from a register.

Two-port read path
~~~~~~~~~~~~~~~~~~

Read data is registered at the macro with no logic, and the decode takes the next stage. The tightest case is a read
of an inbound buffer on ``fclk`` at slow.

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - period
     - 7.042
   * - setup uncertainty
     - -0.200
   * - macro clock early (first value)
     - +0.600
   * - clock to read data (0.1 ns clock slew, 10 fF)
     - -5.300
   * - 5% late derate on the macro arc
     - -0.265
   * - wire to the register
     - -0.050
   * - register setup
     - -0.350
   * - derates on the clock paths after they part
     - -0.100
   * - slack
     - +1.377

Without the offset the slack is 0.78 ns. The tag table read has about 0.1 ns more, and the response buffer read on
``lclk`` about 2.9 ns more. The SEC-DED decode after the register needs about 3 ns of the 6.84 ns available.

Skew schedule
~~~~~~~~~~~~~

Offsets are scheduled only at macro clock pins and at the collector's C1 register.

.. list-table::
   :header-rows: 1

   * - sinks
     - offset
     - final value
   * - every macro clock pin, both ports, on ``fclk`` and on ``lclk``
     - 0.6 ns early
     - from placed timing, between 0.3 and 1.0 ns
   * - collector C1 register
     - none planned
     - up to 0.5 ns late, only if placed timing shows the loop unbalanced

Each offset is at most 1.2 ns and must be achieved within 150 ps after routing. The achieved offsets, against these,
are measured by the project's own script and handed off with the hold-buffer share. They replace the planned values at
RTL freeze and after each routed run.

Hold at a capture pin is the earliest arrival of new data against the hold requirement plus the amount by which the
capture clock is late. A late capture clock turns a bare register-to-register wire into a violation, and a delay cell
or less skew mends it (Hold slack and capture-clock skew, worked example and table of fixes). A macro input is driven
straight from a register, so its new data arrives after one clock-to-Q (0.32 ns at slow). The macro asks up to
1.1 ns, so an undelayed input fails by about 0.8 ns. Clocking the macro early makes its capture skew negative, which
the same table lists as the alternative to delay cells. It costs setup on exactly the paths that gain hold, and those
are register to macro paths with more than 4 ns of setup slack. It also adds the offset to the read path slack above.
We take most of the hold with the offset and the rest with delay cells, because delay cells alone would need two per
pin on about 500 pins.

The offset is a fraction of a period, not a half period. Sampling on the other clock edge gives a nominal half period
of margin for both setup and hold (Chipset phase sampling, opening section). At ``fclk`` that is 3.52 ns, more than
three times the hold needed, and a 5.3 ns read would no longer fit in the cycle.

The bounds follow from the corners and the trees.

- The offset is built from buffer delay, so it shrinks at fast to about half (0.3 ns for 0.6 ns). We check hold with
  the smallest value an offset takes at any corner and setup with the largest, rather than one value for both, as the
  margin table of Chipset phase sampling (Audit a completed implementation) combines minimum and maximum bounds. The
  150 ps tolerance on the achieved offset is taken additively in the same way.
- At 0.3 ns the data pins need the larger delay cell and the address pins two cells, about 1.6% of the cell area
  for the macros alone, and the read slack falls to 1.08 ns. Below that the cost keeps rising.
- Above 1.0 ns the ``lclk`` tree cannot meet its insertion delay limit. The far macro pins set the floor of each tree
  at about 1.45 ns, and the registers must arrive the offset later. At 1.0 ns they are at 2.45 ns against 2.7 ns,
  which leaves only room for the spread of the tree.
- The collector's two halves should each take about 3 ns of the 6.84 ns, so no C1 offset is planned. If placed timing
  shows the lookup half (C0 to C1, with the 64 to 1 select and the bypass) longer than the update half (C1 to C2 and
  the write-back), C1 is clocked up to 0.5 ns late. Skew only moves slack between the two halves of the loop. A late
  C1 makes its inputs hold-critical in the way of the worked example, so the bound of 0.5 ns keeps the delay cells on
  the paths into C1 to one or two each. C1's flops are then ordered together in their chain, so only one chain link
  sees the offset.

Hold budget
~~~~~~~~~~~

The slow Liberty asks up to 1.04 ns of hold on data inputs at a sharp clock edge, 1.09 ns (1.11 ns on the tag table)
at the 0.19 ns clock slew that a macro pin may see, and up to 1.38 ns on addresses at its largest clock slew. We
budget 1.1 ns for data and enables and 1.38 ns for addresses, with 0.05 ns of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - term (ns)
     - data, slow
     - address, slow
     - data, fast
     - address, fast
   * - hold required
     - 1.10
     - 1.38
     - 0.42
     - 0.64
   * - hold uncertainty
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - early macro clock
     - -0.60
     - -0.60
     - -0.30
     - -0.30
   * - clock to Q and wire
     - -0.35
     - -0.35
     - -0.16
     - -0.16
   * - left for delay cells
     - 0.20
     - 0.48
     - 0.01
     - 0.23
   * - delay cell (slow / fast delay)
     - ``dlygate4sd2_1`` (0.30 / 0.14)
     - ``dlygate4sd3_1`` (0.58 / 0.27)
     - as at slow
     - as at slow

One delay cell per macro input pin closes both corners, because hold repair runs at slow and fast together.
Counted per pin, as an upper bound, the delay cells come to the figures below.

.. list-table::
   :header-rows: 1

   * - cause
     - pins or paths
     - area (um2)
   * - macro data and enable pins
     - 343
     - 4,980
   * - macro address pins
     - 150
     - 2,450
   * - inputs with 0 ns minimum delay, register up to 0.3 ns late
     - 200
     - 3,270
   * - scan chain links at fast (one in ten)
     - 580
     - 8,420
   * - paths into C1 if it is clocked 0.5 ns late
     - 170
     - 2,620
   * - other register paths within 0.6 ns of skew
     - 116
     - 1,680
   * - all
     -
     - 23,420

That is 3.6% of the estimated 654,100 um2 of cells, against the specification's 8%. Scan shift at 25 MHz gives no
relief, because the clock period does not enter the hold check (Hold slack and capture-clock skew, worked example).
The scan links are repaired like functional paths. The measured share from the hold report at slow and fast after
routing replaces this estimate.

Insertion delay
~~~~~~~~~~~~~~~

Every two-port macro has a port on each clock, and its clock pins are near its middle, so each tree reaches across
the whole width. With a repeated clock trunk at about 0.43 ns per mm at slow (``sg13g2_buf_8`` every 350 um), a
clock mux of 0.15 ns and 0.3 ns of final levels, the figures are these.

.. list-table::
   :header-rows: 1

   * - clock
     - farthest macro pin
     - distance
     - macro pins
     - registers at 0.6 / 1.0 ns
     - limit
   * - ``fclk``
     - response buffer ``u_ram_lo``, write port
     - 2.25 mm
     - 1.42 ns
     - 2.02 / 2.42 ns
     - 3.0 ns
   * - ``lclk``
     - posted buffer ``u_ram_ext``, write port
     - 2.31 mm
     - 1.44 ns
     - 2.04 / 2.44 ns
     - 2.7 ns

The registers farthest from each entry, at the macro pins in the channels, need about 1.85 ns on their own, below
the mean set by the offset. These are estimates, and the tree report after clock tree synthesis replaces them.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail, 36 mV of the 1.2 V supply. The grid is fed where the chip's TopMetal2 straps cross the
block's TopMetal1 stripes, at an assumed strap pitch of 100 um. The sign-off configuration's ``power.sources`` uses
those points.

We plan for 100 mA. The sustained workload is estimated at about 70 mW, 45 mW in the macros (about 1,200 million
macro accesses a second at 37.7 pJ each, from the kit's datasheets) and 25 mW in the cells. The sign-off power figure
replaces this.

- Current density is 100 mA over 2.75 mm2, 36 mA per mm2. A TopMetal1 stripe collects 2.7 uA per um over a 75.6 um
  pitch, and at 7 mohm per um and 50 um to the nearest feed it drops 0.02 mV.
- A Metal1 rail carries 0.27 uA per um, and at 0.31 ohm per um and 38 um to the nearest TopMetal1 stripe it drops
  0.06 mV. Its via stack to TopMetal1 carries about 21 uA.
- A macro's Metal5 stripes spread about 4 mA over 15 VDD stripes and drop well under 0.1 mV.

The wires alone drop well under 1 mV, and the via stacks add a few millivolts at most, so the drop should stay an
order of magnitude under 36 mV. Every segment is within the technology LEF's DC limits (Metal1 1 mA per um,
Metal2 to Metal5 2 mA per um, TopMetal1 15 mA per um) by the same figures, which the project's own check confirms
from the sign-off run's segment currents. The chip's drop down to its straps is outside this limit and belongs to
the chip.

Timing across levels
--------------------

The block is one flat level, with the macros timed by their Liberty views. The whole sign-off run's timing is
therefore already flat, and no separate flat-timing script is needed.
