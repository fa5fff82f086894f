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
