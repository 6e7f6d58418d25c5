name,figure,value
epd_engine,bench_pass_cycles,3004
epd_engine,cell_area_um2,541462
epd_engine,core_area_um2,9.49802e+06
epd_engine,die_area_um2,9.54798e+06
epd_engine,excepted_endpoints,8996
epd_engine,exceptions,16
epd_engine,hold_slack_ns,0.063603
epd_engine,max_delays_ns,10
epd_engine,period_ns,10
epd_engine,power_mw,128.083
epd_engine,setup_slack_ns,0.042709
epd_engine,synth_cells,22757
epd_engine,timed_endpoints,23961
epd_engine,wire_length_um,2.55227e+06
epd_engine_stop,bench_pass_cycles,3004
epd_engine_stop,cell_area_um2,544226
epd_engine_stop,core_area_um2,9.49802e+06
epd_engine_stop,die_area_um2,9.54798e+06
epd_engine_stop,excepted_endpoints,9032
epd_engine_stop,exceptions,16
epd_engine_stop,hold_slack_ns,0.063332
epd_engine_stop,max_delays_ns,10
epd_engine_stop,period_ns,10
epd_engine_stop,power_mw,141.706
epd_engine_stop,setup_slack_ns,0.072624
epd_engine_stop,synth_cells,22948
epd_engine_stop,timed_endpoints,24017
epd_engine_stop,wire_length_um,2.6339e+06
epd_slice,bench_pass_cycles,3004
epd_slice,cell_area_um2,412498
epd_slice,core_area_um2,1.88552e+06
epd_slice,die_area_um2,1.94437e+06
epd_slice,excepted_endpoints,0
epd_slice,exceptions,3
epd_slice,hold_slack_ns,0.047488
epd_slice,period_ns,10
epd_slice,power_mw,22.3723
epd_slice,setup_slack_ns,0.148352
epd_slice,synth_cells,20805
epd_slice,timed_endpoints,13399
epd_slice,wire_length_um,2.18383e+06
epd_slice_reset,bench_pass_cycles,3004
epd_slice_reset,cell_area_um2,416662
epd_slice_reset,core_area_um2,1.88552e+06
epd_slice_reset,die_area_um2,1.94437e+06
epd_slice_reset,excepted_endpoints,0
epd_slice_reset,exceptions,3
epd_slice_reset,hold_slack_ns,0.043951
epd_slice_reset,period_ns,10
epd_slice_reset,power_mw,27.0147
epd_slice_reset,setup_slack_ns,0.109073
epd_slice_reset,synth_cells,20833
epd_slice_reset,timed_endpoints,13253
epd_slice_reset,wire_length_um,2.27573e+06
