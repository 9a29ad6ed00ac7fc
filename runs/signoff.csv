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
