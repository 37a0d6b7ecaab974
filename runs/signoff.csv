name,figure,value
issoire_iocb,bench_collector_stall_cycles,0
issoire_iocb,bench_inbound_beats_per_cycle,1
issoire_iocb,bench_outbound_beats_per_cycle,1
issoire_iocb,bench_posted_write_interval_lclk,9
issoire_iocb,bench_posted_write_latency_fclk,8.778
issoire_iocb,cell_area_um2,792089
issoire_iocb,core_area_um2,2.55069e+06
issoire_iocb,die_area_um2,2.62242e+06
issoire_iocb,excepted_endpoints,2746
issoire_iocb,exceptions,20
issoire_iocb,hold_slack_ns,0.049125
issoire_iocb,max_delays_ns,16
issoire_iocb,period_ns,7.042
issoire_iocb,power_mw,58.8783
issoire_iocb,setup_slack_ns,0.027145
issoire_iocb,synth_cells,22019
issoire_iocb,timed_endpoints,34420
issoire_iocb,wire_length_um,2.77816e+06
issoire_iocb_eco_1_4,bench_collector_stall_cycles,0
issoire_iocb_eco_1_4,bench_inbound_beats_per_cycle,1
issoire_iocb_eco_1_4,bench_outbound_beats_per_cycle,1
issoire_iocb_eco_1_4,bench_posted_write_interval_lclk,9
issoire_iocb_eco_1_4,bench_posted_write_latency_fclk,8.778
issoire_iocb_eco_1_4,cell_area_um2,788692
issoire_iocb_eco_1_4,core_area_um2,2.55069e+06
issoire_iocb_eco_1_4,die_area_um2,2.62242e+06
issoire_iocb_eco_1_4,excepted_endpoints,2744
issoire_iocb_eco_1_4,exceptions,20
issoire_iocb_eco_1_4,hold_slack_ns,0.072783
issoire_iocb_eco_1_4,max_delays_ns,16
issoire_iocb_eco_1_4,period_ns,7.042
issoire_iocb_eco_1_4,power_mw,58.2335
issoire_iocb_eco_1_4,setup_slack_ns,0.134429
issoire_iocb_eco_1_4,synth_cells,21906
issoire_iocb_eco_1_4,timed_endpoints,34318
issoire_iocb_eco_1_4,wire_length_um,2.69043e+06
