name,figure,value
rte_channel,bench_cycles,17514
rte_channel,cell_area_um2,332774
rte_channel,core_area_um2,993874
rte_channel,die_area_um2,1.01002e+06
rte_channel,excepted_endpoints,5104
rte_channel,exceptions,8
rte_channel,hold_slack_ns,0.085052
rte_channel,max_delays_ns,57.518
rte_channel,period_ns,7.518
rte_channel,power_mw,25.6706
rte_channel,setup_slack_ns,1.09877
rte_channel,synth_cells,16912
rte_channel,timed_endpoints,16113
rte_channel,wire_length_um,930016
rte_top,bench_samples_per_cycle,1
rte_top,cell_area_um2,457441
rte_top,core_area_um2,5.84281e+06
rte_top,die_area_um2,5.89548e+06
rte_top,excepted_endpoints,7346
rte_top,exceptions,20
rte_top,hold_slack_ns,0.119455
rte_top,max_delays_ns,82.518
rte_top,period_ns,7.518
rte_top,power_mw,125.808
rte_top,setup_slack_ns,0.711158
rte_top,synth_cells,19709
rte_top,timed_endpoints,22460
rte_top,wire_length_um,2.44236e+06
