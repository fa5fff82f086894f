name,figure,value
tile,bench_dump_latency_cycles,14
tile,bench_dump_latency_spread_cycles,0
tile,bench_e1_cycles_per_sample,3
tile,bench_e5_cycles_per_sample,2
tile,bench_fix_cycles,25717
tile,bench_fixed_satellites,16
tile,cell_area_um2,1.45679e+06
tile,core_area_um2,2.76306e+06
tile,die_area_um2,2.83767e+06
tile,excepted_endpoints,6
tile,exceptions,6
tile,hold_slack_ns,0.063494
tile,max_delays_ns,8.145
tile,period_ns,8.145
tile,power_mw,51.5906
tile,setup_slack_ns,0.118515
tile,synth_cells,80282
tile,timed_endpoints,48862
tile,wire_length_um,5.82783e+06
top,bench_dump_latency_cycles,14
top,bench_dump_latency_spread_cycles,0
top,bench_e1_cycles_per_sample,3
top,bench_e5_cycles_per_sample,2
top,bench_fix_cycles,25717
top,bench_fixed_satellites,16
top,cell_area_um2,1.0148e+06
top,core_area_um2,1.49528e+07
top,die_area_um2,1.52721e+07
top,excepted_endpoints,528
top,exceptions,18
top,hold_slack_ns,0.068087
top,max_delays_ns,8.145
top,period_ns,8.145
top,power_mw,272.198
top,setup_slack_ns,0.50562
top,synth_cells,47132
top,timed_endpoints,33112
top,wire_length_um,5.51143e+06
