Release 1.4 patch
=================

Release 1.4 is release 1.3's layout with ``CTRL.STRICT_ORDER`` and ID revision 0x02 wired into its spare cells, in
metal and vias only. ``make signoff`` rebuilds the base from the frozen sources (``make final``), then runs the
patch stages of ``eco/eco.mk`` on it:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output in ``results/.../eco_1_4/``
   * - patched sources and their synthesis
     - ``eco/rtl.patch``, ``eco/tb.patch``, the flow's own synthesis
     - ``1_2_yosys.v`` (``files.synth``)
   * - logic that differs
     - ``flow/eco_1_4_diff.py``
     - ``eco_diff.txt``
   * - base facts
     - ``flow/eco_base_facts.tcl``
     - ``eco_upper_nets.txt``, ``eco_places.txt``
   * - map onto spares
     - ``flow/eco_1_4_map.py``
     - ``eco_edits.tcl``
   * - netlist edits
     - ``flow/eco_1_4_patch.tcl``
     - ``6_0_patched.odb``, ``eco_nets.txt``
   * - route the changed nets
     - ``flow/eco_route.tcl``
     - ``6_1_fill.odb``
   * - report and GDS
     - the flow's ``do-6_report`` and ``do-gds``
     - ``6_final.odb``, ``.v``, ``.def``, ``.gds``

Figures below are from the patch run on rc13's database in the development build (stages as above, sign-off run
``eco_dev1``), unless marked as from the release run; runs/release_1_4.rst compares the two.

The logic that differs
----------------------

Both syntheses are evaluated on the same 2,048 random states of every register, input and macro output, matched
by name, and each register's next state is compared (``eco_diff.txt``)::

    compared 12919 points on 2048 random states, gates named by synthesis aside
    same register: u_release_fifo.read_gray[3]$_DFF_PN0_ (base) and u_release_fifo.read_bin[3]$_DFF_PN0_ (patched)
    only in patched: u_ahb_regs.strict_order$_DFFE_PN0P_/D
    differs: u_ahb_regs.ahb_hrdata[0]$_DFFE_PN0P_/D (8 of 8 rounds)
    differs: u_ahb_regs.ahb_hrdata[1]$_DFFE_PN0P_/D (8 of 8 rounds)
    differs: u_ordering_unit.np_depend[11]$_DFF_PN0_/D (1 of 8 rounds)
    ...  (eleven np_depend bits in all)

So the change is one new register, the read data bits 0 and 1, and the dependency vector, whose 192 bits share
``depend_new`` and so the PassPW term. The random states reach 11 of the 192 bits, since a bit differs only when
PassPW, the bit and a matching older posted entry meet. Synthesis kept the other name of the merged Gray and binary
top bit of the release FIFO's read count, which the script pairs by next state.

Mapping
-------

The map finds each base net by its truth table over the register-file flops (``write_mapped``, ``write_word``,
``write_pending``, ``ahb_hreadyout``), takes no pin of the 3,541 nets with wires on Metal5, and writes 40
connections (``eco_edits.tcl``):

.. list-table::
   :header-rows: 1

   * - spare cell
     - group (centre, um)
     - function
     - inputs
   * - ``spare_42_flop_0``
     - 42 (1777, 816)
     - ``STRICT_ORDER`` (Q net ``strict_order``)
     - D from ``spare_42_mux2``, RESET_B ``net7803`` (fclk domain reset, as its neighbour), SCD ``net10044``,
       SCE ``net13008``, CLK ``clknet_leaf_139_fclk_tree_regs`` (unchanged)
   * - ``spare_42_mux2``
     - 42
     - next state: hold, or ``ahb_hwdata[1]`` on a CTRL write
     - S ``_12649_`` (CTRL write strobe), A0 ``strict_order``, A1 ``net4728`` (``ahb_hwdata[1]`` buffer)
   * - ``spare_42_buf``
     - 42
     - drives the bit to the ordering unit
     - ``strict_order``
   * - ``spare_53_nor2``
     - 53 (1765, 934)
     - CTRL read select
     - ``_03006_`` and ``_03020_`` (the complements of word 1's decode terms)
   * - ``spare_53_a21o``
     - 53
     - read bit 1 with ``STRICT_ORDER`` at CTRL
     - ``eco_select_ctrl``, ``strict_order``, ``u_ahb_regs.held_value[1]``
   * - ``spare_53_mux2``
     - 53
     - read bit 1 is 1 at ID (revision 0x02)
     - S and A1 ``_03047_`` (ID select), A0 from the a21o
   * - ``spare_53_inv_1`` (inv_2)
     - 53
     - ID select inverted
     - ``_03047_``
   * - ``spare_53_nand2``, ``spare_53_inv_0`` (inv_1)
     - 53
     - read bit 0 is 0 at ID
     - ``u_ahb_regs.held_value[0]`` and the inverted ID select
   * - ``spare_37_mux2``
     - 37 (864, 862)
     - PassPW unless ``STRICT_ORDER`` (A1 stays on its tie)
     - S from ``spare_42_buf``, A0 ``u_ordering_unit.np_pop_data[51]``; its output takes the five loads that
       PassPW had (``_20382_``, ``_20503_``, ``_20558_``, ``_20638_``, ``_20689_``)

The new flop joins fclk chain 4 ahead of ``u_request_gen.alloc_expect[2]``, which shares its clock leaf, so the
new shift paths see no skew. Chain 4 now holds 1,199 flops, and 6,275 flops are on the chains.

Pre-route estimate
------------------

``flow/eco_1_4_paths.tcl`` on ``6_0_patched.odb`` with placement estimates, before any routing. The long net is
``spare_42_buf`` to ``spare_37_mux2``, about 960 um between the groups. Estimated from its length, the group's
buf_4 drives 172 fF with a 0.24 ns slew and 0.40 ns of delay, and the path through it has +2.26 ns of setup at
slow, so no buffer is added halfway. Every patch path had at least +1.58 ns of setup at slow and +0.25 ns of hold
at fast on the estimate; the routed figures are below.

Routed nets
-----------

``flow/eco_route.tcl`` reads the patched database as DEF in a scratch session, turns every other net's wires into
fixed special shapes, routes the 28 listed nets on Metal2 to Metal4 (0 router markers after the fifth iteration,
0 antenna faults) and splices their wires back. Lengths are the sum of the routed segments:

.. list-table::
   :header-rows: 1

   * - net
     - um
     - pins
   * - ``eco_strict_order_ordering``
     - 981.2
     - 2
   * - ``_03047_`` (ID select)
     - 268.5
     - 7
   * - ``eco_pass_posted``
     - 230.3
     - 6
   * - ``u_ordering_unit.np_pop_data[51]``
     - 212.8
     - 3
   * - ``_12649_`` (CTRL write strobe)
     - 212.1
     - 4
   * - ``net4728`` (``ahb_hwdata[1]``)
     - 198.7
     - 6
   * - ``strict_order``
     - 176.9
     - 5
   * - ``_03020_``
     - 173.4
     - 4
   * - ``_03006_``
     - 152.7
     - 6
   * - ``net10044`` (scan in)
     - 121.3
     - 9
   * - ``spare_42_lo_0``
     - 118.7
     - 7
   * - ``eco_held_value_0``
     - 113.7
     - 2
   * - ``u_ahb_regs.held_value[0]``
     - 112.3
     - 2
   * - ``net7803`` (reset)
     - 102.2
     - 6
   * - ``u_ahb_regs.held_value[1]``
     - 88.5
     - 2
   * - ``net13008`` (scan enable)
     - 85.7
     - 9
   * - ``eco_held_value_1``
     - 71.6
     - 2
   * - ``spare_42_lo_1``, ``spare_37_lo_0``, ``spare_42_lo_2``, ``spare_37_lo_1``, ``spare_53_lo_1``
     - 55.5, 51.3, 47.0, 45.3, 37.5
     - 7, 8, 5, 8, 5
   * - ``eco_held_ctrl_1``, ``eco_strict_order_next``, ``eco_select_ctrl``, ``eco_held_value_0_n``,
       ``eco_select_id_n``
     - 13.9, 9.4, 8.5, 4.6, 2.5
     - 2 each

``spare_53_lo_0`` lost all its loads and keeps its tie cell without a wire.

Masks
-----

Shapes added and removed per layer against the base (``scripts/layout_checksum.tcl`` in compare mode, run by the
router script; signal nets only, no special net changed):

.. list-table::
   :header-rows: 1

   * - layer
     - added
     - removed
   * - Metal1
     - 0
     - 0
   * - Via1
     - 51
     - 42
   * - Metal2
     - 252
     - 150
   * - Via2
     - 139
     - 79
   * - Metal3
     - 153
     - 72
   * - Via3
     - 22
     - 6
   * - Metal4
     - 12
     - 3
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

The changed masks are Via1 to Metal4: the router reaches the spare pins through Via1 and runs the new nets on
Metal2 to Metal4. Metal1 and the front-end layers are unchanged, and so are Via4, Metal5, TopVia1 and TopMetal1,
which carry the grid and the upper routing. Sign-off's ``frozen`` check holds base layers, pins, pin order,
outline, clock tree and those four layers: 9 of 9 items passed (run ``eco_dev1``).

Patch paths
-----------

Worst setup and hold slack through each spare cell in use (``make eco-paths``), functional mode, on sign-off's extraction of the
routed patch (``flow/eco_1_4_paths.tcl``, parasitics of run ``eco_dev1``), ns:

.. list-table::
   :header-rows: 1

   * - output
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ``spare_42_mux2/X`` (to the flop)
     - +1.539
     - +2.083
     - +2.386
     - +0.739
     - +0.435
     - +0.258
   * - ``spare_42_flop_0/Q``
     - +2.212
     - +4.040
     - +5.065
     - +0.688
     - +0.399
     - +0.236
   * - ``spare_42_buf/X``
     - +2.212
     - +4.040
     - +5.065
     - +1.879
     - +1.112
     - +0.679
   * - ``spare_37_mux2/X``
     - +2.212
     - +4.040
     - +5.065
     - +1.461
     - +0.861
     - +0.500
   * - ``spare_53_nor2/Y``
     - +2.731
     - +4.416
     - +5.330
     - +2.116
     - +1.227
     - +0.750
   * - ``spare_53_a21o/X``, ``spare_53_mux2/X``
     - +1.926
     - +3.931
     - +5.008
     - +1.703
     - +0.972
     - +0.589
   * - ``spare_53_inv_1/Y``
     - +2.916
     - +4.530
     - +5.406
     - +1.647
     - +0.957
     - +0.590
   * - ``spare_53_nand2/Y``, ``spare_53_inv_0/Y``
     - +1.800
     - +3.873
     - +4.986
     - +1.441
     - +0.824
     - +0.498

The worst setup path through the patch starts at ``ahb_hwdata[1]`` and ends at the new flop (+1.539 ns at slow).
The flop's hold at fast is +0.236 ns on its scan output into ``alloc_expect[2]``. The shift mode is left out of
this table, since the search through a flop output does not end there; sign-off's shift-mode hold at fast covers
it (worst +0.073 ns, in the base's paths). No repair was needed.

Proof
-----

In run ``eco_dev1``, sign-off's ``equiv`` compared the patched layout's netlist with ``files.synth``, the patched
RTL's own synthesis: 6 of 6 items, nothing undecided (285 s; scan held at 0 as ``[[inserted]]`` says). ``rtl``
compared it with the patched RTL: 7 of 7, with the same four compare points of
``u_ordering_unit.posted_in_use`` resting on 20,000 random cycles as in release 1.3. ``equiv`` had also passed on
the patched netlist before routing (29 s). ``gatesim`` ran all twelve bench runs on both netlists from three
random starts and from all ones, 24 of 24; ``final/test=ordering``, which holds the strict-order cases, and
``final/test=registers`` and ``final/test=hub_reset``, which read the bit back, passed on the final netlist.

Worst paths, base and patched
-----------------------------

The five worst of sign-off's reports, by ``scripts/analysis/worst_paths.py``. Base: rc13. Patched: run
``eco_dev1``.

Setup, functional mode, slow::

    base     +0.1346  ahb_hwdata[3] (input port clocked by fclk)  ->  u_ahb_regs.error_status[3]$_DFF_PN0_
             +0.2548  u_posted_cmd_fifo.read_bin[2]$_DFF_PN0_  ->  u_ordering_unit.posted_head_addr[7]$_DFF_PN0_
             +0.3766  u_posted_write_ptr.u_sync.q[7]$_DFF_PN0_  ->  u_request_gen.s1_command[28]$_DFF_PN0_
             +0.4360  ahb_haddr[4] (input port clocked by fclk)  ->  u_ahb_regs.write_mapped$_DFFE_PN0P_
             +0.4546  u_nonposted_buf.u_ram_hi  ->  u_request_gen.nonposted_word[63]$_DFF_PN0_
    patched  +0.1344  ahb_hwdata[3] (input port clocked by fclk)  ->  u_ahb_regs.error_status[3]$_DFF_PN0_
             +0.2548  u_posted_cmd_fifo.read_bin[2]$_DFF_PN0_  ->  u_ordering_unit.posted_head_addr[7]$_DFF_PN0_
             +0.3766  u_posted_write_ptr.u_sync.q[7]$_DFF_PN0_  ->  u_request_gen.s1_command[28]$_DFF_PN0_
             +0.4359  ahb_haddr[4] (input port clocked by fclk)  ->  u_ahb_regs.write_mapped$_DFFE_PN0P_
             +0.4546  u_nonposted_buf.u_ram_hi  ->  u_request_gen.nonposted_word[63]$_DFF_PN0_

Hold, functional mode, fast::

    base     +0.0728  u_ordering_unit.g_posted[0].payload[15]$_DFF_P_  ->  u_ordering_unit.g_nonposted[0].payload[25]$_DFF_P_
             +0.0753  u_probe_collector.buffer_data[72]$_DFF_PN0_  ->  u_response_buf.u_ram_ext
             +0.0847  u_probe_collector.buffer_data[36]$_DFF_PN0_  ->  u_response_buf.u_ram_hi
             +0.0853  u_ordering_unit.g_nonposted[1].payload[43]$_DFF_P_  ->  u_ordering_unit.g_nonposted[0].payload[43]$_DFF_P_
             +0.0862  u_probe_collector.buffer_data[71]$_DFF_PN0_  ->  u_response_buf.u_ram_ext
    patched  +0.0728  u_ordering_unit.g_posted[0].payload[15]$_DFF_P_  ->  u_ordering_unit.g_nonposted[0].payload[25]$_DFF_P_
             +0.0754  u_probe_collector.buffer_data[72]$_DFF_PN0_  ->  u_response_buf.u_ram_ext
             +0.0847  u_probe_collector.buffer_data[36]$_DFF_PN0_  ->  u_response_buf.u_ram_hi
             +0.0853  u_ordering_unit.g_nonposted[1].payload[43]$_DFF_P_  ->  u_ordering_unit.g_nonposted[0].payload[43]$_DFF_P_
             +0.0863  u_probe_collector.buffer_data[71]$_DFF_PN0_  ->  u_response_buf.u_ram_ext

The patch moves the worst setup path by 0.2 ps (coupling of the new ``net4728`` wires) and no hold path.

Spare cells left
----------------

Ten of the 610 spare gates and flops are in use, in three of the 61 groups:

.. list-table::
   :header-rows: 1

   * - group
     - in use
     - left
   * - 42
     - sdfrbpq_1, mux2, buf_4
     - nand2, nor2, inv_1, inv_2, a21o, o21ai, sdfrbpq_1 (on ``clock_local_101``)
   * - 53
     - nor2, a21o, mux2, inv_1, inv_2, nand2
     - o21ai, buf_4, two sdfrbpq_1
   * - 37
     - mux2
     - nand2, nor2, inv_1, inv_2, a21o, o21ai, buf_4, two sdfrbpq_1
   * - the other 58
     - none
     - all ten each

The integration notes list every group with the cells in use.

Failures on the way
-------------------

- The first map stitched the flop behind ``slots_in_use[0]``, which has wires on Metal5; the router script stopped
  before routing (``slots_in_use\[0\] has wires on Metal5, which must stay as it is``). The map now avoids all
  such nets (LR-28).
- The second map put a buffer halfway, in group 39, and took the scan enable of the clock neighbour. The router
  kept three Metal2 spacing markers to its last iteration, two on group 39's tie net beside
  ``u_request_gen.release_pending_next[2]`` and one between ``net12976`` and ``net9979``. Both were taken out of
  the patch (LR-29).
- A tie net whose loads were all taken came back with an empty wire (LR-30).
