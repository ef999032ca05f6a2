name,figure,value
dcmp,bench_all_match_16_bound_bytes_per_cycle,14.811
dcmp,bench_all_match_16_out_bytes_per_cycle,14.003
dcmp,bench_all_match_16_read_words_per_32_bytes,9.28
dcmp,bench_cycles,6348
dcmp,bench_half_match_16_out_bytes_per_cycle,16
dcmp,bench_offset_40_out_bytes_per_cycle,16.01
dcmp,bench_out_bytes_per_cycle,16
dcmp,bench_seq_per_cycle,1.002
dcmp,bench_skewed_16_out_bytes_per_cycle,16
dcmp,cell_area_um2,14775.5
dcmp,core_area_um2,87340
dcmp,die_area_um2,89934.1
dcmp,excepted_endpoints,0
dcmp,exceptions,2
dcmp,hold_slack_ns,0.010134
dcmp,period_ns,1.25
dcmp,power_mw,92.2488
dcmp,setup_slack_ns,0.054473
dcmp,synth_cells,88407
dcmp,timed_endpoints,72794
dcmp,wire_length_um,867385
dcmp_eco1,bench_all_match_16_bound_bytes_per_cycle,14.811
dcmp_eco1,bench_all_match_16_out_bytes_per_cycle,14.003
dcmp_eco1,bench_all_match_16_read_words_per_32_bytes,9.28
dcmp_eco1,bench_cycles,6348
dcmp_eco1,bench_half_match_16_out_bytes_per_cycle,16
dcmp_eco1,bench_offset_40_out_bytes_per_cycle,16.01
dcmp_eco1,bench_out_bytes_per_cycle,16
dcmp_eco1,bench_seq_per_cycle,1.002
dcmp_eco1,bench_skewed_16_out_bytes_per_cycle,16
dcmp_eco1,cell_area_um2,14490
dcmp_eco1,core_area_um2,87340
dcmp_eco1,die_area_um2,89934.1
dcmp_eco1,excepted_endpoints,0
dcmp_eco1,exceptions,2
dcmp_eco1,hold_slack_ns,0.008052
dcmp_eco1,period_ns,1.25
dcmp_eco1,power_mw,91.8329
dcmp_eco1,setup_slack_ns,0.045507
dcmp_eco1,synth_cells,86864
dcmp_eco1,timed_endpoints,72398
dcmp_eco1,wire_length_um,864399
