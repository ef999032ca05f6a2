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
dcmp,cell_area_um2,14484.4
dcmp,core_area_um2,87340
dcmp,die_area_um2,89934.1
dcmp,excepted_endpoints,0
dcmp,exceptions,2
dcmp,hold_slack_ns,0.00985
dcmp,period_ns,1.25
dcmp,power_mw,91.7952
dcmp,setup_slack_ns,0.068638
dcmp,synth_cells,87808
dcmp,timed_endpoints,72398
dcmp,wire_length_um,858838
