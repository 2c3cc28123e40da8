name,figure,value
xcdr,bench_m16_line_latency_cycles,237
xcdr,bench_superblocks_per_us,106.25
xcdr,cell_area_um2,13895.7
xcdr,core_area_um2,28452.7
xcdr,die_area_um2,29949.4
xcdr,excepted_endpoints,78406
xcdr,exceptions,56
xcdr,hold_slack_ns,0.007516
xcdr,max_delays_ns,3.71765
xcdr,period_ns,0.94118
xcdr,power_mw,64.8367
xcdr,setup_slack_ns,0.012409
xcdr,synth_cells,76433
xcdr,timed_endpoints,99922
xcdr,wire_length_um,546707
