Analyses for release 1.4
========================

Three readings taken for the release 1.4 record, on release 1.3 (commit 737f0f0, run rc13) and on rebuilds of
earlier commits, each in a clone of its own with ``build/`` linked to an empty folder. Nothing in the design or its
scripts changed for them. The scripts named below are in ``scripts/analysis/``.

CI time and the placement repair
--------------------------------

CI took 12 min 38 s on a clean clone of 668c4d7 and 22 min 42 s on 56687ae. In the log of the latter, 822 s of it
is the placement repair stage ``3_4_place_resized``, and 798 s of that is one command::

    [INFO RSZ-0038] Inserted 8055 buffers in 1490 nets.
    Took 798 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
    Elapsed time: 13:42.08[h:]min:sec. CPU time: user 1053.26 sys 214.39 (154%). Peak memory: 364876KB.

Between the two commits the spare cells (``flow/spares.tcl``, at the end of the global placement stage) and the
macro clock branch (``flow/clock_offsets.tcl``, after the tree, so outside CI) came in. We built ``make place`` on
clean clones of both commits side by side, 4 flow threads each, so that both saw the same load:

.. list-table::
   :header-rows: 1

   * - figure
     - 668c4d7 (``an_a``)
     - 56687ae (``an_b``)
   * - spare groups hook (``source flow/dft.tcl``)
     - 7 s
     - 32 s (61 groups, 793 cells)
   * - ``3_3_place_gp`` elapsed
     - 128 s
     - 154 s
   * - ``repair_design``
     - 1012 s
     - 1009 s
   * - ``3_4_place_resized`` elapsed, CPU user / sys
     - 1055 s, 1114 / 139 s
     - 1053 s, 1111 / 142 s
   * - buffers inserted, nets, cells resized
     - 8055 in 1490 nets, 1341
     - 8055 in 1490 nets, 1341
   * - instances before and after repair
     - 25,280 and 33,335
     - 26,073 and 34,128
   * - ``3_4`` odb sha1 (first 20 digits, as ORFS prints it)
     - ``e9f254b7759d5d358f34``
     - ``d4e5c9304fc39c520ee3``

The iteration tables of the two repairs agree row for row in resized cells, buffers and nets repaired. The area
column differs by at most 0.1 point, and "Remaining" by the 793 spare cells (26,029 at the start in ``an_a``,
26,822 in ``an_b``).
The spare gates and ties are dont_touch and the spare flops' outputs are open, so the repair passes over all of
them. Both odb checksums equal those of earlier runs at 8 threads (``e9f254b7...`` in the release 1.2 flow's
development run ``base`` and in this record's rebuild of cabf66d, ``d4e5c930...`` in the CI run of 56687ae and in
``p1``).

So the design change costs 25 s of global placement and nothing in the repair. The repair's own time follows the
machine. Every kept log of this stage shows the same 8055 buffers, in 626 s (rc13) to 1012 s (``an_a``) of
elapsed time and 827 to 1201 s of the stage's user time, with or without the spare cells. Our rebuild of 668c4d7 spent
1055 s in this stage alone, so a 12 min 38 s run of ``.ci/run`` cannot be repeated on this machine as it is now.
That run's log is not kept, so we cannot say what it built or what load it ran under. The 22 min 42 s of 56687ae
is what CI costs today, for either commit.

Where the repair's time goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more runs on ``an_b``'s global placement (56687ae), single-threaded:

- ``an_c``: the ORFS stage alone at 1 thread took 1059 s in ``repair_design`` (user 1048 s, sys 1.3 s) and wrote
  the same database, ``d4e5c9304fc39c520ee367037e09aff201649ae6``. ``an_d`` did the same on ``an_a``'s placement.
  The thread count changes neither the result nor the time. At 4 threads the extra threads add only system time.
- ``an_e``, ``repair_design_nets.tcl``: the same repair with the two nets of more than 500 loads held out
  (``scan_en``, 6,275 loads, and ``fclk_domain_rst_n``, 3,117) inserted 5,472 buffers in 1161 s. The largest
  nets are not what costs the time.
- ``an_e`` again, with one debug line per repaired net (``REPAIR_DEBUG=1``, timed by
  ``repair_net_times.py``), 1180 s and the same 8055 buffers::

      nets 24892, 1162 s
      register output    6274 nets    1034 s (89.0%),   393 over 0.5 s (1032 s)
      other driver      18618 nets     128 s (11.0%),    65 over 0.5 s (94 s)

  The time goes to 393 register outputs, 2 to 5 s each (``u_release_fifo.u_read_ptr_sync.q[2]$_DFF_PN0_/Q``
  5.1 s, ``u_request_gen.tag_write_data[46]$_DFF_PN0_/Q`` 4.5 s). In the iteration table they are mostly the
  drivers from 18,000 to 21,000, which took 830 s of ``an_c``'s 1059 s. The 65 slow other drivers are fanout
  buffers that the repair itself had inserted.
- ``repair_register_changes.tcl`` on ``an_b``'s databases: all 393 of those registers were resized by the repair
  (313 also got a buffer on Q), and none of 300 register outputs that took under 50 ms was touched.
- ``repair_delay_probe.tcl``: after one register is resized (``sg13g2_sdfrbpq_1`` to ``_2`` and back), the next
  timing update took 1.3 to 2.7 s; after one NAND gate is resized, 10 ms. A sampling profile of the slow part
  (``perf``) is mostly parasitic reduction and load delays (``sta::ReduceToPi``, ``ReduceToPiElmore``,
  ``GraphDelayCalc::annotateLoadDelays``).

Before the tree is built, each domain's clock is one net from its test clock mux to every sink (``fclk_tree``
2,523 loads, ``lclk_tree`` 600, on the global placement). We take the cost to be that net: a register that the
repair resizes changes a load on it, and the timer then computes the whole net again and every register's clock
arc below it. This is read from the probe and the profile, not from the timer's source.

Fix
~~~

The stage is long because ``repair_design`` resizes about 400 registers, and each resize re-times a clock net of
thousands of pins, for 2 to 5 s each. It can be cut in a later release, since each of
these changes the placed design:

- give the queues' pointer and select registers (the fanout nets of ``runs/dev_1_3.rst``) their fanout in
  synthesis, by register duplication or a fanout limit, so that the repair buffers gates instead of resizing
  registers;
- keep register sizes out of this repair (for example by leaving the larger scan flops out of its cell list), so
  that it buffers those outputs instead, and leave register drive to the setup repair after the tree.

No setting that changes only the run time was found. The thread count is the one setting that leaves the placed
design bit-identical, and it does not shorten the stage:

.. list-table::
   :header-rows: 1

   * - run (56687ae)
     - threads
     - ``repair_design``
     - ``3_place.odb`` sha1
   * - CI run of 56687ae
     - 8
     - 798 s
     - ``f4a2e286e47666d31203`` (ORFS table)
   * - ``an_b``
     - 4
     - 1009 s
     - ``f4a2e286e47666d31203cade2f057eee56ba42ab``
   * - ``an_c`` (``make place`` from synthesis)
     - 1
     - 940 s
     - ``f4a2e286e47666d31203cade2f057eee56ba42ab``

CI could instead stop at global placement, the stage that its flow checks are meant for, and run the floorplan
check and the early sign-off on ``3_3_place_gp.odb``. That changes no database of the flow, since ``make place`` stays as it
is, and saves the 17 to 18 minutes of this stage. It does change what those two checks judge (the utilization
before repair buffers, for one), so it is a change to CI and not to the design, and it was not tried.

Setup margin from release 1.2 to 1.3
------------------------------------

Release 1.2 (cabf66d) was rebuilt on a clean clone at 8 flow threads, ``make final``. Its routed stage repeats
rc11: the ECO reads the same figures on the flow's extraction as rc11's record gives::

    ECO before repair
    worst slack max 0.213
    worst slack min -0.135

Both routed databases (``5_2_route.odb``, before the ECO) were extracted as ``flow/eco.tcl`` does
(``scripts/flow_spef.tcl``, capacitance scaled by 1.12 at slow) and timed by ``setup_paths.tcl`` as sign-off times
them: slow libraries, ``constraints/issoire_iocb_func.sdc``, propagated clocks, OCV. ``setup_compare.py`` puts the
two endpoint tables side by side. The same script on rc13's final database with sign-off's parasitics gives
sign-off's +0.1346 ns, so the reading matches sign-off where both exist. With the func constraints the routed
databases read +0.170 ns (release 1.2) and -0.036 ns (release 1.3), against +0.213 and -0.016 ns with the flow's
constraints.

.. list-table:: Five worst setup endpoints at slow (ns)
   :header-rows: 1

   * - release 1.2, routed
     - release 1.3, routed
     - release 1.3, final (sign-off parasitics)
   * - ``u_ahb_regs.error_status[3]`` +0.170
     - ``u_ahb_regs.error_status[3]`` -0.036
     - ``u_ahb_regs.error_status[3]`` +0.135
   * - ``u_ahb_regs.error_status[6]`` +0.175
     - ``u_ahb_regs.error_status[6]`` +0.219
     - ``u_ordering_unit.posted_head_addr[7]`` +0.255
   * - ``u_ordering_unit.posted_head_addr[7]`` +0.244
     - ``u_ordering_unit.posted_head_addr[7]`` +0.271
     - ``u_request_gen.s1_command[28]`` +0.377
   * - ``u_request_gen.nonposted_word[62]`` +0.368
     - ``u_probe_collector.buffer_data[73]`` +0.290
     - ``u_ahb_regs.write_mapped`` +0.436
   * - ``u_request_gen.nonposted_word[61]`` +0.370
     - ``u_ahb_regs.credit_init[3]`` +0.322
     - ``u_request_gen.nonposted_word[63]`` +0.455

The moves, release 1.2 to 1.3 on the routed databases, split into launch clock, capture clock and data path:

.. list-table::
   :header-rows: 1

   * - endpoint (startpoint)
     - 1.2
     - 1.3
     - launch
     - capture
     - data
   * - ``error_status[3]`` (``ahb_hwdata[3]``)
     - +0.170
     - -0.036
     - +0.011
     - -0.112
     - +0.080
   * - ``credit_init[3]`` (``ahb_hwdata[3]``)
     - +0.553
     - +0.322
     - +0.011
     - -0.133
     - +0.069
   * - ``buffer_data[73]`` (``u_probe_collector.c1_state[0]``)
     - +0.585
     - +0.290
     - -0.027
     - -0.116
     - +0.193
   * - ``posted_head_addr[7]`` (``u_posted_cmd_fifo.read_bin[2]``)
     - +0.244
     - +0.271
     - -0.020
     - -0.113
     - -0.095
   * - ``error_status[6]`` (``ahb_hwdata[6]``)
     - +0.175
     - +0.219
     - +0.011
     - -0.112
     - -0.164

A negative capture figure is a capture clock that comes earlier, and costs slack. The loss at the worst endpoint
is mostly in the clock. In release 1.2 the capture leaf of ``u_ahb_regs.error_status[3]`` and ``[6]`` carried a
pad from the tree balance (``clock_pad_buffer_155``, sg13g2_buf_2, 0.144 ns), and ``credit_init[3]`` another
(``clock_pad_buffer_16``). In release 1.3 neither leaf has one::

    release 1.2:  clkbuf_6_23__f_fclk_tree_regs/X  8.7446,  clock_pad_buffer_155/X  8.8888,
                  clkbuf_leaf_131_fclk_tree_regs/X  9.0127,  error_status[3]/CLK  9.0138
    release 1.3:  clkbuf_6_57__f_fclk_tree_regs/X  8.7683,  clkbuf_leaf_134_fclk_tree_regs/X  8.8998,
                  error_status[3]/CLK  8.9019

The balance stage (``flow/clock_balance.tcl``, before global routing) pads every leaf that falls below a band under
its domain's latest sink. Release 1.2 put 165 pads in, release 1.3 105 (fclk 84 against 51)::

    1.2  [INFO FLW-0941] fclk round 0: band 2.296 to 2.646 ns at slow, 53 pads, 0 leaves above the band
    1.3  [INFO FLW-0941] fclk round 0: band 2.317 to 2.667 ns at slow, 39 pads, 0 leaves above the band
    1.2  [INFO FLW-0942] 165 clock pad buffers
    1.3  [INFO FLW-0942] 105 clock pad buffers

The tree that the balance starts from is a new one in release 1.3: the 122 spare flops joined the register trees
as sinks (22 tree cells drive only spare flops), so the builder's clusters and leaves changed, and the macro clock
branch replaced the chain of ``u_response_buf.u_ram_lo/A_CLK``. The band moved up by 21 ps and fewer leaves fell
under it. The AHB registers at the north-east corner are among the leaves that lost their pad. The capture clocks
of all five endpoints above came 0.11 to 0.13 ns earlier. For ``posted_head_addr[7]`` and ``buffer_data[73]``,
whose leaves had no pad in either release, it is another path through the rebuilt tree, which was not traced.

The data path of the worst endpoint is 0.080 ns slower. Its cells stand where they stood (``_15296_`` at
(1720, 1058) against (1721, 1066), the same net length by pins, 163 um against 172), but the inverter's load rose
from 129.6 fF to 150.3 fF, so the routed wire is longer or more coupled. In release 1.3 a spare group stands within
100 um of that inverter (17 spare cells, none in release 1.2). ``buffer_data[73]`` also lost 0.19 ns in its data
path, which was not traced. The launch figure of a port path is its reference register (``at_mean_arrival``),
which moved from ``u_probe_collector.g_tag[35].g_nonposted.expect_count[1]`` (2.133 ns) to
``u_ordering_unit.g_posted[16].payload[0]`` (2.144 ns), since the domain's mean includes the spare flops.

The ECO recovers most of it: release 1.3 went from -0.036 to +0.135 ns at the worst endpoint, where the data path
became 0.167 ns faster, and sign-off's five worst then stand between +0.135 and +0.455 ns. Release 1.2's final
database was not rebuilt in time (its ECO stage was still running at the time of this record), so the sign-off
figures +0.173 and +0.135 ns are compared through the routed databases only.

Power of the spare flops
------------------------

We repeated sign-off's power check (``signoff/issoire_iocb/power/power.tcl`` of rc13) in a session of our own,
``spare_power.tcl``: the same database (``layout/final.odb``), typical libraries and parasitics, port loads
(``power/ports.sdc``) and activity (``activity/activity.tcl`` from the ``workload`` run). It gives sign-off's
figure exactly::

    TOTAL internal 43.6384 switching 14.5785 leakage 0.01327 total 58.2301 mW
    SPARE_FLOPS 122 internal 0.6894 switching 0.0000 leakage 0.00009 total 0.6894 mW
    SPARE_GATES internal 0.0000 switching 0.0000 leakage 0.00008 total 0.0001 mW
    TREE_CELLS 268 on spare paths, shared by sinks: internal 0.8795 switching 0.4996 leakage 0.00006 total 1.3791 mW
    TREE_CELLS_SPARE_ONLY 22: internal 0.3014 switching 0.0947 leakage 0.00002 total 0.3961 mW
    CLOCK_PIN_LOAD 122 spare clock pins, by capacitance of their drivers' nets: 0.0700 mW

The method:

- The spare flops' own power is their instance power: internal power, all of it from the clock pin, since D, SCD,
  SCE and RESET_B are tied low and the outputs are open.
- Each spare flop's clock path is followed up to its test clock mux. Every buffer, inverter or delay cell on those
  paths (268 cells) counts the sinks below it (register and macro clock pins, clock gates), and its whole instance
  power is shared out by the fraction of those sinks that are spare flops. A cell that drives only spare flops
  counts in full.
- The clock-pin load is the part of a driver's switching power that the spare clock pins take, by their
  capacitance against the net's (pins and wire). It is already inside the tree figure and is shown to give its
  size.
- The spare gates and ties (671 cells) have no toggling input, so only their leakage counts.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - spare flops, internal (clock pin): 98 on fclk, 24 on lclk
     - 122
     - 0.689 (0.588 fclk, 0.101 lclk)
   * - tree cells that drive only spare flops (mostly leaf ``sg13g2_buf_16`` with two spare flops each)
     - 22
     - 0.396
   * - share of the other tree cells on the spare paths
     - 246
     - 0.983
   * - of the tree share: the 80 cells that drive a spare clock pin, and the 188 above them
     - 268
     - 0.746 and 0.633
   * - of the tree share: switching power of the spare clock pins' own capacitance
     - 122 pins
     - 0.070
   * - spare flops' leakage, spare gates' and ties' leakage
     - 122, 671
     - 0.00009, 0.00008
   * - total for the spare cells and their tree
     -
     - 2.07

Release 1.3 reads 2.2 mW more than release 1.2 (58.2 against 56.0 mW). The spare flops and their share of the
tree account for about 2.07 mW of it, a third in the flops and two thirds in the tree. Their gates' leakage is
negligible at typical. Counting the registers behind each clock gate as sinks (``SPARE_THROUGH_GATES=1``) lowers
the share above the leaf drivers from 0.633 to 0.568 mW and the total to 2.00 mW, so the figure holds within
0.07 mW of the way sinks are counted. Each spare flop on fclk costs about 6.0 uW of its own, against 2.8 uW for
the average ``sg13g2_sdfrbpq_1`` of the design, because the spares sit on the ungated tree and most registers sit
behind clock gates.

A later release could put the spare flops behind a clock gate that is held off, or leave their clock pins tied
until a fix takes one. Either changes the base layers.

What was not checked
--------------------

- The 12 min 38 s CI run of 668c4d7 was not repeated as such. Its log is not kept, and on this machine today the
  placement repair of that commit alone takes longer than 17 minutes at 4 threads and 18 at 1 thread.
- That the clock net is what a register resize re-times is read from the probe and the profile. The timer's source
  was not read, and no run with the clock nets held out of the repair was made.
- None of the proposed fixes was tried, nor the CI that stops at global placement.
- Release 1.2's final database was not read. Its routed database was, and the rebuild was checked against rc11 by
  the ECO's own reading before repair. Why the spare flops and branch made the balance stage place 60 fewer pads
  was not traced leaf by leaf, and neither was the 0.19 ns data-path loss of ``buffer_data[73]``.
- The spare power was split on rc13 alone. Release 1.2's power was not split, so the 0.13 mW of the rise that the
  spares do not account for (the macro clock branch and the other tree changes among it) is not attributed. All
  power figures are at typical, as sign-off computes them.
