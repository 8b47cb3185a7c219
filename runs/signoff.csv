name,figure,value
dmc,bench_peak_mclk_per_line,2
dmc,cell_area_um2,15179.3
dmc,core_area_um2,34927.8
dmc,die_area_um2,36594.6
dmc,excepted_endpoints,2058
dmc,exceptions,24
dmc,hold_slack_ns,0.001184
dmc,max_delays_ns,0.9
dmc,period_ns,0.909
dmc,power_mw,73.0095
dmc,setup_slack_ns,0.027017
dmc,synth_cells,84001
dmc,timed_endpoints,113502
dmc,wire_length_um,797887
