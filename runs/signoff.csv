name,figure,value
gakyid_cmb-base,bench_cycles,10216
gakyid_cmb-base,bench_idle_end_ns,22017
gakyid_cmb-base,bench_idle_start_ns,891
gakyid_cmb-base,bench_symbols_per_kcycle,1000
gakyid_cmb-base,bench_window_end_ns,38404
gakyid_cmb-base,bench_window_start_ns,24320
gakyid_cmb-base,cell_area_um2,754985
gakyid_cmb-base,core_area_um2,2.15623e+06
gakyid_cmb-base,die_area_um2,2.24442e+06
gakyid_cmb-base,excepted_endpoints,10438
gakyid_cmb-base,exceptions,16
gakyid_cmb-base,hold_slack_ns,0.045531
gakyid_cmb-base,max_delays_ns,7
gakyid_cmb-base,period_ns,7.042
gakyid_cmb-base,power_mw,91.9972
gakyid_cmb-base,setup_slack_ns,0.176783
gakyid_cmb-base,synth_cells,44256
gakyid_cmb-base,timed_endpoints,30430
gakyid_cmb-base,wire_length_um,2.6687e+06
gakyid_cmb-eco,bench_cycles,10216
gakyid_cmb-eco,bench_idle_end_ns,22017
gakyid_cmb-eco,bench_idle_start_ns,891
gakyid_cmb-eco,bench_symbols_per_kcycle,1000
gakyid_cmb-eco,bench_window_end_ns,38404
gakyid_cmb-eco,bench_window_start_ns,24320
gakyid_cmb-eco,cell_area_um2,759007
gakyid_cmb-eco,core_area_um2,2.15623e+06
gakyid_cmb-eco,die_area_um2,2.24442e+06
gakyid_cmb-eco,eco_cells,266
gakyid_cmb-eco,excepted_endpoints,10518
gakyid_cmb-eco,exceptions,16
gakyid_cmb-eco,hold_slack_ns,0.046793
gakyid_cmb-eco,max_delays_ns,7
gakyid_cmb-eco,period_ns,7.042
gakyid_cmb-eco,power_mw,92.3039
gakyid_cmb-eco,setup_slack_ns,0.136035
gakyid_cmb-eco,synth_cells,44871
gakyid_cmb-eco,timed_endpoints,30574
gakyid_cmb-eco,wire_length_um,2.72833e+06
