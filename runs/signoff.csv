name,figure,value
bbr_band,cell_area_um2,867982
bbr_band,core_area_um2,2.57645e+06
bbr_band,die_area_um2,2.60745e+06
bbr_band,hold_slack_ns,-0.429944
bbr_band,period_ns,8.474
bbr_band,setup_slack_ns,-0.21611
bbr_band,synth_cells,58581
bbr_band,wire_length_um,3.12857e+06
bbr_top,cell_area_um2,1.03203e+06
bbr_top,core_area_um2,1.37355e+07
bbr_top,die_area_um2,1.38359e+07
bbr_top,hold_slack_ns,-0.367134
bbr_top,period_ns,8.474
bbr_top,setup_slack_ns,-1.02564
bbr_top,synth_cells,48023
bbr_top,wire_length_um,4.96749e+06
