Verification
============

The top-level testbench ``issoire_iocb_tb`` drives the block from its ports alone and checks every transfer that
leaves it. It was written from doc/interface.rst, without the RTL, and it reads the posted queue depth from the
``ID`` register, so it runs at any ``POSTED_DEPTH``. ``fclk`` takes its period from ``+period_ns``, and ``lclk`` runs
at 10.0 ns and starts 2.3 ns late, so the two drift against each other. ``scan_clk``, ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/iocb_tb_pkg.sv``
     - Transaction-level model: packets, the home memory image and up to eight caches with clean and dirty lines,
       the ordering rules, the expected fabric requests and link responses, and the error tallies behind the
       register checks.
   * - ``tb/iocb_link_agent.sv``
     - Link layer. It sends packets only against the credits it holds and only while ``link_ready`` is 1, drops
       its credits when ``link_ready`` falls, returns response credits, and checks every response.
   * - ``tb/iocb_fabric_agent.sv``
     - Fabric. It grants request and probe credits, checks every request and probe, keeps the home memory and
       answers with memory data, clean and dirty probe responses and write-dones.
   * - ``tb/iocb_ahb_master.sv``
     - AHB-Lite master with wait states, and transfers that start in a chosen cycle.
   * - ``tb/issoire_iocb_tb.sv``
     - Clocks, resets, the block, the runs and a watchdog.
   * - ``tb/kit_cells.sv``
     - Behavioural clock gate and clock mux of the kit, for Verilator builds outside sign-off, which cannot read
       the kit's cell models.

The fabric agent is the home. A write takes effect when its write-done is sent, after the home has merged dirty data
and invalidated every cached copy. A read takes the line as it stands when its request arrives, and a dirty copy then
goes back to memory and stays in its cache as clean. Requests of one channel to one line take effect in arrival
order. The memory data of a read with a dirty copy is the stale memory line, so a wrong merge shows in the data.

Every request on the fabric is matched against the link request that it serves, in link arrival order per channel. Its
kind, tag range, address, count, data, byte enables and poison are checked, as are the credits of its channel, the
probe that must come with a read, and the exclusive use of the request channel by an open posted write. A request
without PassPW must leave after the write-done of every older posted write of its stream has been taken. Every link
response must come with the request's ``unit_id``, ``src_tag`` and ``count``, in any order (the release order is not
checked), the model's line data, the expected poison and a response credit. At rest the receive credits must be back
at their initial values, ``STATUS`` must show no tag, slot or posted entry in use, and ``ERR_STATUS`` and the five
counters must equal what the ports have shown.

The agents drive and sample at the falling edge, so a domain that launched its outputs on the wrong edge would still
pass every cycle check. The testbench therefore also checks, in every run, that each link output changes only in the
time step of a rising ``lclk`` edge and each fabric and AHB output only in that of a rising ``fclk`` edge. A reset
is exempt while it is asserted, since it clears the output registers at once.

Fabric responses can come in order, with probe responses first, shuffled or alternating, with beats in order or
shuffled, one tag at a time (back to back on one tag) or interleaved over all open tags, with idle gaps and with
delays per request. Each of these, and the fabric and response credits, can be held and released by the runs.

Runs
----

Each run is one ``+test=NAME`` entry and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and its reason.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review case
   * - ``workload``
     - Isolated posted writes for latency, 64 back-to-back 64-byte posted writes, a stream of 64 full-line reads
       answered back to back on one tag, then 600 mixed requests with interleaved responses and dirty lines. It prints
       the five figures below.
     - DR-3 (back-to-back responses)
   * - ``ordering``
     - Posted writes of several streams to few lines, reads and non-posted writes behind posted writes of their own
       stream with and without PassPW, requests behind other streams, repeated reads of one line and non-posted
       requests among themselves. A read behind a posted write whose line is dirty in a cache and whose write-done
       comes 100 cycles late must return the written line and follow the write-done. The write-done of a single
       posted write is then swept from four cycles before to fifteen after the arrival of a read of its stream, with
       no later write, and the read must leave within 30 cycles of the later of the two.
     - DR-1, DR-2
   * - ``probe_merge``
     - Dirty probe data against memory data in every response order, with beats in order and shuffled, one tag at a
       time and interleaved, and with three probe responders. Every tag but one held by non-posted writes, a read on
       the last tag, and a second read that can only get that tag once the first has been released. A read that
       gets its credit at a swept offset from the last response of another read.
     - DR-3
   * - ``credits``
     - Non-posted, posted and probe credits of the fabric held in turn, every non-posted tag held, every response
       slot held, and response credits at 0 after a link reset. With 40 posted beats left unread, the posted data
       credits held by the link layer must fit the rest of the 256-beat buffer. After 260 response credits are
       returned at once, 24 responses must leave with no further return, so the counters saturate instead of
       wrapping. Posted writes must carry on in every case, and the
       held channel must stop at exactly the credits it had.
     - DR-5
   * - ``ecc``
     - Single and double errors injected with ``ERR_INJECT`` into beats 0, 3 and 7 of both inbound buffers and beats
       0, 5 and 7 of the response buffer, with the counters and flags checked. Single errors go into every beat of
       both inbound buffers and ten response beats, so the link-side corrected count passes 8 before it is read. Double errors in beats 0 and 7 of four slots of a 16-read stream, which must
       still leave at one beat per cycle with the poisoned beats marked.
     - DR-6
   * - ``nonposted``
     - Non-posted writes with target-done and reads of the written lines, line-crossing and reserved-kind commands,
       responses on tags that are not outstanding, one probe response more than ``PROBE_COUNT``, and a read sent
       without a credit while the non-posted queue is full.
     -
   * - ``link_reset``
     - A link reset at six points of sustained traffic, each followed by a write and a read as soon as credits
       allow, with register writes and read-backs in the first cycle after ``lclk_rst_n`` rises and in the first
       cycle after ``link_ready`` rises. Three link resets between beats 5 and 6 of a posted write that is on the
       fabric, whose missing beats must come poisoned with byte enables 0.
     - DR-4, DR-5, DR-7
   * - ``link_reset_loop``
     - Forty link resets in a row, every other one with a read still open. The initial credits are counted after
       each quiet reset, and all 32 slots must be usable at the end.
     - DR-5
   * - ``hub_reset``
     - Three hub resets in mid-traffic, each with a register write and read-back in the first cycle after
       ``fclk_rst_n`` rises (at most 4 wait states), the register reset values, and a write and read sent as soon as
       ``link_ready`` and the credits allow.
     - DR-7
   * - ``registers``
     - Reset values, read-only and unmapped addresses, the read-write fields, ``ISSUE_ENABLE``, ``PROBE_COUNT`` from
       0 to 4, ``ERR_STATUS`` write-one-to-clear, the error counters, and ``CREDIT_INIT`` with small values, 0 and
       values above the maximum, applied at the next rise of ``link_ready``.
     -
   * - ``random +seed=1``, ``random +seed=2``
     - 1200 random requests over twelve lines and five streams, with random response orders, gaps, delays, dirty
       lines, held credits and ``PROBE_COUNT`` changes.
     - DR-1, DR-3
   * - none
     - The scan shift simulation through every chain covers the reset synchronizers in test mode, which this
       testbench does not enter.
     - DR-8

Figures
-------

The workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is measured
   * - ``posted_write_interval_lclk``
     - Mean ``lclk`` cycles between the command beats of the 64 back-to-back 64-byte posted writes.
   * - ``posted_write_latency_fclk``
     - Worst time over the isolated posted writes from the ``lclk`` edge that takes the command beat to the ``fclk``
       edge that launches it on ``fab_req_valid``, in ``fclk`` cycles.
   * - ``inbound_beats_per_cycle``
     - Beats taken over beats offered by the link layer during the back-to-back posted writes.
   * - ``outbound_beats_per_cycle``
     - Beats of the read stream over the ``lclk`` cycles from its first to its last beat.
   * - ``collector_stall_cycles``
     - Response beats sent back to back on one tag whose response did not reach the link correctly.

Limits
------

The counters are not run to saturation or wrap, because that takes 65,535 or 2\ :sup:`32` events. Response command and
data credits are returned up to 8 of each in normal traffic, and once 260 at a time, since the interface gives no
maximum. The testbench spends a non-posted command credit on each command of a reserved kind, and the receive credits
are checked at rest before and after a link reset like all others. The bench never sends a beat in the first
``lclk`` cycles of a link reset, where doc/interface.rst lets it still be taken, and it does not check the release
order of responses. A zero-delay simulation cannot show a reset that changes a macro input inside its hold window, so
``make link-reset-reach`` checks the netlist for the cause instead (below).

Mutant survivors
----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic. With the default draw on release 1.5's
RTL the testbench catches 28 of the 30 and 19 of the 20, and survivors 13 and 16 (all) and 98 (control) remain.
None of the three changes what the ports show in functional operation, and we keep no test for them. Mutant 96 of
the control draw, the fabric flush state without its reset, is caught only by the hub resets at the end of a link
reset's handshake in the hub_reset run (Release 1.5 below).

- Survivor 13 is a lost reset on the second stage of the link-side corrected-error synchronizer
  (``u_link_corrected_count``). The ``fclk`` reset synchronizer keeps the first stage, and every register that reads
  the second, in reset from the fall of ``fclk_rst_n`` until two ``fclk`` edges after its rise. The second stage
  takes the first stage's 0 at the first edge in that time, however short the hub reset, so ``ERR_CORRECTED`` reads
  0 from the first access after it. Only ``test_mode``, which hands the port reset straight to the registers, would
  show the difference, and test mode carries no traffic.
- Survivor 16 holds the non-posted command crossing's term of ``fabric_side_zero`` at 1. The ``lclk`` side reads
  ``fabric_side_zero`` only to leave ``LINK_CLEARED`` for ``LINK_RUN``, and it enters ``LINK_CLEARED`` only on the
  synchronized ``flush_ack``. The ``fclk`` side raises ``flush_ack`` at the same edge at which its clear sets the
  crossing's read pointer to 0. It pops no command again until it is back in ``FABRIC_NORMAL``, which needs
  ``link_active`` and so comes after ``LINK_RUN``. The read pointer and ``flush_ack`` reach ``lclk`` through
  two-flop synchronizers under the same reset, so the synchronized pointer already reads 0 when the synchronized
  ``flush_ack`` is first seen, and it stays 0 until the ``lclk`` side has left ``LINK_CLEARED``. This holds for any
  ratio of the two clocks and however many commands the crossing held at the reset. The term is therefore 1
  whenever it is read, and the mutant is equivalent. The posted crossing's term is cleared at the same edge and
  is in the same position.

  The ``link_reset`` run already makes one link reset while the non-posted crossing holds commands that the posted one
  does not, with the crossing's read pointer away from 0. We also simulated 600 further link resets at random points
  of mostly non-posted traffic (four seeds), 247 of them with commands left in the non-posted crossing and none in the
  posted one. A monitor inside the block found ``fabric_side_zero`` at 1 in every cycle of ``LINK_CLEARED``, and every
  output was the same at every edge of its clock with and without the mutant. That simulation is not kept, because the
  testbench may not look inside the block.

- Survivor 98 writes an ``order_index`` entry of the ordering unit in a cycle without an enqueue. The entry written
  is the one at ``order_write``, which holds a queued write only when all ``POSTED_DEPTH`` entries are queued and
  unsent. That write is then the head, whose index ``head_index`` already holds, and the entry is written again by
  the next enqueue before it is read. Otherwise the entry is free. The change therefore reaches the posted head
  fields only while the head is not valid, and ``request_gen`` reads them only when it sends the head.

Equivalence with the RTL
------------------------

Sign-off's ``rtl`` check proves 22,130 of its 22,134 compare points between the final netlist and the RTL. The four
left are the next states of ``u_ordering_unit.posted_in_use[1]`` to ``posted_in_use[4]``. They are not proved, and
rest on 64 random runs of 20,000 cycles, which found no difference. Synthesis kept these registers one to one, under
their RTL names, and their clock and reset are proved. What it changed is their next-state logic, the count of set
bits among the 24 ``posted_valid`` flops. The RTL adds the bits one at a time in a loop. Yosys merges that chain of
additions into one multi-operand add and builds it as a tree of full adders, and ABC then maps the tree into 116 cells
in the final netlist, 34 of them XOR or XNOR, on paths 15 to 20 cells deep. To prove bits 1 to 4, the check has to
show that two differently built 24-input adders give the same carries, and its solver stops at its effort limit. Bit 0
is the parity of the 24 bits, an XOR tree in both forms, and is proved. ``posted_in_use`` drives only the
``POSTED_IN_USE`` field of ``STATUS``.

Release 1.4
-----------

Release 1.4 added ``CTRL.STRICT_ORDER`` and the revision field of ``ID`` (doc/interface.rst) and kept the twelve runs.
Every earlier case is unchanged, except that the expected revision in ``ID`` is 0x02, both at power-on in every run
and in the registers run. The new cases are appended to the ordering, hub_reset, registers and random runs, after what
those runs already did.

The reference model keeps the value that the bench last wrote to ``CTRL.STRICT_ORDER`` and records, for every
non-posted request, the value under which it entered the non-posted queue. The check that a request leaves only
after the write-done of every older posted write of its stream now applies to every request without PassPW and to
every request queued with the bit at 1. Entry into the queue is not visible at the ports, so a request whose
command beat came less than 1 us before a change of the bit is left free, as doc/interface.rst allows. The cases
below also check the other direction, that a PassPW request queued with the bit at 0 does pass the posted writes of
its stream.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``ordering``
     - ``CTRL`` after power-on
     - Reads 0x1, so ``STRICT_ORDER`` resets to 0.
   * - ``ordering``
     - bit at 1, on two streams
     - Three posted writes of one stream with their write-dones held, then a PassPW read of another stream, and a
       PassPW read and a PassPW non-posted write of the same stream. The other stream's read must leave. The read
       and the write of the stream must still be queued 200 cycles after the last posted write has left, and again
       after the write-dones of the two younger writes. They leave only after the oldest write-done, and the read
       returns the written line.
   * - ``ordering``
     - bit at 0, same traffic
     - The read and the write of the stream must leave while all three write-dones are held.
   * - ``ordering``
     - bit cleared in mid-traffic
     - A PassPW read is queued with the bit at 1 behind a posted write whose write-done is held, and the bit is then
       cleared. The read must still wait for the write-done and return the written line.
   * - ``ordering``
     - bit set in mid-traffic
     - With ``ISSUE_ENABLE`` at 0, a PassPW read is queued behind two posted writes with the bit at 0, and ``CTRL`` is
       then written with 0x2. ``CTRL`` must read 0x2, no request may leave and ``POSTED_IN_USE`` must be 2. A second
       PassPW read is queued and ``ISSUE_ENABLE`` is set. The first read must leave while the write-dones are held,
       and the second must wait for them.
   * - ``hub_reset``
     - reset value after a hub reset
     - The bit is set, 60 random requests are sent and a hub reset comes in mid-traffic. ``CTRL`` must read 0x1 in the
       first access after it, and the bit-0 case above must pass without a write to ``CTRL``.
   * - ``registers``
     - read-back beside ``ISSUE_ENABLE``
     - ``CTRL`` reads 0x1 before the bit is written, 0x3 after writing 0x3, 0x0 after writing 0xFFFF_FFFC and 0x2
       after writing 0xFFFF_FFFE. With 0x2, posted writes and reads (one with PassPW) must not leave for 200 cycles.
       After 0x3 they drain, and after 0x1 the register reads 0x1.
   * - ``random +seed=1``, ``random +seed=2``
     - bit changed at random points
     - 400 more random requests, with write-done delays of 10 to 60 cycles and the bit toggled before about one
       request in 25. Every request is checked by the reference model as above.
   * - every run
     - ``ID`` revision
     - ``ID`` bits 7:0 read 0x02 at power-on.

The message model (doc/models.rst) carries the bit as a register that one rule may change twice in a run, at any
point, also while requests taken under the other value wait in the non-posted queue. It records the bit when a
request is queued, and at issue it asserts that a request queued with the bit at 1 has no older posted write of its
stream without its write-done ("request taken with STRICT_ORDER passed an older posted write of its stream"). The
older writes are recorded from the bit and PassPW directly, apart from the dependency vector that the issue rule
reads. A read queued with the bit at 1 is also held to the data property of a read without PassPW. The broken
variant messages-ignore-strict builds the dependency vector from PassPW alone, as release 1.3 does, and fails that
property. The pipeline model is unchanged, because the bit changes only the PassPW term of a new vector, whose timing
it already checks for requests without PassPW.

.. list-table:: Model runs with the bit (``make model``)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - messages
     - 10,837,450
     - 60,485,738
     - 211
     - no error, all covers hit
   * - messages-ignore-strict
     - 925
     - 2,010
     - 0
     - fails the STRICT_ORDER property, as required
   * - messages-queued-only
     - 1,054
     - 2,197
     - 0
     - fails the order property, as required
   * - pipeline
     - 4,639,248
     - 44,682,874
     - 289
     - no error, all covers hit

The bit multiplies the message model's states by about five. These times were taken on a machine loaded with other
work (a load of about 15 on 15 cores), at half to two thirds of the speed of the earlier runs, so both good models
stayed within the five-minute limit with little margin. The other broken variants fail as before.

Sign-off of the patched design, ``signoff run eco/issoire_iocb_eco_1_4.toml --only
lock,design,bench,coverage,mutants`` (run folder build/signoff/eco_fn), gave these figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all 12 runs pass
   * - coverage, lines
     - 99.775% (888 of 890)
   * - coverage, branches
     - 98.98% (291 of 294)
   * - mutants, all
     - 28 of 30 (bar 26), survivors 13 and 17
   * - mutants, control
     - 19 of 20 (bar 14), survivor 98

The draw holds no mutant in the new logic, and the three survivors are those of release 1.3 described above. We
therefore also ran two hand-made changes of the patched RTL with the full bench, outside sign-off.

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail, first failure
   * - ``strict_order`` reset to 1 in ``ahb_regs``
     - ordering (``CTRL`` after power-on reads 0x3) and hub_reset (``CTRL`` after the hub reset reads 0x3)
   * - ``pass_posted`` tied to 0 in ``ordering_unit``, so every request is ordered
     - ordering and hub_reset (the PassPW read of the bit-0 case is never sent while the write-dones are held)

The random runs check only that no request passes where it must not. They cannot show a request that is held
without need, which only the directed bit-0 cases do.

On release 1.3's RTL the patched testbench fails every run at the ``ID`` check of power-on, with ``ID reads
10cb1801`` (run folder build/signoff/eco_fn_bad). With the three ``ID`` checks relaxed to revision 0x01 in a scratch
copy of the testbench (run folder build/signoff/eco_fn_relaxed), the runs that hold new cases fail at them and the
other seven pass.

.. list-table::
   :header-rows: 1

   * - run
     - first failure on release 1.3
   * - ``ordering``
     - request 557 (unit 24) sent before the write-done of older posted write 553
   * - ``hub_reset``
     - request 947 (unit 1) sent before the write-done of older posted write 945
   * - ``registers``
     - ``CTRL`` with ``STRICT_ORDER`` reads 0x1, expected 0x3
   * - ``random +seed=1``
     - request 3611 (unit 1) sent before the write-done of older posted write 3603
   * - ``random +seed=2``
     - request 3695 (unit 4) sent before the write-done of older posted write 3684

Release 1.5
-----------

Release 1.5 mends five faults at resets and in error injection (doc/spec.rst, Resets, and doc/interface.rst). The
new cases sit in the twelve runs, and each fails on release 1.4's RTL. One more check applies to every run:
``link_ready`` must be 0 when ``lclk_rst_n`` rises and for two ``lclk`` periods after.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
     - first failure on release 1.4
   * - ``hub_reset``
     - fabric credits at the release
     - The fabric agent grants its whole pool, one credit of each kind, in the first ``fclk`` cycle after
       ``fclk_rst_n`` rises. A 64-byte posted write and a read must then reach the fabric.
     - request 1102 was never sent to the fabric
   * - ``hub_reset``, ``credits``
     - transmit credits before ``link_ready``
     - After a hub reset and after a link reset the link agent pulses both transmit credits in every cycle while
       ``link_ready`` is 0, then returns one of each. Of eight completed reads exactly one response may leave until
       more credits come.
     - response sent without a response command credit
   * - ``registers``
     - ``CREDIT_INIT`` during a link reset
     - 0x15170209 is written 0.1 us into a 5 us link reset and must give 9, 23, 2 and 21 credits, and a write 1 us
       before the release must be applied as well.
     - receive credit 2 above its maximum: 3 held, 2 allowed
   * - ``link_reset``
     - link reset in mid-write
     - ``lclk_rst_n`` falls 0.3 ns after the edge that takes beat 2, 5 or 7 of a posted write. Every beat taken before
       the reset must reach the fabric whole, and the rest must come poisoned with byte enables 0.
     - posted write 1465 beat 2 taken before the link reset but sent poisoned
   * - ``ecc``
     - ``ERR_INJECT`` written again while armed
     - 0x0001_1001 is followed 100 to 400 ns later by 0x0001_1003, and in a second case by 0x0001_2003. The posted
       or non-posted beat 0 must then leave poisoned, and the other write clean. A rewrite to ``TARGET`` 0 works as
       before.
     - request 80 beat 0: injected double error sent without poison
   * - ``link_reset_loop``
     - short link reset pulse
     - Two 2 ns pulses on ``lclk_rst_n`` between ``lclk`` edges. Each must drop ``link_ready`` and be followed by the
       full initial credits and traffic.
     - passes, since release 1.4's link side took the pulse asynchronously. It fails when ``link_run`` samples
       ``lclk_rst_n`` instead of the port registers' reset synchronizer (0 credits granted).

Each case was also run against the repaired RTL with its own repair undone, one at a time, and failed there. The
hub_reset run also resets the hub at 28 points spread over the end of a quiet link reset's handshake, and each
time the link must come up with its full initial credits and carry a write and a read. A fabric flush state that
a hub reset does not clear stays in ``FABRIC_RESUME`` there, and neither side moves again. The
link reset in mid-write cannot show the hold fault itself in a zero-delay simulation. It checks the consequence that
no beat taken before the reset is lost. The cause, an asynchronous clear that reaches a macro input or another
register's data input, is checked on the netlist by ``make link-reset-reach`` (scripts/link_reset_reach.tcl). It
follows ``lclk_rst_n`` through clear arcs and fails if it reaches a macro pin or a register data pin. On release 1.4's
synthesized netlist it reaches 202 macro pins and 1,095 register data pins, on release 1.5's none, and
``make link-reset-reach-bad`` shows it failing on one ingress register reconnected to the port reset.
