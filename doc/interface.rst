Interface of issoire_iocb
=========================

The bridge has three functional ports and a test port. The link port on the west edge runs on ``lclk`` and carries
HyperTransport I/O traffic from and to the device chain. The fabric port on the east edge runs on ``fclk`` and
carries coherent requests, probes and responses. The AHB-Lite register port on the north edge runs on ``fclk``.
Every functional output comes from a register, and every functional input goes straight into one. Both are timed
from the rising edge of the port's clock.

This note gives what a user sees at the ports and registers. It is written so that a testbench can check the block
from the ports alone.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fclk``
     - in
     - 1
     - Fabric clock, 142 MHz (7.042 ns). Also clocks the AHB-Lite port.
   * - ``lclk``
     - in
     - 1
     - Link clock, 100 MHz (10.0 ns), asynchronous to ``fclk``.
   * - ``fclk_rst_n``
     - in
     - 1
     - Hub reset, active low. Asserted asynchronously, released synchronously to ``fclk``.
   * - ``lclk_rst_n``
     - in
     - 1
     - Link warm reset, active low, asynchronous.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 25 MHz, used only when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register and replaces each internal reset by its port reset. Held at 0 in
       functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - One bit per scan chain. Chains are stitched after synthesis. ``scan_out`` reads 0 in the RTL.

Parameter ``POSTED_DEPTH`` (default 24, 8 to 24 accepted) sets the posted queue depth and the number of posted command
credits.

Link port
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``link_ready``
     - out
     - 1
     - The bridge is out of reset and the link reset handshake is complete. Low after any reset.
   * - ``link_rx_valid``
     - in
     - 1
     - A receive beat is present. It is taken only while ``link_ready`` is 1, apart from the first ``lclk`` cycles
       of a link reset (Link reset alone).
   * - ``link_rx_ctl``
     - in
     - 1
     - 1 marks a command beat, 0 a data beat.
   * - ``link_rx_data``
     - in
     - 64
     - Command or data beat.
   * - ``link_rx_crd_pcmd``
     - out
     - 1
     - One-cycle pulse that grants one posted command credit.
   * - ``link_rx_crd_pdat``
     - out
     - 1
     - One-cycle pulse that grants one posted data credit.
   * - ``link_rx_crd_npcmd``
     - out
     - 1
     - One-cycle pulse that grants one non-posted command credit.
   * - ``link_rx_crd_npdat``
     - out
     - 1
     - One-cycle pulse that grants one non-posted data credit.
   * - ``link_tx_valid``
     - out
     - 1
     - A transmit beat is present. The link layer takes every beat (no ready).
   * - ``link_tx_ctl``
     - out
     - 1
     - 1 marks a response header beat, 0 a data beat.
   * - ``link_tx_data``
     - out
     - 64
     - Header or data beat.
   * - ``link_tx_poison``
     - out
     - 1
     - The data beat has an uncorrectable error. The link layer stomps the packet.
   * - ``link_tx_crd_cmd``
     - in
     - 1
     - One-cycle pulse from the link layer that returns one response command credit.
   * - ``link_tx_crd_dat``
     - in
     - 1
     - One-cycle pulse from the link layer that returns one response data credit.

Receive packets
~~~~~~~~~~~~~~~

A packet is a command beat followed by its data beats. Data beats may have idle cycles between them, and the next
command beat may follow the last data beat directly. The command beat holds these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``kind``
     - 1 posted write, 2 non-posted write, 3 read. Other codes are reserved.
   * - 3
     - ``pass_pw``
     - The request may pass posted writes of its stream.
   * - 8:4
     - ``unit_id``
     - Stream of the request.
   * - 13:9
     - ``src_tag``
     - Device tag, returned in the response of a non-posted request.
   * - 16:14
     - ``count``
     - Number of 8-byte beats minus 1. A write carries ``count`` + 1 data beats. A read returns that many.
   * - 24:17
     - ``first_be``
     - Byte enables of the first data beat of a write. Later beats are written whole.
   * - 26:25
     - reserved
     - 0.
   * - 63:27
     - ``addr``
     - Address bits 39:3.

A request must stay inside one 64-byte line, so ``addr[5:3]`` + ``count`` is at most 7. A command with a reserved
kind or one that crosses a line is malformed. The bridge consumes and discards its data beats (a reserved kind has
none), returns its credits and sets ``ERR_STATUS.MALFORMED``. Reads take no data beat and no data credit.

Receive credits
~~~~~~~~~~~~~~~

The link layer sends a packet only while it holds a command credit of the packet's virtual channel, and for a write
also a data credit of that channel. Posted writes use the posted channel, and non-posted writes and reads use the
non-posted channel. A command of a reserved kind spends one non-posted command credit and no data credit. A data
credit covers one packet of up to 64 bytes. Every pulse on a ``link_rx_crd_*`` output grants one credit.

.. list-table::
   :header-rows: 1

   * - credit
     - initial and maximum
     - returned when
   * - posted command
     - ``CREDIT_INIT.PCMD``, at most ``POSTED_DEPTH``
     - the write's write-done has arrived from the fabric
   * - non-posted command
     - ``CREDIT_INIT.NPCMD``, at most 8
     - the request has left the non-posted queue for the fabric
   * - posted data
     - ``CREDIT_INIT.PDAT``, at most 32
     - 8 beats of the posted buffer are free and not promised to other credits
   * - non-posted data
     - ``CREDIT_INIT.NPDAT``, at most 32
     - 8 beats of the non-posted buffer are free and not promised to other credits

The initial credits are granted after ``link_ready`` rises, one pulse per cycle on each output, so a link layer that
sends no write meanwhile has all of them in the first 40 ``lclk`` cycles with ``link_ready`` at 1. A data credit spent
on a write counts as held until the write's last data beat, so the remaining data credits can come later while a write
arrives. The link layer discards every credit it holds when ``link_ready`` falls. A packet that arrives without a
credit when its queue or buffer is full is dropped, and ``ERR_STATUS.OVERFLOW`` is set.

Transmit packets
~~~~~~~~~~~~~~~~

The bridge sends two responses: a read response, which is a header followed by ``count`` + 1 data beats in
consecutive cycles, and a target-done for a non-posted write, which is a header alone. The header holds these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``kind``
     - 4 read response, 5 target done.
   * - 8:4
     - ``unit_id``
     - From the request.
   * - 13:9
     - ``src_tag``
     - From the request.
   * - 16:14
     - ``count``
     - From the request. Data beats of a read response minus 1.
   * - 63:17
     - reserved
     - 0.

A read response carries beats ``addr[5:3]`` to ``addr[5:3]`` + ``count`` of the line. A data beat whose stored word
has an uncorrectable error is sent with ``link_tx_poison`` set, and its data is then unspecified. A response is sent
only while the bridge holds a response command credit, and a read response also needs a response data credit.
Both counters are 0 after any reset, and the link layer returns credits with the ``link_tx_crd_*`` pulses after
``link_ready`` rises. The bridge starts the next response in the cycle after the last beat of the previous one, so a
sustained read stream keeps ``link_tx_valid`` high. Responses leave in the order in which completed transactions
enter the release queue (8 entries), which takes the lowest completed tag first. The link layer matches each response
to its request by ``unit_id`` and ``src_tag``, and a device never has two non-posted requests outstanding with one
pair of them.

Fabric port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fab_req_valid``
     - out
     - 1
     - A request beat is present. The fabric takes every beat.
   * - ``fab_req_vc``
     - out
     - 1
     - 0 posted channel, 1 non-posted channel.
   * - ``fab_req_ctl``
     - out
     - 1
     - 1 marks a command beat, 0 a data beat.
   * - ``fab_req_data``
     - out
     - 64
     - Command or write data.
   * - ``fab_req_be``
     - out
     - 8
     - Byte enables of a data beat, 0 on a command beat.
   * - ``fab_req_poison``
     - out
     - 1
     - The data beat is poisoned. Memory must not take its data.
   * - ``fab_req_crd_p``, ``fab_req_crd_np``
     - in
     - 1, 1
     - One-cycle pulses from the fabric, each granting one request credit of the posted or non-posted channel.
   * - ``fab_prb_valid``
     - out
     - 1
     - A probe is present. The fabric takes every probe.
   * - ``fab_prb_addr``
     - out
     - 34
     - Line address (bits 39:6).
   * - ``fab_prb_tag``
     - out
     - 6
     - Transaction tag of the read.
   * - ``fab_prb_kind``
     - out
     - 2
     - 0: read probe. A cache with the line dirty returns its data and keeps a clean copy. Other codes are not sent.
   * - ``fab_prb_crd``
     - in
     - 1
     - One-cycle pulse from the fabric that grants one probe credit.
   * - ``fab_rsp_valid``
     - in
     - 1
     - A response beat is present. It is always taken.
   * - ``fab_rsp_ctl``
     - in
     - 1
     - The beat completes one response.
   * - ``fab_rsp_kind``
     - in
     - 2
     - 0 memory data, 1 clean probe response, 2 dirty probe response with data, 3 write-done.
   * - ``fab_rsp_tag``
     - in
     - 6
     - Transaction tag.
   * - ``fab_rsp_beat``
     - in
     - 3
     - Beat index in the line of a data beat.
   * - ``fab_rsp_data``
     - in
     - 64
     - Data beat.

Requests
~~~~~~~~

A request is a command beat followed, for a write, by ``count`` + 1 data beats on the same channel. The command
beat holds these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``kind``
     - 1 coherent posted write, 2 coherent non-posted write, 3 coherent read of a whole line.
   * - 8:3
     - ``tag``
     - Transaction tag.
   * - 11:9
     - ``count``
     - Data beats minus 1 for a write, 7 for a read.
   * - 26:12
     - reserved
     - 0.
   * - 63:27
     - ``addr``
     - Address bits 39:3. For a read, bits 5:3 are 0.

The bridge sends a request only while it holds a credit of its channel. One credit covers a command and its data.
Both counters are 0 after a hub reset, and they are not changed by a link reset.

A posted write is sent cut-through. Its command beat leaves as soon as the command and its first data beat are in
the bridge, and later beats follow as they arrive from the link. Between its command beat and its last data beat the
request channel carries only that write, with idle cycles where beats have not yet arrived. A non-posted write is sent
only when all its beats are in the bridge, so it never holds the channel. When both channels have a request ready,
the posted one goes first, except that a ready non-posted request goes next after each posted write.

Tags 0 to ``POSTED_DEPTH`` - 1 belong to the posted queue entries. Tags ``POSTED_DEPTH`` to 63 are allocated to
non-posted requests. A read is sent with a probe of the same tag in the same cycle, and it needs a non-posted credit,
a probe credit, a free tag and a free response slot (32 slots of 8 beats). A non-posted write needs a non-posted
credit and a free tag. A posted write needs a posted credit.

Responses
~~~~~~~~~

A read completes when its memory data (8 beats, one of each index) and ``PROBE_COUNT`` probe responses have arrived.
A clean probe response is one beat. A dirty probe response is 8 beats of the line, and its data replaces the memory
data of the same beat whichever of the two arrives first. A write completes with one write-done. Beats of different
responses may interleave in any order and on any tags, one beat per cycle, and ``fab_rsp_ctl`` is 1 on the beat that
completes each response. The bridge takes a beat every cycle, also back to back on one tag. A beat on a tag that is
not outstanding, a response of a kind that its transaction does not take, or a response beyond the expected number is
ignored and sets ``ERR_STATUS.UNEXPECTED``.

The fabric must keep the order of requests from this bridge on each channel. The home must invalidate every cached
copy of a line, and merge dirty data, before it returns write-done for a DMA write to that line. The bridge sends no
probe for a write.

Ordering and outcomes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - posted writes of any streams
     - sent in link arrival order, so the later of two writes to one line is the one that memory keeps
   * - read or non-posted write without ``pass_pw``, behind a posted write of its stream
     - sent only after the write-done of every older posted write of its stream, so a read returns the written data
   * - the same with ``pass_pw``
     - may be sent before those write-dones, so a read returns either old or new data
   * - the same with ``pass_pw`` while ``CTRL.STRICT_ORDER`` is 1
     - as without ``pass_pw``: sent only after those write-dones, so a read returns the written data
   * - request behind a posted write of another stream
     - no order, the outcome is free
   * - two reads of one line
     - independent, each returns the line as the home ordered it; their responses may leave in either order
   * - dirty probe data and memory data for one beat
     - the dirty data is returned, whichever arrives first
   * - non-posted requests among themselves
     - sent in arrival order
   * - fabric credits of one channel at 0
     - that channel waits; the other channel and the responses carry on
   * - no free tag or response slot
     - the non-posted queue waits at its head; posted writes carry on
   * - response credits at 0
     - completed reads wait, holding their slots; posted writes carry on
   * - queue or buffer full
     - cannot happen while the link layer keeps to its credits

``CTRL.STRICT_ORDER`` changes only how a non-posted request is ordered against the posted writes of its own stream.
The bridge takes the bit when the request enters the non-posted queue, a few cycles after its command beat, and the
request keeps that ordering until it is sent. A write to the bit therefore affects only requests that enter the
queue later. A request whose command beat arrives after the write's data phase takes the new value, one whose command
beat arrived at least 1 us before it keeps the old value, and one in between may be ordered either way. A request
already queued with the bit at 1 still waits for the write-dones after the bit is cleared, and one queued
with the bit at 0 may still pass them after the bit is set. Posted writes, requests of other streams, non-posted
requests among themselves and responses are the same with the bit at 0 or 1. With the bit at 0 the bridge behaves
exactly as release 1.3.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size. Every access is taken as a word access to the word at ``ahb_haddr[11:2]``, and a write takes
       all 32 bits of ``ahb_hwdata``.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - The data phase ends in this cycle.
   * - ``ahb_hresp``
     - out
     - 1
     - Always 0 (OKAY).
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the data phase.

A write has no wait state. A read has one wait state, in which the word at the captured address is selected, so
the address goes straight into a register. An address phase in the first cycle after ``fclk_rst_n`` rises is
taken, and its data phase is held with ``ahb_hreadyout`` at 0 until the rest of the ``fclk`` domain has left reset,
which takes at most 4 cycles. The registers are reached normally during and after a link reset.
Unmapped addresses read 0 and ignore writes, and writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x10CB_xx02
     - Bits 15:8 give ``POSTED_DEPTH``. Bits 7:0 give the revision, 0x01 up to release 1.3 and 0x02 from
       release 1.4.
   * - 0x004
     - ``CTRL``
     - 0 ``ISSUE_ENABLE``
     - RW
     - 1
     - 0 stops new requests to the fabric. Issued ones complete. No command beat starts later than 4 ``fclk`` cycles
       after the data phase of the write that clears it.
   * - 0x004
     - ``CTRL``
     - 1 ``STRICT_ORDER``
     - RW
     - 0
     - 1 orders every non-posted request as one without ``pass_pw``. It is taken when the request enters the
       non-posted queue.
   * - 0x008
     - ``PROBE_COUNT``
     - 2:0
     - RW
     - 2
     - Probe responses that each read waits for, taken when the read is chosen, 4 ``fclk`` cycles before its command
       beat.
   * - 0x00C
     - ``CREDIT_INIT``
     - 4:0 ``PCMD``, 11:8 ``NPCMD``, 21:16 ``PDAT``, 29:24 ``NPDAT``
     - RW
     - ``POSTED_DEPTH``, 8, 32, 32
     - Initial link receive credits, applied when ``link_ready`` next rises. A value of 0 or above the maximum
       gives the maximum. A write whose data phase ends less than 7 ``lclk`` cycles before ``link_ready`` rises
       may be applied only at the next rise.
   * - 0x010
     - ``ERR_STATUS``
     - 0 ``CORRECTED``, 1 ``POISON_FABRIC``, 2 ``POISON_LINK``, 3 ``MALFORMED``, 4 ``UNEXPECTED``, 5 ``LINK_RESET``,
       6 ``OVERFLOW``
     - W1C
     - 0
     - Sticky error flags. ``CORRECTED`` is a single-bit error corrected in any buffer. ``POISON_FABRIC`` is a
       beat sent with ``fab_req_poison``. ``POISON_LINK`` is a beat sent with ``link_tx_poison``.
       ``LINK_RESET`` is set by every link reset alone that begins while ``link_ready`` is 1. One that begins while
       ``link_ready`` is 0, as after a hub reset or at power-up, may leave it 0. A flag whose event arrives in the
       cycle of a write that clears it stays set.
   * - 0x014
     - ``ERR_CORRECTED``
     - 15:0
     - RO, write clears
     - 0
     - Corrected words, saturating.
   * - 0x018
     - ``ERR_UNCORRECTABLE``
     - 15:0
     - RO, write clears
     - 0
     - Poisoned beats sent on either port, saturating.
   * - 0x01C
     - ``POSTED_COUNT``
     - 31:0
     - RO
     - 0
     - Posted writes sent to the fabric, wrapping.
   * - 0x020
     - ``NONPOSTED_COUNT``
     - 31:0
     - RO
     - 0
     - Non-posted requests sent to the fabric, wrapping.
   * - 0x024
     - ``RESPONSE_COUNT``
     - 31:0
     - RO
     - 0
     - Responses handed to the link side, wrapping.
   * - 0x028
     - ``ERR_INJECT``
     - 7:0 ``CODE_MASK``, 10:8 ``BEAT``, 13:12 ``TARGET``, 16 ``ARM``
     - RW
     - 0
     - While ``ARM`` is 1, the next word written into buffer ``TARGET`` (0 response, 1 posted, 2 non-posted) at
       beat ``BEAT`` of its packet has its code XORed with ``CODE_MASK``, and ``ARM`` then clears. ``TARGET`` 3
       selects no buffer, and ``ARM`` then stays 1. The arm reaches each buffer within 4 cycles of that buffer's
       write clock after the write's data phase, and a word written in that time may or may not be the one hit. A
       write while ``ARM`` is 1 reaches the posted and non-posted buffers within 12 ``lclk`` and 8 ``fclk`` cycles,
       and until then a word can be hit under the earlier value. A
       word of the response buffer is at beat index ``fab_rsp_beat`` of its line. A mask of one bit gives a
       corrected error and a mask of two bits an uncorrectable one. A larger mask acts as the code decodes it, and
       can give a corrected beat with one data or byte-enable bit flipped.
   * - 0x02C
     - ``STATUS``
     - 0 ``READY``, 1 ``LINK_UP``, 2 ``LINK_RESET_ACTIVE``, 13:8 ``TAGS_IN_USE``, 21:16 ``SLOTS_IN_USE``,
       28:24 ``POSTED_IN_USE``
     - RO
     - 0x5
     - ``READY`` is 1 once the ``fclk`` domain is out of reset, and ``LINK_UP`` once the ``fclk`` side has completed
       the reset handshake. ``LINK_RESET_ACTIVE`` is the inverse of ``LINK_UP``. The other fields count the
       non-posted tags, response slots and posted entries in use.

A request is counted in ``POSTED_COUNT`` or ``NONPOSTED_COUNT``, and its tag and slot are counted in ``STATUS``,
from two ``fclk`` cycles before its command beat.

Each buffer word is 64 data bits and 8 byte enables under an 8-bit SEC-DED code. A single-bit error in a word is
corrected on its way out and counted. A double error makes the beat poisoned on its way out.

Resets
------

No port takes a transfer while the logic behind it is in reset. ``link_ready`` is the link port's guard, the fabric
is reset with the hub, and the AHB port holds its first data phase after a hub reset with wait states.

Hub reset
~~~~~~~~~

``fclk_rst_n`` resets the whole block, the ``lclk`` domain through its own reset synchronizer. All queues, tags,
slots, credits and counters are cleared, and the registers return to their reset values. ``link_ready`` falls at
once and rises again once both domains are out of reset and the link reset handshake below has run, after which the
initial credits are granted. The fabric must grant its request and probe credits again after the hub reset.

Link reset alone
~~~~~~~~~~~~~~~~

``lclk_rst_n`` low with ``fclk_rst_n`` high is a warm reset of the link, however short the pulse. ``link_ready`` and
the other link outputs fall at once. The rest of the link side is cleared at the third ``lclk`` edge after the fall
(the fourth when its synchronizer resolves late), so a beat or transmit credit pulse that arrives before then can
still be taken. A beat is then written and counted whole. After that nothing is taken from the link until
``link_ready`` rises again. The ``fclk`` side then does the following:

- It stops taking commands from the link side and discards queued commands that have not been sent. A request can
  still be sent up to 3 ``lclk`` and 8 ``fclk`` cycles after ``lclk_rst_n`` falls.
- A posted write that has been sent with beats still missing is ended with those beats poisoned and their byte
  enables 0. Every beat taken before the link side is cleared is written and counted, so only beats that the link
  layer never sent are missing.
- It waits until every sent posted write has its write-done and every sent non-posted request has completed. Read
  data and target-done responses of these requests are dropped.
- It frees every response slot and clears its side of every crossing and credit counter.

Only then does the link side clear its own side, and ``link_ready`` rises with new initial credits. The registers,
the fabric credits and ``ERR_STATUS`` keep their values, and ``ERR_STATUS.LINK_RESET`` is set as the register table
gives. The link reset completes only after all sent fabric requests have completed, so it lasts as long as the
slowest outstanding fabric response.
