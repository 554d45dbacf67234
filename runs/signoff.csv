name,figure,value
gakyid_cmb-base,bench_core_access_cycles_max,7
gakyid_cmb-base,bench_crossing_presetn_config_points,215
gakyid_cmb-base,bench_crossing_presetn_read_points,215
gakyid_cmb-base,bench_crossing_presetn_write_points,215
gakyid_cmb-base,bench_crossing_rst_n_config_points,215
gakyid_cmb-base,bench_crossing_rst_n_read_points,215
gakyid_cmb-base,bench_crossing_rst_n_write_points,215
gakyid_cmb-base,bench_cycles,10225
gakyid_cmb-base,bench_idle_end_ns,22059
gakyid_cmb-base,bench_idle_start_ns,933
gakyid_cmb-base,bench_symbols_per_kcycle,1000
gakyid_cmb-base,bench_window_end_ns,38446
gakyid_cmb-base,bench_window_start_ns,24362
gakyid_cmb-base,cell_area_um2,757414
gakyid_cmb-base,core_area_um2,2.15623e+06
gakyid_cmb-base,die_area_um2,2.24442e+06
gakyid_cmb-base,excepted_endpoints,9754
gakyid_cmb-base,exceptions,17
gakyid_cmb-base,hold_slack_ns,0.061113
gakyid_cmb-base,max_delays_ns,7
gakyid_cmb-base,period_ns,7.042
gakyid_cmb-base,power_mw,91.9634
gakyid_cmb-base,setup_slack_ns,0.086857
gakyid_cmb-base,synth_cells,43649
gakyid_cmb-base,timed_endpoints,30185
gakyid_cmb-base,wire_length_um,2.62056e+06
gakyid_cmb-eco,bench_core_access_cycles_max,7
gakyid_cmb-eco,bench_crossing_presetn_config_points,215
gakyid_cmb-eco,bench_crossing_presetn_read_points,215
gakyid_cmb-eco,bench_crossing_presetn_write_points,215
gakyid_cmb-eco,bench_crossing_rst_n_config_points,215
gakyid_cmb-eco,bench_crossing_rst_n_read_points,215
gakyid_cmb-eco,bench_crossing_rst_n_write_points,215
gakyid_cmb-eco,bench_cycles,10225
gakyid_cmb-eco,bench_idle_end_ns,22059
gakyid_cmb-eco,bench_idle_start_ns,933
gakyid_cmb-eco,bench_symbols_per_kcycle,1000
gakyid_cmb-eco,bench_window_end_ns,38446
gakyid_cmb-eco,bench_window_start_ns,24362
gakyid_cmb-eco,cell_area_um2,757414
gakyid_cmb-eco,core_area_um2,2.15623e+06
gakyid_cmb-eco,die_area_um2,2.24442e+06
gakyid_cmb-eco,eco_cells,0
gakyid_cmb-eco,excepted_endpoints,9786
gakyid_cmb-eco,exceptions,17
gakyid_cmb-eco,hold_slack_ns,0.063565
gakyid_cmb-eco,max_delays_ns,7
gakyid_cmb-eco,period_ns,7.042
gakyid_cmb-eco,power_mw,92.0063
gakyid_cmb-eco,setup_slack_ns,0.088871
gakyid_cmb-eco,synth_cells,44053
gakyid_cmb-eco,timed_endpoints,30233
gakyid_cmb-eco,wire_length_um,2.6499e+06
