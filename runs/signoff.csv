name,figure,value
bbr_band,bench_correction_line_times,46
bbr_band,bench_cycles,151833
bbr_band,bench_load_from_ns,357138
bbr_band,bench_load_to_ns,435310
bbr_band,bench_pixels_per_kcycle,999
bbr_band,cell_area_um2,894973
bbr_band,core_area_um2,2.72182e+06
bbr_band,die_area_um2,2.75381e+06
bbr_band,excepted_endpoints,17712
bbr_band,exceptions,12
bbr_band,hold_slack_ns,0.088508
bbr_band,max_delays_ns,52.474
bbr_band,period_ns,8.474
bbr_band,power_mw,75.6719
bbr_band,setup_slack_ns,0.047176
bbr_band,synth_cells,59897
bbr_band,timed_endpoints,55856
bbr_band,wire_length_um,3.53016e+06
bbr_top,bench_correction_line_times,46
bbr_top,bench_cycles,151833
bbr_top,bench_load_from_ns,357138
bbr_top,bench_load_to_ns,435310
bbr_top,bench_pixels_per_kcycle,999
bbr_top,cell_area_um2,1.0657e+06
bbr_top,core_area_um2,1.42473e+07
bbr_top,die_area_um2,1.43419e+07
bbr_top,die_aspect,1.5
bbr_top,excepted_endpoints,23459
bbr_top,exceptions,37
bbr_top,hold_slack_ns,0.092806
bbr_top,max_delays_ns,78.474
bbr_top,period_ns,8.474
bbr_top,power_mw,377.231
bbr_top,setup_slack_ns,0.111123
bbr_top,synth_cells,48797
bbr_top,timed_endpoints,104420
bbr_top,wire_length_um,5.69037e+06
