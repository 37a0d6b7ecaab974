Protocol models
===============

The ordering and coherence rules of the bridge are checked by two Murphi
models before the RTL of ``ordering_unit``, ``request_gen`` and
``probe_collector`` is written. ``model/messages.m`` works at the level of
messages between the link, the bridge, the fabric home and the caches.
``model/pipeline.m`` works cycle by cycle on the collector pipeline, the
dependency vectors and the tag table port. Both are kept at the smallest size
at which requests still collide.

The target ``model`` in ``model/model.mk`` runs them with Rumur
(``make -f model/model.mk model`` from the top of the repository). For each
model it generates the verifier, compiles it with ``cc -O2 -mcx16 ... -lpthread``
and runs it with a limit of five minutes. It also builds the broken variants
listed below from the same sources with ``sed`` and requires each of them to
stop with a counterexample for the expected property. The target fails if a
model fails, if a variant passes or fails for another reason, or if anything
times out. Outputs and logs are written to ``build/model/``. The target runs
outside CI and needs the apt package ``rumur`` and a C compiler.

Free entries, messages and registers are undefined in both models, so idle
fields never multiply the state count.

Message model
-------------

The message model contains the link device, the ordering unit, the request
generator, the collector with its response slots, link egress, the two fabric
request VCs, the probe channel, an unordered response network, one home and
two caches.

- The device sends posted writes and non-posted reads and writes on two
  streams (UnitIDs), with and without PassPW, within its link credits.
- A register write may toggle ``CTRL.STRICT_ORDER`` at any point of a run,
  also while requests queued under the other value wait. A non-posted request
  records the bit as it enters the non-posted queue, and with the bit at 1 it
  gets the dependency vector of a request without PassPW.
- The posted queue issues in arrival order. A posted write may issue
  cut-through, before its last beat, and then holds the request channel until
  the last beat is sent.
- A posted entry and its credit are kept until write-done, so a posted write
  can be issued but not complete.
- A non-posted request issues from the head of its queue when its dependency
  vector is clear, a tag is free and, for a read, a response slot is free. A
  read also sends one probe to each cache.
- The home serves either VC head. For a DMA write it sends invalidates to the
  caches that hold the line, merges dirty data from the acknowledgements,
  writes memory and then returns write-done. For a read it returns memory data.
- A cache answers a probe with dirty data when it holds the line modified, and
  keeps the line. Processors read, write and evict through the home while it
  is idle.
- The collector counts memory data and PROBE_COUNT probe responses for a read
  and write-done for a write. Dirty data replaces memory data in whatever order
  they arrive.
- A link reset runs as specified: the link side drops its credits, the fabric
  side discards unissued commands, ends an open cut-through write, marks
  outstanding tags to drop their responses, waits for every issued posted
  write and non-posted request, frees the slots and acknowledges, and the link
  side then grants CREDIT_INIT again.

Every message is taken by a rule that checks the state of its receiver, and a
message that the receiver does not expect is an error. Every source of work
has a budget per run, so every run is finite. A rule that ends the run is
enabled only when the budgets are spent and the bridge has drained, and Rumur
checks for stuck states. A state without a successor is therefore a deadlock,
and the check shows that the drained end is reachable from every state.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - size
   * - streams (UnitID)
     - 2
   * - posted entries, non-posted entries
     - 2, 2
   * - non-posted tags, response slots
     - 2, 1
   * - release crossing entries for target done
     - 1
   * - caches (PROBE_COUNT), lines
     - 2, 1
   * - writes per run (DMA and processor together)
     - 2
   * - reads, processor reads and evictions, link resets per run
     - 2, 2, 1
   * - changes of ``CTRL.STRICT_ORDER`` per run
     - 2

The model checks:

- ownership: at most one cache holds the line modified, and then no other cache
  holds it;
- data: a read without PassPW, or queued with ``CTRL.STRICT_ORDER`` at 1,
  returns a version no older than the last posted write of its stream that
  arrived before it;
- order: posted writes of one stream complete in arrival order, and a
  non-posted request without PassPW never issues while an older posted write of
  its stream has no write-done;
- strict order: a request queued with ``CTRL.STRICT_ORDER`` at 1 never issues
  while an older posted write of its stream has no write-done. The older
  writes are recorded from PassPW and the bit directly, not from the
  dependency vector that the issue rule reads;
- credits: while the link is up, link credits plus used entries equal the queue
  depths, and target done reservations match what is outstanding;
- liveness: every dependency bit names a posted entry in use, and no state is
  stuck short of the drained end.

Cover properties confirm that the checks are not vacuous: a read waits for an
issued posted write, a PassPW request queued under ``CTRL.STRICT_ORDER`` waits
for an issued posted write, such a request still has a dependency bit set
after the bit is cleared, memory data arrives after dirty probe data, dirty
probe data is in flight while the home invalidates, and a posted write and a
read are outstanding during a link flush.

Pipeline model
--------------

The pipeline model runs one rule per fclk cycle. The rule's parameters are the
inputs of that cycle: one fabric response beat, one non-posted command, one
posted command with its arrival order against the non-posted one, and a
request channel credit. Link egress returns a slot between cycles, because it
runs on lclk.

- C0 registers the response port.
- C1 looks up the tag's count from flops, and for a data beat the slot's dirty
  mask. When C2 holds a response of the same tag that writes either of them
  back (a counting response with ``fab_rsp_ctl`` = 1, or a dirty beat), C1
  takes the value that C2 writes.
- C2 increments, compares with the expected count, writes the count back and
  decides the release. It writes a dirty beat into the slot and sets its mask
  bit, and writes a memory beat only where the looked-up mask bit is clear.
- A posted write-done released in C2 clears the posted entry and its column in
  every dependency vector in the same cycle. A non-posted release sets the
  tag's release-pending flop.
- The tag table port writes the entry at allocation. In a cycle without
  allocation, the picker reads the lowest-numbered release-pending tag and
  frees the tag at the end of that cycle. The entry is captured in the next
  cycle.
- The ordering unit builds a new vector from the next-cycle valid bits, that
  is, entries that stay valid after this cycle's C2 release and a posted write
  taken in the same cycle whose arrival is older.
- The request channel issues one request per cycle, posted first, with a ready
  non-posted request after each posted one.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - size
   * - posted entries (posted tags)
     - 1
   * - non-posted tags, non-posted entries
     - 2, 2
   * - response slots
     - 1
   * - probe responders (expected count of a read)
     - 1 (2)
   * - data beats per line
     - 2

The model checks:

- count: at every counting response in C2 the looked-up count equals the
  number of counting responses of that transaction already past C2, so no
  count is lost or doubled;
- release: a read is released exactly when its last response passes C2, no
  response of its tag follows, and every beat holds dirty data if a probe was
  dirty and memory data otherwise;
- tag table: a tag is never allocated while its release is pending, and the
  captured entry belongs to the transaction that was released;
- order: a non-posted request without PassPW never issues while an older posted
  write has no write-done;
- dependency: every set dependency bit names a valid posted entry that is older
  than the request, so no bit is left set after its only clear;
- stalls: the collector has no stall input, and a response beat can be offered
  in every cycle. Cover properties confirm counting responses back to back on
  one tag and one tag in all three stages.

Rumur's stuttering check is on as well, but the cycle rule always has a
successor, so progress in this model rests on the dependency check and on the
release and tag table checks.

Results
-------

The figures below are from the ``make model`` run of the release 1.4 change
(commit 061806a), with Rumur v2025.02.02, on a machine loaded with other work
(a load of 15 on 15 cores). Good models run with four verifier threads.
Broken variants run with one thread, so the search is breadth first and each
trace is a shortest one.

.. list-table:: Model runs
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
   * - pipeline
     - 4,639,248
     - 44,682,874
     - 289
     - no error, all covers hit

A state takes 237 bits in the message model and 164 bits in the pipeline
model. The register bit raised the message model from 2,194,155 states in
release 1.3 to 10,837,450. The whole target, with the eleven verifiers
generated and compiled, took about 15 minutes by the times of the files in
``build/model/``.

Both good models are now close to the five-minute limit. The message model
used 211 of its 300 seconds, a margin of 89 seconds. At this run's rate of
about 51,000 states per second the limit is reached at about 15.4 million
states, so the model can grow by about 40% before it times out. The pipeline
model used 289 seconds, 11 seconds short of the limit, and at its rate the
limit is reached at about 4.8 million states, 4% above its count. It took
between 168 and 203 seconds in earlier runs on an idle machine, so its margin
there is about a third. We have no figure for the message model with the bit
on an idle machine. On a loaded machine either model can time out, and the
target then fails.

.. list-table:: Broken variants
   :header-rows: 1

   * - variant
     - change
     - failing property
     - states
     - time (s)
   * - messages-queued-only
     - vector set from queued posted writes only
     - order at non-posted issue
     - 1,054
     - 0
   * - messages-ignore-strict
     - vector set from PassPW alone, as in release 1.3
     - strict order at non-posted issue
     - 925
     - 0
   * - messages-slot-leak
     - flush acknowledge keeps released slots
     - unexpected read response
     - 1,781,967
     - 81
   * - messages-early-ack
     - flush acknowledge ignores issued posted writes
     - credits
     - 13,402
     - 0
   * - messages-open-write
     - link reset leaves a cut-through write open
     - deadlock
     - 247,521
     - 10
   * - pipeline-no-bypass
     - C1 reads the count flops only
     - count
     - 259,580
     - 26
   * - pipeline-no-mask-bypass
     - C1 reads the dirty mask flops only
     - release data
     - 569,714
     - 91
   * - pipeline-current-valid
     - vector set from the current-cycle valid bits
     - dependency
     - 30,757
     - 3
   * - pipeline-early-free
     - tag freed at release instead of after the entry is read
     - tag table
     - 184,954
     - 36

Decisions for the specification
-------------------------------

Writing the models required the following choices. Each one belongs in the
specification and in doc/interface.rst where it concerns the ports.

#. A DMA read without PassPW must return data no older than the last posted
   write of its stream that arrived before it. Whether it sees a processor
   write made while it is outstanding is left to the fabric.
#. No order is assumed between the posted and the non-posted VC at the home.
   Within one VC the fabric keeps request order from one source.
#. A probe can meet a modified line before the home has invalidated it for an
   older DMA write, and its dirty data then wins over memory data. This is why
   a read waits for write-done, not for issue.
#. A read-shared probe to a modified line returns the dirty data and leaves the
   line with its owner. The bridge never writes probe data to memory.
#. The posted credit returns at write-done. The non-posted command credit
   returns when the request leaves the non-posted queue.
#. While a cut-through posted write holds the request channel, no non-posted
   request issues.
#. A non-posted write reserves one release crossing entry at issue, returned
   when link egress sends its target done. Reads are bounded by their slots.
   The number of write reservations is a sizing choice of the specification
   (one in the model). The RTL bounds the same releases another way: a
   completed transaction keeps its tag in its release-pending flop until the
   picker has room for it in the release crossing, so at most 40 target done
   releases can wait and the collector still never stalls. The model checks
   the reservation, not this bound. The bound is exercised by the testbench's
   credits run, which holds link transmit credits at 0 behind non-posted
   writes.
#. During a link flush, credits freed on the fabric side are not returned, and
   CREDIT_INIT is granted afresh after the handshake. The fabric side clears
   the target done entries of the release crossing when it sees the reset. A
   dropped read frees its slot when it completes, and the flush acknowledge
   frees every slot, including those whose release waits in the crossing.
#. The bypass value is the count that C2 writes back, which is 0 at release.
   Allocation also clears the count flop of the new tag.
#. The dirty mask of a data beat is looked up in C1 with the count and takes
   the same bypass from C2. Without it, a memory beat right behind a dirty
   beat of the same index overwrites the dirty data.
#. A posted write-done releases from C2 without a tag table access.
#. The picker takes the lowest-numbered release-pending tag. The tag is freed
   at the end of its read cycle, the entry is captured in the next cycle, and
   allocation may write the same tag in that capture cycle because the macro
   output already holds the read data.
#. The next-cycle valid bits include a posted write taken in the same cycle
   only when its arrival stamp is older than the non-posted request.
#. Tags and slots are allocated lowest-numbered first.

Counterexamples and tests
-------------------------

One counterexample came up while the message model was built. Non-posted
writes completed while link egress waited for link transmit
credits. Each completed write freed its tag, so further writes issued, and
their target done releases filled the release crossing beyond any fixed depth.
Because the collector cannot stall, decision 7 was added. The other
counterexamples come from the broken variants.

.. list-table:: Counterexamples
   :header-rows: 1

   * - case
     - counterexample
     - testbench test
   * - release crossing overflow
     - Target done releases pile up while link egress has no transmit credit.
     - Non-posted writes with link transmit credits held back: every target
       done arrives once credits return, and non-posted writes stop issuing
       while the reservations are used.
   * - messages-queued-only (DR-1)
     - A posted write of stream 1 issues, and a read of stream 1 without
       PassPW arrives before its write-done and issues at once.
     - Read behind an issued posted write, with the line dirty in a cache and
       write-done held back 100 cycles: the read returns the posted data, and
       its request follows the write-done.
   * - messages-ignore-strict
     - A posted write of stream 1 is queued, ``CTRL.STRICT_ORDER`` is set, and
       a PassPW read of stream 1 enters the queue and issues at once, ahead
       of the posted write.
     - PassPW read and non-posted write of one stream queued with the bit at 1
       behind three posted writes whose write-dones are held: both wait for
       the oldest write-done, and the read returns the written line, also when
       the bit is cleared while it waits.
   * - messages-slot-leak (DR-5)
     - A read completes, the link resets while its release waits in the
       crossing, and after link_ready the stale response is sent to a device
       with no read outstanding.
     - Link reset with a read response waiting in the release crossing: no
       response for the old read after link_ready, a new read gets a slot, and
       forty resets in a row leak no slot.
   * - messages-early-ack
     - A posted write issues, the link resets, and the flush is acknowledged
       before write-done, so POSTED_DEPTH credits are granted while one entry
       is still held.
     - Link reset while a posted write waits for write-done: link_ready stays
       low until after the write-done, and POSTED_DEPTH posted writes sent as
       fast as the credits allow all complete.
   * - messages-open-write (DR-4)
     - A cut-through posted write has issued without its last beat when the
       link resets, and nothing ends it, so write-done never comes and the
       flush never completes.
     - Link reset between beats 5 and 6 of an issued posted write: the missing
       beats are poisoned with byte enables cleared, write-done arrives,
       link_ready rises and later traffic completes.
   * - pipeline-no-bypass
     - The last memory beat of a read and its clean probe response arrive in
       consecutive cycles on one tag, and C1 reads the count before C2 writes
       it, so one count is lost.
     - Counting responses back to back on one tag in every order of memory
       data, clean and dirty probe responses: each read is released once with
       the right data, and collector_stall_cycles is 0.
   * - pipeline-no-mask-bypass
     - Memory beat 0, dirty beats 0 and 1 and memory beat 1 of one read
       arrive in consecutive cycles. Memory beat 1 reads the mask in C1 before
       C2 has set bit 1 and overwrites the dirty data.
     - Memory and dirty beats of one index in consecutive cycles, in both
       orders and for every beat index: the read returns the dirty line.
   * - pipeline-current-valid (DR-2)
     - A posted write-done passes C2 in the cycle in which a read without
       PassPW is taken, and the read's bit is set after its only clear.
     - Write-done sweep around a read's enqueue, from three cycles before to
       three after, with no later writes: the read issues within a fixed
       bound.
   * - pipeline-early-free (DR-3)
     - A non-posted write completes, a read arrives in the same cycle and
       allocates in the next, taking the tag table port, and gets the tag
       whose entry has not been read.
     - Read allocated in the cycle after the last response of another
       transaction: the UnitID and SrcTag of every response and target done
       match the request.

What the models leave out
-------------------------

Both models were first written larger and cut down to stay within five
minutes.

- With three writes per run the message model had passed 32 million states
  after five minutes without finishing, so it runs with two. Two writes still
  cover a processor write followed by a DMA write, and two posted writes of one
  stream.
- Rumur's liveness property was tried on an earlier, larger version of the
  message model with 63 million states, and its proof advanced at about 6,000
  states per second. It is replaced by the bounded runs and the stuck check
  described above.
- The first pipeline model had two posted entries, two slots and two probe
  responders, and had passed 10 million states after ten minutes. It now has
  one of each. Order between posted writes is checked in the message model
  only.

The message model also leaves out data beats and their contents (a posted write
is one message with a separate last-beat event), SEC-DED and poison contents,
byte enables, malformed commands, the hub reset, the AHB registers other than
``CTRL.STRICT_ORDER``, fabric request credits (each VC holds as many requests
as there are entries), link transmit credits (egress may wait at any time),
the latency of the crossings, arbitration fairness, more than one line and
more than one link reset per run.
The bit changes in one step between two rules, so the model has no window in
which a request near a register write may be ordered either way
(doc/interface.rst). A request takes the value that the bit has when it enters
the queue.

The pipeline model leaves out the link reset, more than one stream, beats of
one response out of order, fabric request credits beyond one grant input per
cycle, the response buffer input register C3 and the timing of its macro,
SEC-DED and ``CTRL.STRICT_ORDER``. The bit changes only the PassPW term of a
new vector, and the model already checks the vector of a request without
PassPW.
