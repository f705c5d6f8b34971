name,figure,value
search,bench_mhyp_per_s,256
search,cell_area_um2,702371
search,core_area_um2,1.66449e+06
search,die_area_um2,1.72324e+06
search,excepted_endpoints,4
search,exceptions,6
search,hold_slack_ns,0.074334
search,max_delays_ns,8.333
search,period_ns,8.333
search,power_mw,22.9952
search,setup_slack_ns,0.452064
search,synth_cells,26156
search,timed_endpoints,34227
search,wire_length_um,1.75621e+06
tukuche,bench_mhyp_per_s,256
tukuche,cell_area_um2,594178
tukuche,core_area_um2,3.9597e+06
tukuche,die_area_um2,7.5735e+06
tukuche,excepted_endpoints,430
tukuche,exceptions,21
tukuche,hold_slack_ns,0.077554
tukuche,max_delays_ns,24.999
tukuche,period_ns,8.333
tukuche,power_mw,99.8837
tukuche,setup_slack_ns,0.505681
tukuche,synth_cells,28037
tukuche,timed_endpoints,22694
tukuche,wire_length_um,1.7811e+06
tukuche-eco1,bench_mhyp_per_s,256
tukuche-eco1,cell_area_um2,597934
tukuche-eco1,core_area_um2,3.9597e+06
tukuche-eco1,die_area_um2,7.5735e+06
tukuche-eco1,excepted_endpoints,430
tukuche-eco1,exceptions,21
tukuche-eco1,hold_slack_ns,0.022581
tukuche-eco1,max_delays_ns,24.999
tukuche-eco1,period_ns,8.333
tukuche-eco1,power_mw,99.7584
tukuche-eco1,setup_slack_ns,0.339448
tukuche-eco1,synth_cells,28311
tukuche-eco1,timed_endpoints,22844
tukuche-eco1,wire_length_um,1.85687e+06
