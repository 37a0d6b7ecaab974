Flow and sign-off parasitics
============================

The flow timed every corner on nominal wires: its estimates took the platform's layer values and its extraction
``define_process_corner -ext_model_index 0`` alone. Sign-off extracts the same nominal wires with the
technology LEF's via resistances and scales their capacitance by 1.12 at the slow corner and 0.88 at the fast one
(the ``*C_UNIT`` line of its SPEF files), resistance unchanged. The flow now does the same:

- ``flow/set_rc.tcl`` scales each corner's layer and wire capacitance for the estimates, and writes the LEF's cut
  resistances into the database, which the extractor reads. The stock detailed placement had left the platform's
  2 ohm there.
- ``flow/eco_wires.tcl`` reads the routed extraction into each corner with the same scale in the routed-design
  repair.

``scripts/rc_correlation.tcl`` times one routed database at one corner in the functional mode under two SPEF
files: the 20 worst endpoints of each path group under the flow's parasitics, then the same endpoints under
sign-off's. Before, the flow's file is the final report's nominal SPEF of ``base_full4``. After, it is the
flow's extraction of ``r6`` (``scripts/flow_spef.tcl``, as ``flow/eco.tcl`` extracts, with the corner's scale).
Sign-off's files are those of ``build/signoff/full4`` and of the ``r6`` run. The tables list the 20 worst of those
endpoints by flow slack.

Before, the syndrome endpoints read 0.385 ns worse in sign-off than in the flow, and the flow's repair stopped
short of them. After, the two agree to the picosecond at every listed endpoint, setup and hold. The flow's setup
margin (``SETUP_SLACK_MARGIN``, 0.05 ns) therefore carries no correlation allowance. It stays for the repair's own
convergence, and the hold margin of 0.1 ns for the fast corner's hold repair at global route, where the routed
detours are not yet known.

.. list-table:: Before (``base_full4``, flow SPEF from the final report), setup at slow
   :header-rows: 1

   * - endpoint
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_request_gen.s3_syndrome[1]$_DFF_PN0_/D``
     - -0.065
     - -0.450
     - -0.385
   * - ``u_request_gen.s3_syndrome[2]$_DFF_PN0_/D``
     - +0.016
     - -0.374
     - -0.389
   * - ``u_ahb_regs.error_status[3]$_DFF_PN0_/D``
     - +0.054
     - -0.085
     - -0.139
   * - ``u_ahb_regs.write_mapped$_DFFE_PN0P_/D``
     - +0.306
     - +0.265
     - -0.041
   * - ``u_request_gen.posted_word[0]$_DFF_PN0_/SCD``
     - +0.338
     - +0.271
     - -0.067
   * - ``u_ahb_regs.error_status[6]$_DFF_PN0_/D``
     - +0.346
     - +0.180
     - -0.166
   * - ``u_ahb_regs.inject_link_arm$_DFF_PN0_/D``
     - +0.346
     - +0.077
     - -0.269
   * - ``_30291_/GATE``
     - +0.367
     - +0.054
     - -0.312
   * - ``_30285_/GATE``
     - +0.419
     - +0.114
     - -0.305
   * - ``u_ahb_regs.error_status[4]$_DFF_PN0_/D``
     - +0.423
     - +0.316
     - -0.107
   * - ``_30279_/GATE``
     - +0.437
     - +0.146
     - -0.291
   * - ``u_request_gen.s3_syndrome[4]$_DFF_PN0_/D``
     - +0.442
     - +0.148
     - -0.294
   * - ``u_ahb_regs.write_word[2]$_DFFE_PN0P_/D``
     - +0.447
     - +0.399
     - -0.047
   * - ``_30280_/GATE``
     - +0.452
     - +0.144
     - -0.308
   * - ``_30288_/GATE``
     - +0.468
     - +0.162
     - -0.306
   * - ``u_request_gen.tag_free[41]$_DFF_PN1_/D``
     - +0.471
     - +0.120
     - -0.351
   * - ``u_request_gen.tag_free[42]$_DFF_PN1_/D``
     - +0.477
     - +0.128
     - -0.350
   * - ``u_ahb_regs.write_word[1]$_DFFE_PN0P_/RESET_B``
     - +0.632
     - +0.558
     - -0.074
   * - ``u_ahb_regs.write_word[0]$_DFFE_PN0P_/RESET_B``
     - +0.632
     - +0.558
     - -0.074
   * - ``u_fclk_rst_sync.reset_stage1$_DFF_PN0_/RESET_B``
     - +0.635
     - +0.561
     - -0.074

.. list-table:: Before (``base_full4``, flow SPEF from the final report), hold at fast
   :header-rows: 1

   * - endpoint
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_response_buf.u_ram_lo/B_ADDR[2]``
     - +0.086
     - +0.076
     - -0.010
   * - ``u_link_egress.credit_dat_pulse$_DFF_PN0_/D``
     - +0.092
     - +0.088
     - -0.003
   * - ``u_probe_collector.dirty_mask[185]$_DFFE_PN0P_/SCD``
     - +0.097
     - +0.096
     - -0.001
   * - ``u_ordering_unit.g_posted[0].payload[8]$_DFF_P_/SCD``
     - +0.099
     - +0.097
     - -0.002
   * - ``u_ordering_unit.g_posted[13].payload[1]$_DFF_P_/SCD``
     - +0.099
     - +0.100
     - +0.002
   * - ``u_request_gen.release_pending[61]$_DFF_PN0_/SCD``
     - +0.099
     - +0.101
     - +0.002
   * - ``u_probe_collector.dirty_mask[236]$_DFFE_PN0P_/SCD``
     - +0.099
     - +0.099
     - -0.001
   * - ``u_ordering_unit.g_nonposted[6].payload[46]$_DFF_P_/SCD``
     - +0.100
     - +0.099
     - -0.000
   * - ``u_probe_collector.dirty_mask[169]$_DFFE_PN0P_/SCD``
     - +0.100
     - +0.099
     - -0.001
   * - ``u_probe_collector.g_tag[49].g_nonposted.slot[4]$_DFFE_PN0P_/SCD``
     - +0.100
     - +0.100
     - -0.000
   * - ``u_probe_collector.g_tag[35].g_nonposted.slot[4]$_DFFE_PN0P_/SCD``
     - +0.100
     - +0.100
     - -0.000
   * - ``u_ordering_unit.g_posted[13].payload[23]$_DFF_P_/SCD``
     - +0.102
     - +0.104
     - +0.002
   * - ``u_ordering_unit.g_posted[23].payload[39]$_DFF_P_/SCD``
     - +0.104
     - +0.102
     - -0.002
   * - ``u_ordering_unit.g_posted[13].payload[17]$_DFF_P_/SCD``
     - +0.104
     - +0.104
     - +0.001
   * - ``u_ordering_unit.g_posted[13].payload[38]$_DFF_P_/SCD``
     - +0.104
     - +0.105
     - +0.001
   * - ``u_ordering_unit.g_posted[0].payload[28]$_DFF_P_/SCD``
     - +0.104
     - +0.101
     - -0.003
   * - ``u_ordering_unit.g_posted[22].payload[37]$_DFF_P_/SCD``
     - +0.104
     - +0.102
     - -0.002
   * - ``u_ordering_unit.g_posted[6].payload[0]$_DFF_P_/SCD``
     - +0.104
     - +0.108
     - +0.003
   * - ``u_ordering_unit.g_posted[0].payload[38]$_DFF_P_/SCD``
     - +0.104
     - +0.102
     - -0.002
   * - ``u_response_buf.u_ram_ext/A_ADDR[2]``
     - +0.104
     - +0.093
     - -0.012

.. list-table:: After (``r6``, the flow's extraction per corner), setup at slow
   :header-rows: 1

   * - endpoint
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_lclk_rst_sync.released$_DFF_PN0_/RESET_B``
     - +0.358
     - +0.358
     - +0.000
   * - ``u_lclk_rst_sync.reset_stage1$_DFF_PN0_/RESET_B``
     - +0.358
     - +0.358
     - +0.000
   * - ``u_request_gen.s1_command[28]$_DFF_PN0_/D``
     - +0.454
     - +0.454
     - +0.000
   * - ``u_request_gen.s1_command[29]$_DFF_PN0_/D``
     - +0.494
     - +0.494
     - +0.000
   * - ``u_credit_mgr.u_fab_credit.probe_count[7]$_DFFE_PN0P_/D``
     - +0.528
     - +0.528
     - +0.000
   * - ``u_ordering_unit.posted_head_addr[14]$_DFF_PN0_/D``
     - +0.558
     - +0.558
     - +0.000
   * - ``u_probe_collector.buffer_data[73]$_DFF_PN0_/D``
     - +0.590
     - +0.590
     - +0.000
   * - ``u_ahb_regs.write_mapped$_DFFE_PN0P_/D``
     - +0.602
     - +0.602
     - +0.000
   * - ``u_request_gen.entry_data[47]$_DFF_PN0_/D``
     - +0.640
     - +0.640
     - +0.000
   * - ``u_request_gen.entry_data[52]$_DFF_PN0_/D``
     - +0.655
     - +0.655
     - +0.000
   * - ``u_probe_collector.buffer_data[72]$_DFF_PN0_/D``
     - +0.655
     - +0.655
     - +0.000
   * - ``u_ahb_regs.inject_link_arm$_DFF_PN0_/D``
     - +0.663
     - +0.663
     - +0.000
   * - ``u_ordering_unit.posted_head_count[2]$_DFF_PN0_/D``
     - +0.689
     - +0.689
     - +0.000
   * - ``u_credit_mgr.u_fab_credit.probe_count[6]$_DFFE_PN0P_/D``
     - +0.689
     - +0.689
     - +0.000
   * - ``u_ordering_unit.nonposted_head_valid$_DFF_PN0_/D``
     - +0.692
     - +0.692
     - +0.000
   * - ``u_request_gen.slot_free[16]$_DFF_PN1_/D``
     - +0.694
     - +0.694
     - +0.000
   * - ``u_ahb_regs.read_pending$_DFFE_PN0P_/D``
     - +0.697
     - +0.697
     - +0.000
   * - ``u_probe_collector.buffer_data[79]$_DFF_PN0_/D``
     - +0.698
     - +0.698
     - +0.000
   * - ``u_ahb_regs.error_status[1]$_DFF_PN0_/D``
     - +0.699
     - +0.699
     - +0.000
   * - ``u_ordering_unit.posted_head_addr[5]$_DFF_PN0_/D``
     - +0.708
     - +0.708
     - +0.000

.. list-table:: After (``r6``, the flow's extraction per corner), hold at fast
   :header-rows: 1

   * - endpoint
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_ordering_unit.g_posted[9].payload[37]$_DFF_P_/SCD``
     - +0.100
     - +0.100
     - +0.000
   * - ``u_nonposted_cmd_fifo.g_entry[1].word[23]$_DFF_P_/SCD``
     - +0.100
     - +0.100
     - +0.000
   * - ``u_ordering_unit.g_posted[12].payload[32]$_DFF_P_/SCD``
     - +0.100
     - +0.100
     - +0.000
   * - ``u_probe_collector.c1_data[59]$_DFF_PN0_/D``
     - +0.101
     - +0.101
     - +0.000
   * - ``u_ordering_unit.g_posted[15].payload[36]$_DFF_P_/SCD``
     - +0.102
     - +0.102
     - +0.000
   * - ``u_probe_collector.g_tag[47].g_nonposted.expect_count[2]$_DFFE_PN0P_/D``
     - +0.102
     - +0.102
     - +0.000
   * - ``u_ordering_unit.g_posted[21].payload[42]$_DFF_P_/SCD``
     - +0.102
     - +0.102
     - +0.000
   * - ``u_ordering_unit.np_pop_data[42]$_DFFE_PN0P_/SCD``
     - +0.102
     - +0.102
     - +0.000
   * - ``u_probe_collector.dirty_mask[218]$_DFFE_PN0P_/SCD``
     - +0.102
     - +0.102
     - +0.000
   * - ``u_ordering_unit.g_posted[12].payload[23]$_DFF_P_/SCD``
     - +0.103
     - +0.103
     - +0.000
   * - ``u_response_buf.u_ram_hi/A_DIN[31]``
     - +0.103
     - +0.103
     - +0.000
   * - ``u_ordering_unit.g_posted[17].payload[20]$_DFF_P_/SCD``
     - +0.103
     - +0.103
     - +0.000
   * - ``u_probe_collector.g_tag[62].g_nonposted.expect_count[1]$_DFFE_PN0P_/SCD``
     - +0.104
     - +0.104
     - +0.000
   * - ``u_nonposted_cmd_fifo.g_entry[1].word[22]$_DFF_P_/SCD``
     - +0.104
     - +0.104
     - +0.000
   * - ``u_probe_collector.g_tag[31].g_nonposted.slot[1]$_DFFE_PN0P_/SCD``
     - +0.104
     - +0.104
     - +0.000
   * - ``u_ordering_unit.g_nonposted[0].payload[44]$_DFF_P_/SCD``
     - +0.104
     - +0.104
     - +0.000
   * - ``u_nonposted_buf.u_ram_hi/A_DIN[24]``
     - +0.104
     - +0.104
     - +0.000
   * - ``u_tag_ram.u_ram/A_DIN[49]``
     - +0.105
     - +0.105
     - +0.000
   * - ``u_probe_collector.g_tag[33].g_nonposted.expect_count[2]$_DFFE_PN0P_/SCD``
     - +0.105
     - +0.105
     - +0.000
   * - ``u_ordering_unit.np_pop_data[22]$_DFFE_PN0P_/SCD``
     - +0.106
     - +0.106
     - +0.000
