name,figure,value
alrescha,bench_pixels_per_kcycle,1000
alrescha,bench_workload_end_ns,1.26455e+06
alrescha,bench_workload_start_ns,561649
alrescha,cell_area_um2,548644
alrescha,core_area_um2,2.51976e+06
alrescha,die_area_um2,2.61191e+06
alrescha,excepted_endpoints,648
alrescha,exceptions,14
alrescha,hold_slack_ns,0.034731
alrescha,max_delays_ns,8
alrescha,outline_aspect,1.60008
alrescha,period_ns,9.0909
alrescha,power_mw,34.6014
alrescha,setup_slack_ns,0.236313
alrescha,synth_cells,35101
alrescha,timed_endpoints,14966
alrescha,wire_length_um,1.77872e+06
alrescha_eco115,bench_pixels_per_kcycle,1000
alrescha_eco115,bench_workload_end_ns,1.23538e+06
alrescha_eco115,bench_workload_start_ns,561649
alrescha_eco115,cell_area_um2,549021
alrescha_eco115,core_area_um2,2.51976e+06
alrescha_eco115,die_area_um2,2.61191e+06
alrescha_eco115,eco_touched_cells_pct,0.174184
alrescha_eco115,excepted_endpoints,648
alrescha_eco115,exceptions,14
alrescha_eco115,hold_slack_ns,0.034166
alrescha_eco115,max_delays_ns,8
alrescha_eco115,outline_aspect,1.60008
alrescha_eco115,period_ns,8.6957
alrescha_eco115,power_mw,36.1021
alrescha_eco115,setup_slack_ns,0.117999
alrescha_eco115,synth_cells,35101
alrescha_eco115,timed_endpoints,14966
alrescha_eco115,wire_length_um,1.77894e+06
alrescha_eco115_fix1,bench_pixels_per_kcycle,1000
alrescha_eco115_fix1,bench_workload_end_ns,1.23538e+06
alrescha_eco115_fix1,bench_workload_start_ns,561649
alrescha_eco115_fix1,cell_area_um2,574508
alrescha_eco115_fix1,core_area_um2,2.51976e+06
alrescha_eco115_fix1,die_area_um2,2.61191e+06
alrescha_eco115_fix1,eco_touched_cells_pct,0
alrescha_eco115_fix1,excepted_endpoints,648
alrescha_eco115_fix1,exceptions,14
alrescha_eco115_fix1,hold_slack_ns,0.058168
alrescha_eco115_fix1,max_delays_ns,8
alrescha_eco115_fix1,outline_aspect,1.60008
alrescha_eco115_fix1,period_ns,8.6957
alrescha_eco115_fix1,power_mw,33.7178
alrescha_eco115_fix1,setup_slack_ns,0.11519
alrescha_eco115_fix1,synth_cells,37434
alrescha_eco115_fix1,timed_endpoints,14920
alrescha_eco115_fix1,wire_length_um,1.81078e+06
alrescha_eco120,bench_pixels_per_kcycle,1000
alrescha_eco120,bench_workload_end_ns,1.20622e+06
alrescha_eco120,bench_workload_start_ns,561649
alrescha_eco120,cell_area_um2,550990
alrescha_eco120,core_area_um2,2.51976e+06
alrescha_eco120,die_area_um2,2.61191e+06
alrescha_eco120,eco_touched_cells_pct,1.35932
alrescha_eco120,excepted_endpoints,648
alrescha_eco120,exceptions,14
alrescha_eco120,hold_slack_ns,0.034236
alrescha_eco120,max_delays_ns,8
alrescha_eco120,outline_aspect,1.60008
alrescha_eco120,period_ns,8.3333
alrescha_eco120,power_mw,37.8102
alrescha_eco120,setup_slack_ns,0.044354
alrescha_eco120,synth_cells,35101
alrescha_eco120,timed_endpoints,14966
alrescha_eco120,wire_length_um,1.78336e+06
alrescha_fix1,bench_pixels_per_kcycle,1000
alrescha_fix1,bench_workload_end_ns,1.26455e+06
alrescha_fix1,bench_workload_start_ns,561649
alrescha_fix1,cell_area_um2,574268
alrescha_fix1,core_area_um2,2.51976e+06
alrescha_fix1,die_area_um2,2.61191e+06
alrescha_fix1,excepted_endpoints,648
alrescha_fix1,exceptions,14
alrescha_fix1,hold_slack_ns,0.058244
alrescha_fix1,max_delays_ns,8
alrescha_fix1,outline_aspect,1.60008
alrescha_fix1,period_ns,9.0909
alrescha_fix1,power_mw,32.6446
alrescha_fix1,setup_slack_ns,0.27867
alrescha_fix1,synth_cells,37434
alrescha_fix1,timed_endpoints,14920
alrescha_fix1,wire_length_um,1.81071e+06
