name,figure,value
search,bench_mhyp_per_s,256
search,cell_area_share_of_release_1_1,0.904827
search,cell_area_um2,635524
search,core_area_um2,1.51668e+06
search,die_area_um2,1.57368e+06
search,excepted_endpoints,4
search,exceptions,6
search,hold_slack_ns,0.05959
search,max_delays_ns,8.333
search,period_ns,8.333
search,power_mw,16.5777
search,setup_slack_ns,1.16804
search,synth_cells,22749
search,timed_endpoints,31241
search,wire_length_um,1.59237e+06
tukuche,bench_mhyp_per_s,256
tukuche,cell_area_share_of_release_1_1,0.911633
tukuche,cell_area_um2,545808
tukuche,core_area_um2,3.71988e+06
tukuche,die_area_um2,6.9169e+06
tukuche,excepted_endpoints,432
tukuche,exceptions,21
tukuche,hold_slack_ns,0.039612
tukuche,max_delays_ns,24.999
tukuche,period_ns,8.333
tukuche,power_mw,88.7238
tukuche,power_share_of_release_1_1,0.889387
tukuche,setup_slack_ns,0.164702
tukuche,synth_cells,25877
tukuche,timed_endpoints,21515
tukuche,wire_length_um,2.16388e+06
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
