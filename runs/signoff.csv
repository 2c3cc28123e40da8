name,figure,value
xcdr,bench_m16_line_latency_cycles,240
xcdr,bench_superblocks_per_us,106.25
xcdr,cell_area_um2,13765.6
xcdr,core_area_um2,28452.7
xcdr,die_area_um2,29949.4
xcdr,excepted_endpoints,77452
xcdr,exceptions,56
xcdr,hold_slack_ns,0.007071
xcdr,max_delays_ns,3.71765
xcdr,period_ns,0.94118
xcdr,power_mw,64.7243
xcdr,setup_slack_ns,0.00026
xcdr,synth_cells,75621
xcdr,timed_endpoints,99439
xcdr,wire_length_um,540701
