name,figure,value
cedar_wbm,bench_cycles,18835
cedar_wbm,bench_header_cycles,9
cedar_wbm,bench_land_cycles,266
cedar_wbm,cell_area_um2,236395
cedar_wbm,core_area_um2,7.72461e+06
cedar_wbm,die_area_um2,7.84523e+06
cedar_wbm,excepted_endpoints,424
cedar_wbm,exceptions,12
cedar_wbm,hold_slack_ns,0.118385
cedar_wbm,max_delays_ns,108.936
cedar_wbm,period_ns,9.524
cedar_wbm,power_mw,119.91
cedar_wbm,setup_slack_ns,0.981919
cedar_wbm,synth_cells,6275
cedar_wbm,timed_endpoints,10266
cedar_wbm,wire_length_um,2.29363e+06
wbm_port,bench_cycles,18835
wbm_port,bench_header_cycles,9
wbm_port,bench_land_cycles,266
wbm_port,cell_area_um2,462694
wbm_port,core_area_um2,1.41523e+06
wbm_port,die_area_um2,1.48201e+06
wbm_port,excepted_endpoints,984
wbm_port,exceptions,10
wbm_port,hold_slack_ns,0.118281
wbm_port,max_delays_ns,68.936
wbm_port,period_ns,9.524
wbm_port,power_mw,26.0661
wbm_port,setup_slack_ns,0.453538
wbm_port,synth_cells,16702
wbm_port,timed_endpoints,20772
wbm_port,wire_length_um,1.73848e+06
wbm_port_metal_eco,bench_cycles,18835
wbm_port_metal_eco,bench_header_cycles,9
wbm_port_metal_eco,bench_land_cycles,266
wbm_port_metal_eco,cell_area_um2,462694
wbm_port_metal_eco,core_area_um2,1.41523e+06
wbm_port_metal_eco,die_area_um2,1.48201e+06
wbm_port_metal_eco,excepted_endpoints,984
wbm_port_metal_eco,exceptions,10
wbm_port_metal_eco,hold_slack_ns,0.118281
wbm_port_metal_eco,max_delays_ns,68.936
wbm_port_metal_eco,period_ns,9.524
wbm_port_metal_eco,power_mw,26.0666
wbm_port_metal_eco,setup_slack_ns,0.453518
wbm_port_metal_eco,synth_cells,16702
wbm_port_metal_eco,timed_endpoints,20772
wbm_port_metal_eco,wire_length_um,1.73937e+06
