name,figure,value
epd_slice,bench_pass_cycles,3004
epd_slice,cell_area_um2,415973
epd_slice,core_area_um2,1.8951e+06
epd_slice,die_area_um2,1.95407e+06
epd_slice,excepted_endpoints,0
epd_slice,exceptions,3
epd_slice,hold_slack_ns,-0.009652
epd_slice,period_ns,10
epd_slice,power_mw,23.8629
epd_slice,setup_slack_ns,-2.45145
epd_slice,synth_cells,21353
epd_slice,timed_endpoints,13399
epd_slice,wire_length_um,2.39832e+06
