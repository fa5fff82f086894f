name,figure,value
tile,bench_dump_latency_cycles,11
tile,bench_dump_latency_spread_cycles,0
tile,bench_e1_cycles_per_sample,3
tile,bench_e5_cycles_per_sample,2
tile,bench_fix_cycles,25717
tile,bench_fixed_satellites,16
tile,cell_area_um2,1.53642e+06
tile,core_area_um2,2.87647e+06
tile,die_area_um2,2.95135e+06
tile,excepted_endpoints,4
tile,exceptions,6
tile,hold_slack_ns,0.058457
tile,max_delays_ns,8.145
tile,period_ns,8.145
tile,power_mw,109.622
tile,setup_slack_ns,0.189736
tile,synth_cells,87143
tile,timed_endpoints,46728
tile,wire_length_um,5.40864e+06
top,bench_dump_latency_cycles,11
top,bench_dump_latency_spread_cycles,0
top,bench_e1_cycles_per_sample,3
top,bench_e5_cycles_per_sample,2
top,bench_fix_cycles,25717
top,bench_fixed_satellites,16
top,cell_area_um2,1.12784e+06
top,core_area_um2,1.97821e+07
top,die_area_um2,2.01561e+07
top,excepted_endpoints,480
top,exceptions,18
top,hold_slack_ns,0.049538
top,max_delays_ns,8.145
top,period_ns,8.145
top,power_mw,521.546
top,setup_slack_ns,0.147821
top,synth_cells,52974
top,timed_endpoints,31345
top,wire_length_um,7.21865e+06
