Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone. Each finding below was
shown with a failing case worked through the plan. The plan was then fixed, and every fix is part of doc/spec.rst
and doc/interface.rst. Testbench runs are named as the testbench names them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Posted write P (``unit_id`` 3, line X dirty in a cache) issues and leaves the posted queue. Read R of the same
       stream arrives before P's write-done, finds no older write in the queue and issues. Its probe returns the old
       dirty line, which wins over memory data, so R returns data without P.
     - serious
     - A posted entry and its link command credit are held until write-done, so R's dependency vector sees P.
     - ordering run with X dirty and write-done delayed 100 cycles (R returns P's data and its request follows P's
       write-done), and the message model
   * - DR-2
     - P's write-done is counted in the cycle in which R is taken from the crossing. R's vector is built from that
       cycle's queue, so P's bit is set after its only clear has passed and R waits forever.
     - serious
     - The vector is built from the next-cycle valid bits.
     - ordering run sweeping the write-done from three cycles before to three after R's enqueue, with a bound on
       R's issue, and the pipeline model
   * - DR-3
     - A read's release needs a tag table read in the cycle in which a new read allocates and writes. Either the
       release has nowhere to wait, or a posted write waits behind it, or a freed tag is reused and its entry
       overwritten before it is read, which misroutes the response.
     - serious as written
     - Allocation owns the port and posted writes skip the table. Completed transactions wait in per-tag
       release-pending flops, and a tag is freed only after its entry has been read.
     - probe_merge run with a read allocated in the cycle after another read's last response and every response's
       ``unit_id`` and ``src_tag`` checked, and the pipeline model
   * - DR-4
     - A 64-byte posted write has its command on the fabric at 69 ns with beats 1 to 5 stored, and the link resets at
       72 ns. The open write either blocks every later request or sends stale beats with a good code.
     - serious
     - On the synchronized link reset ``request_gen`` ends the write with the missing beats poisoned and their byte
       enables cleared.
     - link_reset run with a reset between beats 5 and 6 of an issued write, checking the poisoned beats and that
       later traffic completes
   * - DR-5
     - With 100 beats read and 12 commands taken, a link reset sets the ``lclk`` pointers to 0 and leaves the
       ``fclk`` ones. The ``fclk`` side sees 20 phantom commands and 412 readable beats, credits are granted twice,
       and response slots held in the release crossing are lost at every reset.
     - serious
     - The link reset handshake. The ``fclk`` side drains, clears its halves of every crossing and credit counter
       and acknowledges, and the ``lclk`` side clears its halves after that. No link credit is granted before
       ``link_ready`` rises, and responses of requests outstanding at the reset are dropped.
     - link_reset run with resets at several points of sustained traffic and a write and a read as soon as credits
       allow, and link_reset_loop run with forty resets in a row
   * - DR-6
     - Egress streams a slot at one beat per cycle, so the header and beats 0 to 4 have left when a double error in
       beat 5 is decoded, and the link port has no way to mark it.
     - serious
     - ``link_tx_poison`` on each beat, with which the link layer stomps the packet, and the error is counted.
       ``ERR_INJECT`` flips chosen code bits on the next buffer write, so the case is reached from the ports.
     - ecc run with double errors injected into beats 0 and 7 of slots in a sustained read stream, checking poison
       and that ``outbound_beats_per_cycle`` stays at 1.0
   * - DR-7
     - The hub releases ``fclk_rst_n`` and starts a register write at once. The block leaves reset only after its
       synchronizer, so the address phase is dropped while ``ahb_hreadyout`` is 1 and the write is lost.
     - serious
     - The hub releases ``fclk_rst_n`` synchronously to ``fclk``. The AHB front end takes it directly and holds the
       data phase with wait states until the rest of the ``fclk`` domain is out of reset.
     - hub_reset and registers runs with a write and read-back in the first cycle after ``fclk_rst_n`` rises, and the
       link_reset run with the same in the first cycle after a link reset ends
   * - DR-8
     - The reset synchronizer flops are scan flops. Shifting a 0011 pattern puts a 0 on a synchronizer output, which
       resets its whole domain in the middle of the shift.
     - serious
     - Each synchronizer's output is replaced by its port reset when ``test_mode`` is 1, and the shift constraints
       and patterns hold both port resets inactive.
     - scan shift simulation (scripts/scan_shift_sim) through all eight chains with a 0011 pattern
   * - DR-9
     - The slow Liberty asks up to 1.04 ns of hold on data inputs and 1.38 ns on addresses. A response buffer data
       input with a 0.4 ns early clock sees new data at 0.43 ns against about 0.75 ns required, about -0.32 ns, and
       about 330 macro input pins fail alike.
     - serious
     - The macro figures are taken from the Liberty. Every macro clock pin is scheduled early (first value 0.6 ns)
       and delay cells take the rest at slow and fast together, about 1.1% of the cell area for the macro pins.
     - hold report at slow and fast after the tree, to every macro data, enable and address pin, before and after
       repair, with the hold-buffer share
   * - DR-10
     - The tag table's ``VDDARRAY!`` band is 18.9 um tall. A uniform Metal5 stripe pitch above about 16 um misses it
       at most placements, which leaves the pin unconnected and fails the supply check and LVS.
     - serious at a coarse pitch
     - Each macro gets its own macro grid, with Metal5 stripes placed on its own supply bands. The core pitch stays
       coarse.
     - CI supply check on every ``VDDARRAY!`` pin, and the whole sign-off run (power grid and LVS)
   * - DR-11
     - The kit has only ``fast_1p32V_m55C`` views for the SRAMs, while the standard cells are at -40 C.
     - minor
     - The specification says so and marks every fast-corner macro figure as an estimate from the -55 C view.
     - whole sign-off run, which lists the libraries loaded per corner
   * - DR-12
     - The AHB output path, counted from the clock port edge, leaves no room for 3.9 ns of output delay once the
       insertion delay reaches 2.2 ns.
     - not a fault
     - No change. The specification's port budgets count from the mean clock arrival at the block's registers, so
       insertion delay is common to both ends. Port registers sit at their pins and within 300 ps of their domain's
       mean arrival.
     - whole sign-off run (port budgets and clock checks)

Second review
-------------

The reset and coherence rules were reviewed a second time once the plan had been fixed. Each case below was worked
through the fixed plan, and the resolution is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - resolution
     - covered by
   * - SR-1
     - A link reset clears the ``lclk`` halves of the crossing pointers before the ``fclk`` side has seen the reset,
       so stale buffer words look like new write data.
     - serious
     - The ``lclk`` halves of every crossing hold until the ``fclk`` side has stopped reading. Both halves are then
       cleared in the handshake, ``fclk`` first.
     - link_reset run
   * - SR-2
     - After a hub reset alone, the link layer still holds and uses the credits it had before.
     - serious
     - The ``link_ready`` output. The link layer stops sending and discards its credits while it is low, and the
       bridge grants fresh credits after it rises.
     - hub_reset run
   * - SR-3
     - Nothing invalidates cached copies of a line when a device writes memory.
     - serious
     - Settled in the interface and the message model. The home invalidates and merges every cached copy before it
       returns write-done.
     - ordering run (read after write with the line dirty) and the message model
   * - SR-4
     - A write-done from before a link reset retires a posted write issued after it.
     - serious
     - The link reset is acknowledged only after every issued posted write has its write-done and its entry is
       freed.
     - link_reset run and the message model
   * - SR-5
     - Non-posted writes use posted credits and never get a completion.
     - serious
     - Non-posted writes go on the non-posted channel with a tag table entry. Their write-done releases a
       target-done without data and without a slot.
     - nonposted run
   * - SR-6
     - Each link reset can lose response slots.
     - serious
     - All 32 slots are marked free after the drain and before the acknowledgement.
     - link_reset_loop run with forty resets in a row

Layout findings
---------------

The first full layout (run ``base_full4``, flow 32c6246) was read against the specification and the sign-off
reports. Each finding below names the failing case, its fix and the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - LR-1
     - The inbound rows filled the core's width and met it only through two slots of about 37 um at the channel's
       ends. The syndrome net from ``s2_from_nonposted`` ran round the non-posted row's east end (five repeaters,
       1.26 ns) and missed setup by 0.450 ns at slow. Eight SRAM inputs crossed a macro unbuffered and broke their
       0.595 ns slew limit.
     - serious
     - Both rows stand in three shared columns with two slots of 97 um between them, flush with the core's edges,
       soft-blocked beside the macros. Halos are 40 um on pin edges and 10 um elsewhere. The syndrome paths gained
       1.18 ns at placement.
     - ``runs/south_band.rst`` (``fpA``, ``fpB``, ``fpC``) and the routed run in ``runs/README.rst``
   * - LR-2
     - The flow timed every corner with nominal wires, while sign-off scales capacitance by 1.12 at slow and 0.88 at
       fast. The syndrome path read -0.065 ns in the flow and -0.450 ns in sign-off.
     - serious
     - ``flow/set_rc.tcl`` scales each corner's layer capacitance as sign-off does and puts the LEF's via
       resistances into the database, and ``flow/eco_wires.tcl`` reads the routed extraction into each corner with
       the same scale. Flow and sign-off now agree to the picosecond on the listed endpoints.
     - ``runs/rc_correlation.rst``
   * - LR-3
     - The routed-design repair rerouted every net, because a partial reroute stopped on DRT-1010, and left about
       10,000 minimum-area faults. The extractor reorders each wire in place and drops the router's minimum-area
       patches, and a reordered wire that turns at an extended end point is what the router misreads.
     - serious
     - The repair keeps a copy of every wire across extraction and restores it, and reroutes only the nets whose
       pins or cells changed.
     - ``runs/post_route_repair.rst``
   * - LR-4
     - ``flow/post_cts.tcl`` hung a buffer before each register that the tree builder left on an upper net. Those
       registers arrived late: ``u_link_ingress.rx_data[63]`` was 0.520 ns after the lclk mean against a 0.5 ns
       port window, and eight clock pins were over 150 ps at typical.
     - moderate
     - The patch is gone. The test clock muxes are fixed at their ports, which the tree builder had moved to the
       middle of the die, and clock wires over 400 um get repeaters before the offsets are tuned. Level balancing
       and macro-aware steering were tried and dropped: they deepened the tree and hung channel registers on
       leaves 800 um away.
     - ``runs/r6.rst``, and ``make clock-tree`` on the release run
   * - LR-5
     - Every macro clock pin was scheduled 0.6 ns early without a reason, write and read ports alike.
     - moderate
     - ``scripts/offset_slacks.tcl`` reports both sides of each pin at slow and fast, and ``scripts/skew_intent.csv``
       gives each pin its offset and reason. Six pins need none and stay on the tree.
     - ``doc/skew_schedule.rst``
   * - LR-6
     - The current-density script could not place 9480 segments inside the SRAM supply pins and failed.
     - minor
     - The pins are placed from each macro's master by its orientation and origin, and every segment is judged.
     - ``tests/cases/em_over_limit``, ``tests/cases/em_unmatched``
   * - LR-7
     - Two crossing entries admitted every bit of a binary count as a synchronizer source.
     - minor
     - Only the top bit of each count, which synthesis shares with the Gray code, is listed.
     - crossings check, and its failure with the entry removed
   * - LR-8
     - Release 1.0's skew had no diagnosis. Its fclk registers sat 12 to 17 levels below the mux, clock gates were
       counted as one level but ran 0.16 ns slower than a buffer, trunk registers hung on upper nets were the
       earliest sinks, and channel registers fed round the non-posted row were the latest: 0.712 ns of skew on
       fclk at slow.
     - serious
     - The global-route stage balances the register trees: row-crossing buffers in the gaps, local buffers for
       trunk and distant registers, late leaves moved to earlier nodes and early branches padded into a 0.35 ns
       band (``flow/clock_balance.tcl``).
     - ``runs/clock_closure.rst``, ``runs/r7_clock_sinks.rst``
   * - LR-9
     - Four register clock pins were over 150 ps at typical (196.5 ps on ``u_link_egress.buffer_word[66]``), on
       trunk nets and repaired long wires that detour round a macro row.
     - serious
     - Those registers get a buffer beside them, crossing nets a buffer on their sinks' side of the row, and the
       routed ECO buffers any register clock pin over 150 ps at slow.
     - ``runs/clock_closure.rst``, clocks check of the release run
   * - LR-10
     - The macro clock taps were tuned on placement estimates, and four pins came out 152 to 245 ps late once
       routed. Their repeaters stood on the straight line across a macro row and were legalized away from it.
     - moderate
     - Repeaters follow the gaps in the macro rows. The taps are chosen again on global routes with the intent
       scaled to the routed extraction, and the ECO trims each chain on the routed extraction by resizing its cells.
     - ``runs/clock_closure.rst``, ``doc/skew_schedule.rst``
   * - LR-11
     - Every reason in the intent table quoted slacks of ``base_full4``, before the south band was opened and before
       the flow's wires were scaled as sign-off scales them. The tag table's -1.05 ns did not say why it exceeded
       the 0.60 ns that capture hold alone needed.
     - moderate
     - Each intent and reason is derived again from run r7's slacks at slow and fast. The tag table's reason gives
       the setup balance that sets its value.
     - ``scripts/skew_intent.csv``, ``make offset-slacks``
   * - LR-12
     - The README's layout picture showed the power grid and little else.
     - minor
     - ``make route-picture`` draws macros, halos, slots, cells and the routed clock nets from the database;
       ``make density-map`` gives a cell-density map for the run record.
     - ``runs/route.png``, ``runs/density.png``
   * - LR-13
     - The README named a tag that the repository does not hold.
     - minor
     - Releases are named by commit hash.
     - README
   * - LR-14
     - The README's mutant figure (29 of 30) was not what a clean run of the release gave (28 of 30, survivor 17).
     - minor
     - Mutant 17 is equivalent: the term it changes is read only when it is already 1. Sign-off sets it aside only
       when its own analysis ends in time. The README gives the figure of the run it names.
     - ``doc/verification.rst``
   * - LR-15
     - The README did not say that 4 of 22,134 equivalence points rest on random simulation.
     - minor
     - The points (``u_ordering_unit.posted_in_use[1]`` to ``[4]``) and the adder tree that synthesis built for
       them are named in the README and ``doc/verification.rst``.
     - ``doc/verification.rst``
   * - LR-16
     - The SRAM-pin slew was mended after the fact. The routed ECO ran design repair, then setup and hold repair, so
       the nets that the hold repair made were never held to slew or capacitance, and their wires were not
       extracted when the slews were read: a delay cell above the non-posted row drove
       ``u_nonposted_buf.u_ram_ext/B_ADDR[4]`` at 0.883 ns against 0.595 ns (release 1.1). Buffering every SRAM pin
       driven from across a row (282 buffers, 1117 nets routed again) took setup at slow from +0.019 to +0.003 ns,
       left the pin at 0.788 ns and added an antenna fault (run rc8).
     - serious
     - The blanket buffering is gone. Design repair runs again after the hold repair, and the ECO ends by reading
       slew and capacitance on the routed extraction, buffering each net over 90% of a limit, and routing and
       extracting only those nets again until none is over. Antenna repair repeats until the router's wires pass.
     - ``runs/rc8.rst``, ``runs/dev_1_2.rst``, ``runs/rc9.rst``, ``runs/release_1_2.rst``
   * - LR-17
     - The lclk skew had one cause, and the fix aimed at it did not act on it. The clock gate of
       ``u_link_ingress.first_be`` clocks two registers above the non-posted row and eight in the channel below;
       moved to their centre it landed inside the row and was legalized back above it, and the branch still
       reached the channel through a slot 230 um west of its registers, 0.47 ns after the lclk mean. The records
       said that no gate had moved; all 51 moves had happened.
     - serious
     - A gate whose registers lie on both sides of a macro row is cloned before the tree is built, one gate for
       each side with the same clock, enable and scan-enable nets. The clone alone left the gate fed from a
       last-level leaf across the row (run rc9, lclk 0.611 ns), so a gate whose registers come late now moves its
       clock input to an earlier node on global routes, as a late leaf does. The routed ECO also brings each
       domain's register leaves into a 0.50 ns window on the routed extraction by resizing their drivers.
     - ``runs/rc8.rst``, ``runs/rc9.rst``, ``runs/dev_1_2.rst``, ``runs/release_1_2.rst``
   * - LR-18
     - The four south-band SRAM read clocks left on the fclk tree hung 15 levels down behind six of the tree
       builder's delay buffers and arrived 0.31 to 0.40 ns after the fclk mean, later than any register.
     - moderate
     - They count as leaves in the late-leaf retap on global routes and move to an earlier node: 0.05 to 0.28 ns
       after the mean in run rc9. Taking all nineteen macro clock pins off the tree and hanging the zero-offset
       ones at zero was tried on global routes and missed the intent by up to 0.68 ns.
     - ``runs/rc9.rst``, ``runs/dev_1_2.rst``
   * - LR-19
     - The release 1.1 run was not of one commit: its clone was fast-forwarded while the run went on.
     - moderate
     - A release run is one ``make signoff`` on a clean clone of one commit that nothing touches until it ends.
     - ``runs/release_1_2.rst``
   * - LR-20
     - Placement is clumped: ``runs/density.png`` shows groups of bins at 90 to 100% beside an almost empty
       north-west quarter, and the channel between the south rows holds registers whose clocks and drivers come
       round a macro row.
     - moderate
     - Not changed in release 1.2. The gate clone and the ECO's repairs add cells but move none of the placed
       ones; the record says what the density map of the release shows. A change to the placement density or to
       the channel's regions is to be judged at placement and global route before it is routed.
     - ``runs/release_1_2.rst``
   * - LR-21
     - The first gate clone and its output net shared one name, so the final netlist declared a wire and a cell
       called ``clock_gate_clone_0``: every sign-off check that reads the netlist stopped on it (run rc9).
     - serious
     - The net is named ``clock_gate_clone_net_N``. The flow's other added cells and nets already differ in name
       (``clock_crossing_buffer_N`` and ``clock_crossing_N``, ``eco_limit_buffer_N`` and ``eco_limit_N``).
     - ``runs/rc9.rst``, ``runs/release_1_2.rst``
   * - LR-22
     - The base layers held no spare cells, so no functional fix could be made in metal and vias alone.
     - serious
     - Groups of spare cells stand over the logic area, every logic site within 150 um of one: a NAND, a NOR, two
       inverters, a 2-to-1 multiplexer, an AND-OR, an OR-AND-invert, a buffer and two scan flops with reset in
       each, inputs tied low through their own tie cells, outputs open, the flops' clock pins on the tree of their
       region and balanced like any register, the flops off the scan chains (``flow/spares.tcl``). The integration
       notes list each group with its place and cells.
     - ``runs/dev_1_3.rst``, ``runs/release_1_3.rst``, ``doc/integration.rst``
   * - LR-23
     - Every attempt at ``u_response_buf.u_ram_lo/A_CLK`` drove a chain of sg13g2_buf_8 every 300 um from a node
       of the register tree, and it stayed 189 to 324 ps late (release 1.2). The chain already started at the
       tree's first buffer; each of its seven stages cost about 156 ps at slow, 15 to 20 ps of it wire, so the
       repeaters' own delay bound it.
     - serious
     - A pin that no chain can bring within 250 ps of its aim gets a branch: a first sg13g2_buf_16 beside its tap
       (which may be the test clock mux itself), then buf_16 every 600 um on wires of double spacing (rule
       ``iocb_clock_branch``), chosen on placement and again on global routes like a chain
       (``flow/clock_offsets.tcl``). Double width as well left three branch nets open at their pins after the
       routed ECO (run rc12), so the rule widens nothing. The flow cannot hold one net to Metal4 and Metal5, so
       the router chooses the layers.
     - ``runs/dev_1_3.rst``, ``runs/release_1_3.rst``
   * - LR-24
     - Placement clumps because global placement packs the cells to its 0.60 target over 69% of the free core and
       leaves the rest empty, and the 36% of cell area added after it (8,051 repair buffers, 61% of them on the
       scan enable, the resets and the queues' selects; 1,493 tree buffers; hold cells) is legalized beside its
       loads: bins over 90% go from 0.3% after placement to 14.3% at global route.
     - moderate
     - Cause recorded. A target density of 0.50 halved the bins over 90% but took setup at slow on global routes
       from +0.119 to 0.000 ns and left a macro clock pin 503 ps off; it is not taken. The density stays 0.60,
       and the spare groups take the emptiest sites near their places.
     - ``runs/dev_1_3.rst``
   * - LR-25
     - The README, the release 1.2 record and the pending list counted 13 scheduled offsets and 12 of 13 passing
       at slow; the schedule holds 12 (6 on fclk, 6 on lclk) and 7 pins at none, and 11 of the 12 passed.
     - minor
     - The counts are taken from the schedule's table, in the release 1.1 and 1.2 records too.
     - ``runs/release_1_2.rst``
   * - LR-26
     - The specification changed after RTL freeze (``CTRL.STRICT_ORDER`` and the revision in ``ID``), and release
       1.3's base masks are made, so the change can only be made in metal and vias.
     - serious
     - Release 1.4 rebuilds release 1.3 from the frozen sources and scripts, which stay as they are, and patches
       its routed database. The RTL and testbench changes are patches (``eco/``) on a copy, with a sign-off
       configuration of their own that holds base layers, pins, outline and clock tree, and Via4 to TopMetal1,
       in ``[frozen]``. ``make base-identity`` shows the rebuilt base to be rc13's database.
     - ``runs/eco_1_4.rst``
   * - LR-27
     - The patch needs base nets that synthesis named at random, and the CTRL read select has no net of its own.
     - moderate
     - ``flow/eco_1_4_map.py`` finds each net by its truth table over the register-file flops: the CTRL write
       strobe, the ID select, and the CTRL select as the NOR of two complemented decode terms of the base. The
       change maps onto ten spare cells in three groups. Signoff's equiv passed on the patched netlist before
       routing.
     - ``runs/eco_1_4.rst``
   * - LR-28
     - The first map stitched the new flop behind ``slots_in_use[0]``, a net with wires on Metal5. Rerouting it
       would have changed the held upper masks, and the router script stopped on it.
     - moderate
     - The map takes no pin of the 3,541 nets that reach Metal5 (``flow/eco_base_facts.tcl``), so the flop joins
       the chain ahead of ``u_request_gen.alloc_expect[2]`` on its own clock leaf.
     - ``runs/eco_1_4.rst``
   * - LR-29
     - With every other wire held, the router left two or three Metal2 spacing markers to its last iteration: at
       the tie net of the midway buffer's group 39 and on the scan-enable net of the flop's clock neighbour, which
       ran to a far leaf.
     - moderate
     - The midway buffer is dropped, since the estimate gave the 981 um net +2.2 ns at slow with the group's
       buf_4 alone, and the flop takes the scan enable of the nearest chain flop whose net has room under the
       fanout limit. The next route had no marker.
     - ``runs/eco_1_4.rst``
   * - LR-30
     - A tie net whose every load the patch took came back from the splice with an empty wire, which the open
       check read as a dangling wire.
     - minor
     - The splice starts a wire only at its first path, and every listed net loses its old wire first.
     - ``runs/eco_1_4.rst``
   * - LR-31
     - No mutant that sign-off draws lies in the new logic, and the register run checked CTRL's reset value in
       bit 0 only.
     - moderate
     - The ordering and hub-reset runs check bit 1's reset and read-back. Two hand-made changes (reset 1, the
       PassPW gate tied to 0) were each caught by two runs, and all new cases fail on release 1.3's RTL.
     - ``doc/verification.rst``
   * - LR-32
     - CI rose from 12 min 38 s to 22 min 42 s, and most of it is the placement repair.
     - minor
     - The repair does the same work with and without the spare cells, and its time follows the machine: about
       400 register resizes at 1.3 to 2.7 s each. No setting that keeps ``3_place.odb`` as it is shortens it, so
       CI now judges the sources while the base is placed. A fix at the cause (register fanout in synthesis) would
       change the base and waits for a release that may change it.
     - ``runs/dev_1_4_analysis.rst``
   * - LR-33
     - Setup at slow fell from +0.173 to +0.135 ns in release 1.3 (routed database before its ECO: +0.213 to
       -0.016).
     - minor
     - Cause recorded: the five worst endpoints capture 0.11 to 0.13 ns earlier, because the tree that joins the
       spare flops got fewer balance pads (105 against 165), and the worst data path is 0.080 ns longer beside a
       new spare group. The base does not change for it in release 1.4.
     - ``runs/dev_1_4_analysis.rst``
   * - LR-34
     - Power rose from 56.0 to 58.2 mW with the spare flops on the trees.
     - minor
     - About 2.07 mW of it is the spares: 0.69 mW the flops' clock pins, 1.38 mW the tree cells that reach them
       (0.40 mW in 22 buffers that drive only spares), leakage below 0.001 mW. A later release can weigh leaving
       spare flops off the trees against a tree ECO when one is used.
     - ``runs/dev_1_4_analysis.rst``
