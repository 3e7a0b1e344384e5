name,figure,value
jmem,bench_cycles,4927
jmem,bench_list2048_cycles,4727
jmem,bench_list64_cycles,164
jmem,bench_nbr_latency_cycles,17
jmem,bench_start_to_list_read_cycles,6
jmem,bench_stride32_list64_cycles,156
jmem,bench_workload_end_ns,85018
jmem,bench_workload_records,4961
jmem,bench_workload_start_ns,42998
jmem,cell_area_um2,523110
jmem,core_area_um2,8.18548e+06
jmem,die_area_um2,8.31251e+06
jmem,excepted_endpoints,0
jmem,exceptions,3
jmem,hold_slack_ns,0.080102
jmem,period_ns,8.47
jmem,power_mw,207.587
jmem,setup_slack_ns,0.530462
jmem,synth_cells,22430
jmem,timed_endpoints,22403
jmem,wire_length_um,3.45256e+06
jmem_bank,bench_cycles,4523
jmem_bank,bench_saturated_read_cycles,913
jmem_bank,bench_workload_credit_stalls,0
jmem_bank,bench_workload_end_ns,42744
jmem_bank,bench_workload_start_ns,4434
jmem_bank,cell_area_um2,305503
jmem_bank,core_area_um2,1.60852e+06
jmem_bank,die_area_um2,1.63052e+06
jmem_bank,excepted_endpoints,0
jmem_bank,exceptions,1
jmem_bank,hold_slack_ns,0.079142
jmem_bank,period_ns,8.47
jmem_bank,power_mw,44.017
jmem_bank,setup_slack_ns,0.094729
jmem_bank,synth_cells,13931
jmem_bank,timed_endpoints,13038
jmem_bank,wire_length_um,1.15808e+06
