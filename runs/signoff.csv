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
alrescha_c,bench_pixels_per_kcycle,1000
alrescha_c,bench_workload_end_ns,1.23392e+06
alrescha_c,bench_workload_start_ns,561649
alrescha_c,cell_area_um2,561990
alrescha_c,core_area_um2,2.28996e+06
alrescha_c,die_area_um2,2.37784e+06
alrescha_c,excepted_endpoints,648
alrescha_c,exceptions,14
alrescha_c,hold_slack_ns,0.070908
alrescha_c,max_delays_ns,8
alrescha_c,outline_aspect,1.60505
alrescha_c,period_ns,8.6957
alrescha_c,power_mw,38.853
alrescha_c,setup_slack_ns,0.120639
alrescha_c,synth_cells,35396
alrescha_c,timed_endpoints,14960
alrescha_c,wire_length_um,1.94374e+06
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
alrescha_eco115-round1,bench_pixels_per_kcycle,1000
alrescha_eco115-round1,bench_workload_end_ns,1.23538e+06
alrescha_eco115-round1,bench_workload_start_ns,561649
alrescha_eco115-round1,cell_area_um2,548921
alrescha_eco115-round1,core_area_um2,2.51976e+06
alrescha_eco115-round1,die_area_um2,2.61191e+06
alrescha_eco115-round1,eco_touched_cells_pct,0.148187
alrescha_eco115-round1,excepted_endpoints,648
alrescha_eco115-round1,exceptions,14
alrescha_eco115-round1,hold_slack_ns,0.034101
alrescha_eco115-round1,max_delays_ns,8
alrescha_eco115-round1,outline_aspect,1.60008
alrescha_eco115-round1,period_ns,8.6957
alrescha_eco115-round1,power_mw,36.0991
alrescha_eco115-round1,setup_slack_ns,0.044744
alrescha_eco115-round1,synth_cells,35101
alrescha_eco115-round1,timed_endpoints,14966
alrescha_eco115-round1,wire_length_um,1.77889e+06
alrescha_eco115-round2,bench_pixels_per_kcycle,1000
alrescha_eco115-round2,bench_workload_end_ns,1.23538e+06
alrescha_eco115-round2,bench_workload_start_ns,561649
alrescha_eco115-round2,cell_area_um2,548963
alrescha_eco115-round2,core_area_um2,2.51976e+06
alrescha_eco115-round2,die_area_um2,2.61191e+06
alrescha_eco115-round2,eco_touched_cells_pct,0.163785
alrescha_eco115-round2,excepted_endpoints,648
alrescha_eco115-round2,exceptions,14
alrescha_eco115-round2,hold_slack_ns,0.034033
alrescha_eco115-round2,max_delays_ns,8
alrescha_eco115-round2,outline_aspect,1.60008
alrescha_eco115-round2,period_ns,8.6957
alrescha_eco115-round2,power_mw,36.0993
alrescha_eco115-round2,setup_slack_ns,0.059107
alrescha_eco115-round2,synth_cells,35101
alrescha_eco115-round2,timed_endpoints,14966
alrescha_eco115-round2,wire_length_um,1.77886e+06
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
alrescha_eco120-round10,bench_pixels_per_kcycle,1000
alrescha_eco120-round10,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round10,bench_workload_start_ns,561649
alrescha_eco120-round10,cell_area_um2,550852
alrescha_eco120-round10,core_area_um2,2.51976e+06
alrescha_eco120-round10,die_area_um2,2.61191e+06
alrescha_eco120-round10,eco_touched_cells_pct,1.23977
alrescha_eco120-round10,excepted_endpoints,648
alrescha_eco120-round10,exceptions,14
alrescha_eco120-round10,hold_slack_ns,0.034127
alrescha_eco120-round10,max_delays_ns,8
alrescha_eco120-round10,outline_aspect,1.60008
alrescha_eco120-round10,period_ns,8.3333
alrescha_eco120-round10,power_mw,37.7953
alrescha_eco120-round10,setup_slack_ns,-0.04423
alrescha_eco120-round10,synth_cells,35101
alrescha_eco120-round10,timed_endpoints,14966
alrescha_eco120-round10,wire_length_um,1.78342e+06
alrescha_eco120-round11,bench_pixels_per_kcycle,1000
alrescha_eco120-round11,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round11,bench_workload_start_ns,561649
alrescha_eco120-round11,cell_area_um2,550884
alrescha_eco120-round11,core_area_um2,2.51976e+06
alrescha_eco120-round11,die_area_um2,2.61191e+06
alrescha_eco120-round11,eco_touched_cells_pct,1.27355
alrescha_eco120-round11,excepted_endpoints,648
alrescha_eco120-round11,exceptions,14
alrescha_eco120-round11,hold_slack_ns,0.03425
alrescha_eco120-round11,max_delays_ns,8
alrescha_eco120-round11,outline_aspect,1.60008
alrescha_eco120-round11,period_ns,8.3333
alrescha_eco120-round11,power_mw,37.799
alrescha_eco120-round11,setup_slack_ns,-0.018514
alrescha_eco120-round11,synth_cells,35101
alrescha_eco120-round11,timed_endpoints,14966
alrescha_eco120-round11,wire_length_um,1.78351e+06
alrescha_eco120-round12,bench_pixels_per_kcycle,1000
alrescha_eco120-round12,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round12,bench_workload_start_ns,561649
alrescha_eco120-round12,cell_area_um2,550990
alrescha_eco120-round12,core_area_um2,2.51976e+06
alrescha_eco120-round12,die_area_um2,2.61191e+06
alrescha_eco120-round12,eco_touched_cells_pct,1.34893
alrescha_eco120-round12,excepted_endpoints,648
alrescha_eco120-round12,exceptions,14
alrescha_eco120-round12,hold_slack_ns,0.034163
alrescha_eco120-round12,max_delays_ns,8
alrescha_eco120-round12,outline_aspect,1.60008
alrescha_eco120-round12,period_ns,8.3333
alrescha_eco120-round12,power_mw,37.8101
alrescha_eco120-round12,setup_slack_ns,0.04448
alrescha_eco120-round12,synth_cells,35101
alrescha_eco120-round12,timed_endpoints,14966
alrescha_eco120-round12,wire_length_um,1.78349e+06
alrescha_eco120-round4,bench_pixels_per_kcycle,1000
alrescha_eco120-round4,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round4,bench_workload_start_ns,561649
alrescha_eco120-round4,cell_area_um2,549645
alrescha_eco120-round4,core_area_um2,2.51976e+06
alrescha_eco120-round4,die_area_um2,2.61191e+06
alrescha_eco120-round4,eco_touched_cells_pct,0.285974
alrescha_eco120-round4,excepted_endpoints,648
alrescha_eco120-round4,exceptions,14
alrescha_eco120-round4,hold_slack_ns,0.03402
alrescha_eco120-round4,max_delays_ns,8
alrescha_eco120-round4,outline_aspect,1.60008
alrescha_eco120-round4,period_ns,8.3333
alrescha_eco120-round4,power_mw,37.7486
alrescha_eco120-round4,setup_slack_ns,-0.233439
alrescha_eco120-round4,synth_cells,35101
alrescha_eco120-round4,timed_endpoints,14966
alrescha_eco120-round4,wire_length_um,1.77922e+06
alrescha_eco120-round5,bench_pixels_per_kcycle,1000
alrescha_eco120-round5,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round5,bench_workload_start_ns,561649
alrescha_eco120-round5,cell_area_um2,550384
alrescha_eco120-round5,core_area_um2,2.51976e+06
alrescha_eco120-round5,die_area_um2,2.61191e+06
alrescha_eco120-round5,eco_touched_cells_pct,0.873294
alrescha_eco120-round5,excepted_endpoints,648
alrescha_eco120-round5,exceptions,14
alrescha_eco120-round5,hold_slack_ns,0.03426
alrescha_eco120-round5,max_delays_ns,8
alrescha_eco120-round5,outline_aspect,1.60008
alrescha_eco120-round5,period_ns,8.3333
alrescha_eco120-round5,power_mw,37.7651
alrescha_eco120-round5,setup_slack_ns,-0.221039
alrescha_eco120-round5,synth_cells,35101
alrescha_eco120-round5,timed_endpoints,14966
alrescha_eco120-round5,wire_length_um,1.78315e+06
alrescha_eco120-round6,bench_pixels_per_kcycle,1000
alrescha_eco120-round6,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round6,bench_workload_start_ns,561649
alrescha_eco120-round6,cell_area_um2,550727
alrescha_eco120-round6,core_area_um2,2.51976e+06
alrescha_eco120-round6,die_area_um2,2.61191e+06
alrescha_eco120-round6,eco_touched_cells_pct,1.16179
alrescha_eco120-round6,excepted_endpoints,648
alrescha_eco120-round6,exceptions,14
alrescha_eco120-round6,hold_slack_ns,0.034163
alrescha_eco120-round6,max_delays_ns,8
alrescha_eco120-round6,outline_aspect,1.60008
alrescha_eco120-round6,period_ns,8.3333
alrescha_eco120-round6,power_mw,37.7869
alrescha_eco120-round6,setup_slack_ns,-0.255516
alrescha_eco120-round6,synth_cells,35101
alrescha_eco120-round6,timed_endpoints,14966
alrescha_eco120-round6,wire_length_um,1.78339e+06
alrescha_eco120-round7,bench_pixels_per_kcycle,1000
alrescha_eco120-round7,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round7,bench_workload_start_ns,561649
alrescha_eco120-round7,cell_area_um2,550785
alrescha_eco120-round7,core_area_um2,2.51976e+06
alrescha_eco120-round7,die_area_um2,2.61191e+06
alrescha_eco120-round7,eco_touched_cells_pct,1.17219
alrescha_eco120-round7,excepted_endpoints,648
alrescha_eco120-round7,exceptions,14
alrescha_eco120-round7,hold_slack_ns,0.034237
alrescha_eco120-round7,max_delays_ns,8
alrescha_eco120-round7,outline_aspect,1.60008
alrescha_eco120-round7,period_ns,8.3333
alrescha_eco120-round7,power_mw,37.7893
alrescha_eco120-round7,setup_slack_ns,-0.094995
alrescha_eco120-round7,synth_cells,35101
alrescha_eco120-round7,timed_endpoints,14966
alrescha_eco120-round7,wire_length_um,1.78345e+06
alrescha_eco120-round8,bench_pixels_per_kcycle,1000
alrescha_eco120-round8,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round8,bench_workload_start_ns,561649
alrescha_eco120-round8,cell_area_um2,550826
alrescha_eco120-round8,core_area_um2,2.51976e+06
alrescha_eco120-round8,die_area_um2,2.61191e+06
alrescha_eco120-round8,eco_touched_cells_pct,1.20338
alrescha_eco120-round8,excepted_endpoints,648
alrescha_eco120-round8,exceptions,14
alrescha_eco120-round8,hold_slack_ns,0.03414
alrescha_eco120-round8,max_delays_ns,8
alrescha_eco120-round8,outline_aspect,1.60008
alrescha_eco120-round8,period_ns,8.3333
alrescha_eco120-round8,power_mw,37.7935
alrescha_eco120-round8,setup_slack_ns,-0.075537
alrescha_eco120-round8,synth_cells,35101
alrescha_eco120-round8,timed_endpoints,14966
alrescha_eco120-round8,wire_length_um,1.78341e+06
alrescha_eco120-round9,bench_pixels_per_kcycle,1000
alrescha_eco120-round9,bench_workload_end_ns,1.20622e+06
alrescha_eco120-round9,bench_workload_start_ns,561649
alrescha_eco120-round9,cell_area_um2,550812
alrescha_eco120-round9,core_area_um2,2.51976e+06
alrescha_eco120-round9,die_area_um2,2.61191e+06
alrescha_eco120-round9,eco_touched_cells_pct,1.20598
alrescha_eco120-round9,excepted_endpoints,648
alrescha_eco120-round9,exceptions,14
alrescha_eco120-round9,hold_slack_ns,0.034273
alrescha_eco120-round9,max_delays_ns,8
alrescha_eco120-round9,outline_aspect,1.60008
alrescha_eco120-round9,period_ns,8.3333
alrescha_eco120-round9,power_mw,37.7938
alrescha_eco120-round9,setup_slack_ns,-0.065923
alrescha_eco120-round9,synth_cells,35101
alrescha_eco120-round9,timed_endpoints,14966
alrescha_eco120-round9,wire_length_um,1.78347e+06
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
