name,figure,value
milksnake,bench_latency_cycles,16
milksnake,bench_line_cycles,2050
milksnake,bench_stream_end_ns,633660
milksnake,bench_stream_start_ns,355544
milksnake,cell_area_um2,540980
milksnake,core_area_um2,2.92625e+06
milksnake,die_area_um2,3.00303e+06
milksnake,excepted_endpoints,4786
milksnake,exceptions,7
milksnake,hold_slack_ns,0.075789
milksnake,max_delays_ns,48.474
milksnake,period_ns,8.474
milksnake,power_mw,24.0856
milksnake,setup_slack_ns,1.06808
milksnake,synth_cells,22818
milksnake,timed_endpoints,24439
milksnake,wire_length_um,2.07351e+06
milksnake_140,bench_latency_cycles,16
milksnake_140,bench_line_cycles,2050
milksnake_140,bench_stream_end_ns,534057
milksnake_140,bench_stream_start_ns,299657
milksnake_140,cell_area_um2,545697
milksnake_140,core_area_um2,2.92625e+06
milksnake_140,die_area_um2,3.00303e+06
milksnake_140,excepted_endpoints,4786
milksnake_140,exceptions,7
milksnake_140,hold_slack_ns,0.067026
milksnake_140,max_delays_ns,47.142
milksnake_140,period_ns,7.142
milksnake_140,power_mw,29.3341
milksnake_140,setup_slack_ns,0.101162
milksnake_140,synth_cells,22921
milksnake_140,timed_endpoints,24439
milksnake_140,wire_length_um,2.08975e+06
milksnake_compact,bench_latency_cycles,16
milksnake_compact,bench_line_cycles,2050
milksnake_compact,bench_stream_end_ns,633660
milksnake_compact,bench_stream_start_ns,355544
milksnake_compact,cell_area_um2,544367
milksnake_compact,core_area_um2,2.33042e+06
milksnake_compact,die_area_um2,2.39908e+06
milksnake_compact,excepted_endpoints,4786
milksnake_compact,exceptions,7
milksnake_compact,hold_slack_ns,0.058258
milksnake_compact,max_delays_ns,48.474
milksnake_compact,period_ns,8.474
milksnake_compact,power_mw,24.3699
milksnake_compact,setup_slack_ns,1.09628
milksnake_compact,synth_cells,22818
milksnake_compact,timed_endpoints,24439
milksnake_compact,wire_length_um,2.13756e+06
milksnake_eco,bench_latency_cycles,16
milksnake_eco,bench_line_cycles,2050
milksnake_eco,bench_stream_end_ns,633660
milksnake_eco,bench_stream_start_ns,355544
milksnake_eco,cell_area_um2,542244
milksnake_eco,core_area_um2,2.92625e+06
milksnake_eco,die_area_um2,3.00303e+06
milksnake_eco,eco_cells,215
milksnake_eco,eco_cells_removed,91
milksnake_eco,eco_cells_resized,49
milksnake_eco,excepted_endpoints,4788
milksnake_eco,exceptions,7
milksnake_eco,hold_slack_ns,0.053731
milksnake_eco,max_delays_ns,48.474
milksnake_eco,period_ns,8.474
milksnake_eco,power_mw,24.1102
milksnake_eco,setup_slack_ns,0.23531
milksnake_eco,synth_cells,22875
milksnake_eco,timed_endpoints,24445
milksnake_eco,wire_length_um,2.08818e+06
milksnake_lp,bench_latency_cycles,16
milksnake_lp,bench_line_cycles,2050
milksnake_lp,bench_stream_end_ns,633660
milksnake_lp,bench_stream_start_ns,355544
milksnake_lp,cell_area_um2,538938
milksnake_lp,core_area_um2,2.33042e+06
milksnake_lp,die_area_um2,2.39908e+06
milksnake_lp,excepted_endpoints,4848
milksnake_lp,exceptions,7
milksnake_lp,hold_slack_ns,0.073142
milksnake_lp,max_delays_ns,48.474
milksnake_lp,period_ns,8.474
milksnake_lp,power_mw,11.8671
milksnake_lp,setup_slack_ns,0.729607
milksnake_lp,synth_cells,21813
milksnake_lp,timed_endpoints,24873
milksnake_lp,wire_length_um,2.20321e+06
milksnake_metal,bench_latency_cycles,16
milksnake_metal,bench_line_cycles,2050
milksnake_metal,bench_stream_end_ns,633660
milksnake_metal,bench_stream_start_ns,355544
milksnake_metal,cell_area_um2,542244
milksnake_metal,core_area_um2,2.92625e+06
milksnake_metal,die_area_um2,3.00303e+06
milksnake_metal,excepted_endpoints,4788
milksnake_metal,exceptions,7
milksnake_metal,hold_slack_ns,0.053731
milksnake_metal,max_delays_ns,48.474
milksnake_metal,metal_eco_cells,0
milksnake_metal,period_ns,8.474
milksnake_metal,power_mw,24.1114
milksnake_metal,setup_slack_ns,0.234355
milksnake_metal,synth_cells,22854
milksnake_metal,timed_endpoints,24445
milksnake_metal,wire_length_um,2.0945e+06
