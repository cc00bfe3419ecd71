name,figure,value
rwf,bench_checkpoint_stall_cycles,0
rwf,bench_checkpoint_stall_cycles_release_1,0
rwf,bench_checkpoint_stall_cycles_release_2,0
rwf,bench_checkpoint_stall_cycles_release_3,0
rwf,bench_decode_stall_cycles,9
rwf,bench_operand_latency_max,4
rwf,bench_operand_latency_max_pressure,5
rwf,bench_ops_per_cycle,2
rwf,cell_area_um2,9544.04
rwf,core_area_um2,21458.7
rwf,die_area_um2,22753.9
rwf,excepted_endpoints,130
rwf,exceptions,10
rwf,hold_slack_ns,0.014554
rwf,max_delays_ns,1.111
rwf,period_ns,1.111
rwf,power_mw,18.8122
rwf,setup_slack_ns,0.047374
rwf,synth_cells,42510
rwf,timed_endpoints,58076
rwf,wire_length_um,627700
