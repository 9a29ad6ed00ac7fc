name,figure,value
milksnake,bench_latency_cycles,16
milksnake,bench_line_cycles,2050
milksnake,bench_stream_end_ns,633660
milksnake,bench_stream_start_ns,355544
milksnake,cell_area_um2,544115
milksnake,core_area_um2,2.9269e+06
milksnake,die_area_um2,3.00369e+06
milksnake,excepted_endpoints,4608
milksnake,exceptions,7
milksnake,hold_slack_ns,0.081862
milksnake,max_delays_ns,48.474
milksnake,period_ns,8.474
milksnake,power_mw,23.9977
milksnake,setup_slack_ns,1.10894
milksnake,synth_cells,22971
milksnake,timed_endpoints,24277
milksnake,wire_length_um,2.07791e+06
milksnake_140,bench_latency_cycles,16
milksnake_140,bench_line_cycles,2050
milksnake_140,bench_stream_end_ns,534057
milksnake_140,bench_stream_start_ns,299657
milksnake_140,cell_area_um2,545124
milksnake_140,core_area_um2,2.9269e+06
milksnake_140,die_area_um2,3.00369e+06
milksnake_140,excepted_endpoints,4604
milksnake_140,exceptions,7
milksnake_140,hold_slack_ns,0.055463
milksnake_140,max_delays_ns,47.142
milksnake_140,period_ns,7.142
milksnake_140,power_mw,29.4575
milksnake_140,setup_slack_ns,0.032645
milksnake_140,synth_cells,23059
milksnake_140,timed_endpoints,24275
milksnake_140,wire_length_um,2.10718e+06
milksnake_compact,bench_latency_cycles,16
milksnake_compact,bench_line_cycles,2050
milksnake_compact,bench_stream_end_ns,633660
milksnake_compact,bench_stream_start_ns,355544
milksnake_compact,cell_area_um2,549841
milksnake_compact,core_area_um2,2.33042e+06
milksnake_compact,die_area_um2,2.39908e+06
milksnake_compact,excepted_endpoints,4604
milksnake_compact,exceptions,7
milksnake_compact,hold_slack_ns,0.045507
milksnake_compact,max_delays_ns,48.474
milksnake_compact,period_ns,8.474
milksnake_compact,power_mw,24.3186
milksnake_compact,setup_slack_ns,0.896216
milksnake_compact,synth_cells,22971
milksnake_compact,timed_endpoints,24275
milksnake_compact,wire_length_um,2.16986e+06
milksnake_eco,bench_latency_cycles,16
milksnake_eco,bench_line_cycles,2050
milksnake_eco,bench_stream_end_ns,633660
milksnake_eco,bench_stream_start_ns,355544
milksnake_eco,cell_area_um2,545329
milksnake_eco,core_area_um2,2.9269e+06
milksnake_eco,die_area_um2,3.00369e+06
milksnake_eco,eco_cells,229
milksnake_eco,eco_cells_removed,93
milksnake_eco,eco_cells_resized,53
milksnake_eco,excepted_endpoints,4610
milksnake_eco,exceptions,7
milksnake_eco,hold_slack_ns,0.081838
milksnake_eco,max_delays_ns,48.474
milksnake_eco,period_ns,8.474
milksnake_eco,power_mw,24.0219
milksnake_eco,setup_slack_ns,0.243
milksnake_eco,synth_cells,22994
milksnake_eco,timed_endpoints,24283
milksnake_eco,wire_length_um,2.09484e+06
milksnake_lp,bench_latency_cycles,16
milksnake_lp,bench_line_cycles,2050
milksnake_lp,bench_stream_end_ns,633660
milksnake_lp,bench_stream_start_ns,355544
milksnake_lp,cell_area_um2,535894
milksnake_lp,core_area_um2,2.33042e+06
milksnake_lp,die_area_um2,2.39908e+06
milksnake_lp,excepted_endpoints,4630
milksnake_lp,exceptions,7
milksnake_lp,hold_slack_ns,0.009219
milksnake_lp,max_delays_ns,48.474
milksnake_lp,period_ns,8.474
milksnake_lp,power_mw,11.8882
milksnake_lp,setup_slack_ns,0.738282
milksnake_lp,synth_cells,21929
milksnake_lp,timed_endpoints,24677
milksnake_lp,wire_length_um,2.20976e+06
milksnake_metal,bench_latency_cycles,16
milksnake_metal,bench_line_cycles,2050
milksnake_metal,bench_stream_end_ns,633660
milksnake_metal,bench_stream_start_ns,355544
milksnake_metal,cell_area_um2,545329
milksnake_metal,core_area_um2,2.9269e+06
milksnake_metal,die_area_um2,3.00369e+06
milksnake_metal,excepted_endpoints,4610
milksnake_metal,exceptions,7
milksnake_metal,hold_slack_ns,0.081838
milksnake_metal,max_delays_ns,48.474
milksnake_metal,metal_eco_cells,0
milksnake_metal,period_ns,8.474
milksnake_metal,power_mw,24.0221
milksnake_metal,setup_slack_ns,0.243
milksnake_metal,synth_cells,22953
milksnake_metal,timed_endpoints,24283
milksnake_metal,wire_length_um,2.09592e+06
