name,figure,value
dmc,bench_peak_mclk_per_line,2
dmc,cell_area_um2,15458.3
dmc,core_area_um2,34927.8
dmc,die_area_um2,36594.6
dmc,excepted_endpoints,4524
dmc,exceptions,24
dmc,hold_slack_ns,0.007186
dmc,max_delays_ns,0.9
dmc,period_ns,0.909
dmc,power_mw,74.0111
dmc,setup_slack_ns,0.010081
dmc,synth_cells,86565
dmc,timed_endpoints,116256
dmc,wire_length_um,790283
