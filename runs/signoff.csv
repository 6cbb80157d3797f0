name,figure,value
bbr_band,bench_correction_line_times,46
bbr_band,bench_cycles,151805
bbr_band,bench_load_from_ns,356900
bbr_band,bench_load_to_ns,435073
bbr_band,bench_pixels_per_kcycle,999
bbr_band,cell_area_um2,866594
bbr_band,core_area_um2,2.72182e+06
bbr_band,die_area_um2,2.75381e+06
bbr_band,hold_slack_ns,-0.140365
bbr_band,period_ns,8.474
bbr_band,power_mw,74.9755
bbr_band,setup_slack_ns,0.177694
bbr_band,synth_cells,59839
bbr_band,wire_length_um,3.465e+06
bbr_top,cell_area_um2,1.02902e+06
bbr_top,core_area_um2,1.42473e+07
bbr_top,die_area_um2,1.43419e+07
bbr_top,die_aspect,1.5
bbr_top,hold_slack_ns,-0.199435
bbr_top,period_ns,8.474
bbr_top,setup_slack_ns,-1.5674
bbr_top,synth_cells,48179
bbr_top,wire_length_um,4.946e+06
