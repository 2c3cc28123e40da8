name,figure,value
xcdr,bench_m16_line_latency_cycles,240
xcdr,bench_superblocks_per_us,106.25
xcdr,cell_area_um2,14286.4
xcdr,core_area_um2,28452.7
xcdr,die_area_um2,29949.4
xcdr,excepted_endpoints,77447
xcdr,exceptions,56
xcdr,hold_slack_ns,0.006033
xcdr,max_delays_ns,3.71765
xcdr,period_ns,0.94118
xcdr,power_mw,86.4876
xcdr,setup_slack_ns,0.018668
xcdr,synth_cells,89135
xcdr,timed_endpoints,98289
xcdr,wire_length_um,574820
