name,figure,value
lbr_partition,bench_accept_per_kcycle,500
lbr_partition,bench_stated_per_kcycle,500
lbr_partition,cell_area_um2,13412.9
lbr_partition,core_area_um2,29305.1
lbr_partition,die_area_um2,29753.1
lbr_partition,excepted_endpoints,0
lbr_partition,exceptions,2
lbr_partition,hold_slack_ns,0.005912
lbr_partition,period_ns,0.714
lbr_partition,power_mw,75.3607
lbr_partition,setup_slack_ns,0.018391
lbr_partition,synth_cells,68263
lbr_partition,timed_endpoints,100098
lbr_partition,wire_length_um,562483
nyeri_lbr,bench_accept_per_kcycle,500
nyeri_lbr,bench_stated_per_kcycle,500
nyeri_lbr,cell_area_um2,4288.59
nyeri_lbr,core_area_um2,161411
nyeri_lbr,die_area_um2,163151
nyeri_lbr,excepted_endpoints,15362
nyeri_lbr,exceptions,14
nyeri_lbr,hold_slack_ns,0.008835
nyeri_lbr,max_delays_ns,0.714
nyeri_lbr,period_ns,0.714
nyeri_lbr,power_mw,356.313
nyeri_lbr,setup_slack_ns,0.012772
nyeri_lbr,synth_cells,16605
nyeri_lbr,throughput_ratio,1
nyeri_lbr,timed_endpoints,41510
nyeri_lbr,wire_length_um,737627
