name,figure,value
cedar_wbm,bench_cycles,18398
cedar_wbm,bench_header_cycles,8
cedar_wbm,bench_land_cycles,265
cedar_wbm,cell_area_um2,220540
cedar_wbm,core_area_um2,7.89095e+06
cedar_wbm,die_area_um2,8.01279e+06
cedar_wbm,excepted_endpoints,424
cedar_wbm,exceptions,12
cedar_wbm,hold_slack_ns,0.109549
cedar_wbm,max_delays_ns,108.936
cedar_wbm,period_ns,9.524
cedar_wbm,power_mw,116.276
cedar_wbm,setup_slack_ns,0.875474
cedar_wbm,synth_cells,6453
cedar_wbm,timed_endpoints,10266
cedar_wbm,wire_length_um,2.48144e+06
