name,figure,value
aerial_engine,bench_cycles_per_source_point,256
aerial_engine,bench_pixels_per_pass,32
aerial_engine,cell_area_um2,2254.93
aerial_engine,core_area_um2,122067
aerial_engine,die_area_um2,123674
aerial_engine,excepted_endpoints,336
aerial_engine,exceptions,18
aerial_engine,hold_slack_ns,0.001867
aerial_engine,max_delays_ns,0.8888
aerial_engine,period_ns,0.8888
aerial_engine,power_mw,133.95
aerial_engine,setup_slack_ns,0.101362
aerial_engine,synth_cells,10486
aerial_engine,timed_endpoints,15812
aerial_engine,wire_length_um,185881
aerial_engine_1g25,bench_cycles_per_source_point,256
aerial_engine_1g25,bench_pixels_per_pass,48
aerial_engine_1g25,cell_area_um2,2203.97
aerial_engine_1g25,core_area_um2,144345
aerial_engine_1g25,die_area_um2,146092
aerial_engine_1g25,excepted_endpoints,344
aerial_engine_1g25,exceptions,18
aerial_engine_1g25,hold_slack_ns,0.011442
aerial_engine_1g25,max_delays_ns,0.8
aerial_engine_1g25,period_ns,0.8
aerial_engine_1g25,power_mw,172.909
aerial_engine_1g25,setup_slack_ns,0.026739
aerial_engine_1g25,synth_cells,10596
aerial_engine_1g25,timed_endpoints,15828
aerial_engine_1g25,wire_length_um,191881
aerial_engine_1g25m1,bench_cycles_per_source_point,256
aerial_engine_1g25m1,bench_pixels_per_pass,48
aerial_engine_1g25m1,cell_area_um2,2286.64
aerial_engine_1g25m1,core_area_um2,144345
aerial_engine_1g25m1,die_area_um2,146092
aerial_engine_1g25m1,excepted_endpoints,348
aerial_engine_1g25m1,exceptions,18
aerial_engine_1g25m1,hold_slack_ns,0.010218
aerial_engine_1g25m1,max_delays_ns,0.8
aerial_engine_1g25m1,period_ns,0.8
aerial_engine_1g25m1,power_mw,173.077
aerial_engine_1g25m1,setup_slack_ns,0.032673
aerial_engine_1g25m1,synth_cells,11047
aerial_engine_1g25m1,timed_endpoints,15932
aerial_engine_1g25m1,wire_length_um,198976
aerial_engine_1g25sp,bench_cycles_per_source_point,256
aerial_engine_1g25sp,bench_pixels_per_pass,48
aerial_engine_1g25sp,cell_area_um2,2286.64
aerial_engine_1g25sp,core_area_um2,144345
aerial_engine_1g25sp,die_area_um2,146092
aerial_engine_1g25sp,excepted_endpoints,344
aerial_engine_1g25sp,exceptions,18
aerial_engine_1g25sp,hold_slack_ns,0.010218
aerial_engine_1g25sp,max_delays_ns,0.8
aerial_engine_1g25sp,period_ns,0.8
aerial_engine_1g25sp,power_mw,173.076
aerial_engine_1g25sp,setup_slack_ns,0.035598
aerial_engine_1g25sp,synth_cells,11046
aerial_engine_1g25sp,timed_endpoints,15924
aerial_engine_1g25sp,wire_length_um,198271
aerial_engine_1g25sp_metal,bench_cycles_per_source_point,256
aerial_engine_1g25sp_metal,bench_pixels_per_pass,48
aerial_engine_1g25sp_metal,cell_area_um2,2286.64
aerial_engine_1g25sp_metal,core_area_um2,144345
aerial_engine_1g25sp_metal,die_area_um2,146092
aerial_engine_1g25sp_metal,excepted_endpoints,344
aerial_engine_1g25sp_metal,exceptions,18
aerial_engine_1g25sp_metal,hold_slack_ns,0.010218
aerial_engine_1g25sp_metal,max_delays_ns,0.8
aerial_engine_1g25sp_metal,period_ns,0.8
aerial_engine_1g25sp_metal,power_mw,173.076
aerial_engine_1g25sp_metal,setup_slack_ns,0.035598
aerial_engine_1g25sp_metal,synth_cells,11051
aerial_engine_1g25sp_metal,timed_endpoints,15924
aerial_engine_1g25sp_metal,wire_length_um,198290
aerial_engine_l6,bench_cycles_per_source_point,256
aerial_engine_l6,bench_pixels_per_pass,48
aerial_engine_l6,cell_area_um2,2206.89
aerial_engine_l6,core_area_um2,142033
aerial_engine_l6,die_area_um2,143766
aerial_engine_l6,excepted_endpoints,336
aerial_engine_l6,exceptions,18
aerial_engine_l6,hold_slack_ns,0.011298
aerial_engine_l6,max_delays_ns,0.8888
aerial_engine_l6,period_ns,0.8888
aerial_engine_l6,power_mw,154.441
aerial_engine_l6,setup_slack_ns,0.04828
aerial_engine_l6,synth_cells,10547
aerial_engine_l6,timed_endpoints,15812
aerial_engine_l6,wire_length_um,189163
aerial_engine_l6_eco,bench_cycles_per_source_point,256
aerial_engine_l6_eco,bench_pixels_per_pass,48
aerial_engine_l6_eco,cell_area_um2,2216.22
aerial_engine_l6_eco,core_area_um2,142033
aerial_engine_l6_eco,die_area_um2,143766
aerial_engine_l6_eco,excepted_endpoints,344
aerial_engine_l6_eco,exceptions,18
aerial_engine_l6_eco,hold_slack_ns,0.011325
aerial_engine_l6_eco,max_delays_ns,0.8888
aerial_engine_l6_eco,period_ns,0.8888
aerial_engine_l6_eco,power_mw,154.442
aerial_engine_l6_eco,setup_slack_ns,0.048238
aerial_engine_l6_eco,synth_cells,10598
aerial_engine_l6_eco,timed_endpoints,15828
aerial_engine_l6_eco,wire_length_um,192165
aerial_engine_l6lp,bench_cycles_per_source_point,256
aerial_engine_l6lp,bench_pixels_per_pass,48
aerial_engine_l6lp,cell_area_um2,2216.29
aerial_engine_l6lp,core_area_um2,142033
aerial_engine_l6lp,die_area_um2,143766
aerial_engine_l6lp,excepted_endpoints,344
aerial_engine_l6lp,exceptions,18
aerial_engine_l6lp,hold_slack_ns,0.003948
aerial_engine_l6lp,max_delays_ns,0.8888
aerial_engine_l6lp,period_ns,0.8888
aerial_engine_l6lp,power_mw,133.391
aerial_engine_l6lp,setup_slack_ns,0.055533
aerial_engine_l6lp,synth_cells,10598
aerial_engine_l6lp,timed_endpoints,15828
aerial_engine_l6lp,wire_length_um,193253
aerial_engine_l6wm,bench_cycles_per_source_point,256
aerial_engine_l6wm,bench_pixels_per_pass,48
aerial_engine_l6wm,cell_area_um2,2342.89
aerial_engine_l6wm,core_area_um2,142033
aerial_engine_l6wm,die_area_um2,143766
aerial_engine_l6wm,excepted_endpoints,344
aerial_engine_l6wm,exceptions,18
aerial_engine_l6wm,hold_slack_ns,0.007751
aerial_engine_l6wm,max_delays_ns,0.8888
aerial_engine_l6wm,period_ns,0.8888
aerial_engine_l6wm,power_mw,113.947
aerial_engine_l6wm,setup_slack_ns,0.071616
aerial_engine_l6wm,synth_cells,11037
aerial_engine_l6wm,timed_endpoints,16316
aerial_engine_l6wm,wire_length_um,197448
lane_tile,bench_cycles_per_source_point,256
lane_tile,bench_pixels_per_pass,32
lane_tile,cell_area_um2,5053.52
lane_tile,core_area_um2,8838.37
lane_tile,die_area_um2,9257.45
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.006042
lane_tile,period_ns,0.8888
lane_tile,power_mw,7.67481
lane_tile,setup_slack_ns,0.023454
lane_tile,synth_cells,29220
lane_tile,timed_endpoints,29040
lane_tile,wire_length_um,135258
lane_tile_1g25,bench_cycles_per_source_point,256
lane_tile_1g25,bench_pixels_per_pass,48
lane_tile_1g25,cell_area_um2,6018.8
lane_tile_1g25,core_area_um2,10558.3
lane_tile_1g25,die_area_um2,11016
lane_tile_1g25,excepted_endpoints,0
lane_tile_1g25,exceptions,2
lane_tile_1g25,hold_slack_ns,0.005892
lane_tile_1g25,period_ns,0.8
lane_tile_1g25,power_mw,11.4969
lane_tile_1g25,setup_slack_ns,0.019044
lane_tile_1g25,synth_cells,35091
lane_tile_1g25,timed_endpoints,33728
lane_tile_1g25,wire_length_um,163164
lane_tile_1g25sp,bench_cycles_per_source_point,256
lane_tile_1g25sp,bench_pixels_per_pass,48
lane_tile_1g25sp,cell_area_um2,6027.9
lane_tile_1g25sp,core_area_um2,10544.7
lane_tile_1g25sp,die_area_um2,11002.2
lane_tile_1g25sp,excepted_endpoints,0
lane_tile_1g25sp,exceptions,2
lane_tile_1g25sp,hold_slack_ns,0.005071
lane_tile_1g25sp,period_ns,0.8
lane_tile_1g25sp,power_mw,11.4651
lane_tile_1g25sp,setup_slack_ns,0.020948
lane_tile_1g25sp,synth_cells,34829
lane_tile_1g25sp,timed_endpoints,33776
lane_tile_1g25sp,wire_length_um,160894
lane_tile_1g25sp_metal,bench_cycles_per_source_point,256
lane_tile_1g25sp_metal,bench_pixels_per_pass,48
lane_tile_1g25sp_metal,cell_area_um2,6027.9
lane_tile_1g25sp_metal,core_area_um2,10544.7
lane_tile_1g25sp_metal,die_area_um2,11002.2
lane_tile_1g25sp_metal,excepted_endpoints,0
lane_tile_1g25sp_metal,exceptions,2
lane_tile_1g25sp_metal,hold_slack_ns,0.005071
lane_tile_1g25sp_metal,period_ns,0.8
lane_tile_1g25sp_metal,power_mw,11.4652
lane_tile_1g25sp_metal,setup_slack_ns,0.020948
lane_tile_1g25sp_metal,synth_cells,34829
lane_tile_1g25sp_metal,timed_endpoints,33778
lane_tile_1g25sp_metal,wire_length_um,160913
lane_tile_l6,bench_cycles_per_source_point,256
lane_tile_l6,bench_pixels_per_pass,48
lane_tile_l6,cell_area_um2,5924.23
lane_tile_l6,core_area_um2,10366.6
lane_tile_l6,die_area_um2,10820.3
lane_tile_l6,excepted_endpoints,0
lane_tile_l6,exceptions,2
lane_tile_l6,hold_slack_ns,0.007204
lane_tile_l6,period_ns,0.8888
lane_tile_l6,power_mw,10.2442
lane_tile_l6,setup_slack_ns,0.026587
lane_tile_l6,synth_cells,33840
lane_tile_l6,timed_endpoints,33728
lane_tile_l6,wire_length_um,158775
lane_tile_l6lp,bench_cycles_per_source_point,256
lane_tile_l6lp,bench_pixels_per_pass,48
lane_tile_l6lp,cell_area_um2,5876.6
lane_tile_l6lp,core_area_um2,10366.6
lane_tile_l6lp,die_area_um2,10820.3
lane_tile_l6lp,excepted_endpoints,0
lane_tile_l6lp,exceptions,2
lane_tile_l6lp,hold_slack_ns,0.005312
lane_tile_l6lp,period_ns,0.8888
lane_tile_l6lp,power_mw,7.59722
lane_tile_l6lp,setup_slack_ns,0.021215
lane_tile_l6lp,synth_cells,33212
lane_tile_l6lp,timed_endpoints,33766
lane_tile_l6lp,wire_length_um,159699
