name,figure,value
rwf,bench_checkpoint_stall_cycles,0
rwf,bench_checkpoint_stall_cycles_release_1,0
rwf,bench_checkpoint_stall_cycles_release_2,0
rwf,bench_checkpoint_stall_cycles_release_3,7
rwf,bench_decode_stall_cycles,1
rwf,bench_operand_latency_max,5
rwf,bench_ops_per_cycle,2
rwf,cell_area_um2,9710.16
rwf,core_area_um2,21681.3
rwf,die_area_um2,22983.2
rwf,excepted_endpoints,128
rwf,exceptions,10
rwf,hold_slack_ns,0.014626
rwf,max_delays_ns,1.111
rwf,period_ns,1.111
rwf,power_mw,58.9829
rwf,setup_slack_ns,0.086197
rwf,synth_cells,43710
rwf,timed_endpoints,58584
rwf,wire_length_um,645728
