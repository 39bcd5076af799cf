name,figure,value
cedar_wbm,bench_cycles,18398
cedar_wbm,bench_header_cycles,8
cedar_wbm,bench_land_cycles,265
cedar_wbm,cell_area_um2,235574
cedar_wbm,core_area_um2,7.72461e+06
cedar_wbm,die_area_um2,7.84523e+06
cedar_wbm,excepted_endpoints,424
cedar_wbm,exceptions,12
cedar_wbm,hold_slack_ns,0.122931
cedar_wbm,max_delays_ns,108.936
cedar_wbm,period_ns,9.524
cedar_wbm,power_mw,116.93
cedar_wbm,setup_slack_ns,1.22185
cedar_wbm,synth_cells,6275
cedar_wbm,timed_endpoints,10266
cedar_wbm,wire_length_um,2.38306e+06
wbm_port,bench_cycles,18398
wbm_port,bench_header_cycles,8
wbm_port,bench_land_cycles,265
wbm_port,cell_area_um2,456271
wbm_port,core_area_um2,1.41523e+06
wbm_port,die_area_um2,1.48201e+06
wbm_port,excepted_endpoints,984
wbm_port,exceptions,10
wbm_port,hold_slack_ns,0.105995
wbm_port,max_delays_ns,68.936
wbm_port,period_ns,9.524
wbm_port,power_mw,25.3137
wbm_port,setup_slack_ns,0.652148
wbm_port,synth_cells,17127
wbm_port,timed_endpoints,20668
wbm_port,wire_length_um,1.75307e+06
wbm_port_metal_eco,bench_cycles,18398
wbm_port_metal_eco,bench_header_cycles,8
wbm_port_metal_eco,bench_land_cycles,265
wbm_port_metal_eco,cell_area_um2,456271
wbm_port_metal_eco,core_area_um2,1.41523e+06
wbm_port_metal_eco,die_area_um2,1.48201e+06
wbm_port_metal_eco,excepted_endpoints,984
wbm_port_metal_eco,exceptions,10
wbm_port_metal_eco,hold_slack_ns,0.105995
wbm_port_metal_eco,max_delays_ns,68.936
wbm_port_metal_eco,period_ns,9.524
wbm_port_metal_eco,power_mw,25.314
wbm_port_metal_eco,setup_slack_ns,0.652147
wbm_port_metal_eco,synth_cells,17127
wbm_port_metal_eco,timed_endpoints,20668
wbm_port_metal_eco,wire_length_um,1.75353e+06
