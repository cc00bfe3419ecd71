name,figure,value
rwf,bench_checkpoint_stall_cycles,0
rwf,bench_checkpoint_stall_cycles_release_1,0
rwf,bench_checkpoint_stall_cycles_release_2,0
rwf,bench_checkpoint_stall_cycles_release_3,0
rwf,bench_decode_stall_cycles,9
rwf,bench_operand_latency_max,4
rwf,bench_operand_latency_max_pressure,5
rwf,bench_ops_per_cycle,2
rwf,cell_area_um2,9623.32
rwf,core_area_um2,21458.7
rwf,die_area_um2,22753.9
rwf,excepted_endpoints,130
rwf,exceptions,10
rwf,hold_slack_ns,0.013771
rwf,max_delays_ns,1.111
rwf,period_ns,1.111
rwf,power_mw,19.0135
rwf,setup_slack_ns,0.012712
rwf,synth_cells,42510
rwf,timed_endpoints,58076
rwf,wire_length_um,634735
rwf_1ghz,bench_checkpoint_stall_cycles,0
rwf_1ghz,bench_checkpoint_stall_cycles_release_1,0
rwf_1ghz,bench_checkpoint_stall_cycles_release_2,0
rwf_1ghz,bench_checkpoint_stall_cycles_release_3,0
rwf_1ghz,bench_decode_stall_cycles,9
rwf_1ghz,bench_operand_latency_max,4
rwf_1ghz,bench_operand_latency_max_pressure,5
rwf_1ghz,bench_ops_per_cycle,2
rwf_1ghz,bench_split_groups,0
rwf_1ghz,cell_area_um2,9537.51
rwf_1ghz,core_area_um2,21458.7
rwf_1ghz,die_area_um2,22753.9
rwf_1ghz,excepted_endpoints,130
rwf_1ghz,exceptions,10
rwf_1ghz,hold_slack_ns,0.014541
rwf_1ghz,max_delays_ns,1
rwf_1ghz,period_ns,1
rwf_1ghz,power_mw,19.5357
rwf_1ghz,setup_slack_ns,0.014799
rwf_1ghz,stdcell_power_mw,11.4234
rwf_1ghz,synth_cells,42656
rwf_1ghz,timed_endpoints,58132
rwf_1ghz,wire_length_um,661133
rwf_b0,bench_checkpoint_stall_cycles,0
rwf_b0,bench_checkpoint_stall_cycles_release_1,0
rwf_b0,bench_checkpoint_stall_cycles_release_2,0
rwf_b0,bench_checkpoint_stall_cycles_release_3,0
rwf_b0,bench_decode_stall_cycles,6
rwf_b0,bench_operand_latency_max,4
rwf_b0,bench_operand_latency_max_pressure,5
rwf_b0,bench_ops_per_cycle,2
rwf_b0,bench_split_groups,0
rwf_b0,cell_area_um2,9623.32
rwf_b0,core_area_um2,21458.7
rwf_b0,die_area_um2,22753.9
rwf_b0,excepted_endpoints,130
rwf_b0,exceptions,10
rwf_b0,hold_slack_ns,0.014428
rwf_b0,max_delays_ns,1.111
rwf_b0,period_ns,1.111
rwf_b0,power_mw,19.003
rwf_b0,setup_slack_ns,0.012221
rwf_b0,synth_cells,42232
rwf_b0,timed_endpoints,58078
rwf_b0,wire_length_um,635188
