name,figure,value
haast_lsu,bench_load_hit_cycles,4
haast_lsu,bench_ops_per_kcycle,1000
haast_lsu,bench_ops_per_kcycle_mixed,860
haast_lsu,bench_workload_end_ns,3770.3
haast_lsu,bench_workload_start_ns,947.9
haast_lsu,cell_area_um2,7764.05
haast_lsu,core_area_um2,35539.6
haast_lsu,die_area_um2,37234.4
haast_lsu,excepted_endpoints,720
haast_lsu,exceptions,26
haast_lsu,hold_slack_ns,0.010125
haast_lsu,max_delays_ns,1.176
haast_lsu,period_ns,1.176
haast_lsu,power_mw,132.579
haast_lsu,setup_slack_ns,0.006428
haast_lsu,synth_cells,50101
haast_lsu,timed_endpoints,24654
haast_lsu,wire_length_um,757491
haast_lsu_900,bench_load_hit_cycles,4
haast_lsu_900,bench_ops_per_kcycle,1000
haast_lsu_900,bench_ops_per_kcycle_mixed,865
haast_lsu_900,bench_workload_end_ns,3564.1
haast_lsu_900,bench_workload_start_ns,897.7
haast_lsu_900,cell_area_um2,7859.45
haast_lsu_900,core_area_um2,35539.6
haast_lsu_900,die_area_um2,37234.4
haast_lsu_900,excepted_endpoints,720
haast_lsu_900,exceptions,26
haast_lsu_900,hold_slack_ns,0.01057
haast_lsu_900,max_delays_ns,1.111
haast_lsu_900,period_ns,1.111
haast_lsu_900,power_mw,140.401
haast_lsu_900,setup_slack_ns,0.003218
haast_lsu_900,synth_cells,50606
haast_lsu_900,timed_endpoints,24674
haast_lsu_900,wire_length_um,777894
haast_lsu_eco,bench_load_hit_cycles,4
haast_lsu_eco,bench_ops_per_kcycle,1000
haast_lsu_eco,bench_ops_per_kcycle_mixed,860
haast_lsu_eco,bench_workload_end_ns,3770.3
haast_lsu_eco,bench_workload_start_ns,947.9
haast_lsu_eco,cell_area_um2,7822.08
haast_lsu_eco,core_area_um2,35539.6
haast_lsu_eco,die_area_um2,37234.4
haast_lsu_eco,excepted_endpoints,720
haast_lsu_eco,exceptions,26
haast_lsu_eco,hold_slack_ns,0.00965
haast_lsu_eco,max_delays_ns,1.176
haast_lsu_eco,period_ns,1.176
haast_lsu_eco,power_mw,132.7
haast_lsu_eco,setup_slack_ns,0.004226
haast_lsu_eco,synth_cells,50325
haast_lsu_eco,timed_endpoints,24654
haast_lsu_eco,wire_length_um,775513
