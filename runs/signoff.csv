name,figure,value
dcmp,bench_all_match_16_out_bytes_per_cycle,13.98
dcmp,bench_cycles,6348
dcmp,bench_half_match_16_out_bytes_per_cycle,16
dcmp,bench_offset_40_out_bytes_per_cycle,16.01
dcmp,bench_out_bytes_per_cycle,16
dcmp,bench_seq_per_cycle,1
dcmp,bench_skewed_16_out_bytes_per_cycle,12.874
dcmp,cell_area_um2,12643.5
dcmp,core_area_um2,87340
dcmp,die_area_um2,89934.1
dcmp,excepted_endpoints,0
dcmp,exceptions,2
dcmp,hold_slack_ns,0.010028
dcmp,period_ns,1.25
dcmp,power_mw,88.8125
dcmp,setup_slack_ns,0.110859
dcmp,synth_cells,74785
dcmp,timed_endpoints,67150
dcmp,wire_length_um,719371
