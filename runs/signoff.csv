name,figure,value
lbr_partition,bench_accept_per_kcycle,500
lbr_partition,bench_stated_per_kcycle,500
lbr_partition,cell_area_um2,13543.6
lbr_partition,core_area_um2,29305.1
lbr_partition,die_area_um2,29753.1
lbr_partition,excepted_endpoints,39824
lbr_partition,exceptions,4
lbr_partition,hold_slack_ns,0.007122
lbr_partition,max_delays_ns,0.47
lbr_partition,period_ns,0.714
lbr_partition,power_mw,75.5563
lbr_partition,setup_slack_ns,0.009785
lbr_partition,synth_cells,68263
lbr_partition,timed_endpoints,100098
lbr_partition,wire_length_um,561284
nyeri_lbr,bench_accept_per_kcycle,500
nyeri_lbr,bench_stated_per_kcycle,500
nyeri_lbr,cell_area_um2,4319.41
nyeri_lbr,core_area_um2,161411
nyeri_lbr,die_area_um2,163151
nyeri_lbr,excepted_endpoints,15366
nyeri_lbr,exceptions,15
nyeri_lbr,hold_slack_ns,0.00716
nyeri_lbr,max_delays_ns,0.958
nyeri_lbr,period_ns,0.714
nyeri_lbr,power_mw,356.484
nyeri_lbr,setup_slack_ns,0.01212
nyeri_lbr,synth_cells,16605
nyeri_lbr,throughput_ratio,1
nyeri_lbr,timed_endpoints,41510
nyeri_lbr,wire_length_um,731305
