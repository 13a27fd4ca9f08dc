name,figure,value
mancos_tm,bench_candidates_per_lane_cycle,0.991
mancos_tm,cell_area_um2,23330.3
mancos_tm,core_area_um2,122886
mancos_tm,die_area_um2,124412
mancos_tm,die_aspect,1.2174
mancos_tm,excepted_endpoints,5060
mancos_tm,exceptions,8
mancos_tm,hold_slack_ns,0.007193
mancos_tm,max_delays_ns,0.709
mancos_tm,period_ns,0.709
mancos_tm,power_mw,209.277
mancos_tm,setup_slack_ns,0.001239
mancos_tm,synth_cells,117615
mancos_tm,timed_endpoints,131046
mancos_tm,wire_length_um,1.87635e+06
mancos_tm_eco1,bench_candidates_per_lane_cycle,0.991
mancos_tm_eco1,cell_area_um2,20289.8
mancos_tm_eco1,core_area_um2,122886
mancos_tm_eco1,die_area_um2,124412
mancos_tm_eco1,die_aspect,1.2174
mancos_tm_eco1,excepted_endpoints,5064
mancos_tm_eco1,exceptions,8
mancos_tm_eco1,hold_slack_ns,0.008634
mancos_tm_eco1,max_delays_ns,0.709
mancos_tm_eco1,period_ns,0.709
mancos_tm_eco1,power_mw,202.701
mancos_tm_eco1,setup_slack_ns,0.005965
mancos_tm_eco1,synth_cells,100487
mancos_tm_eco1,timed_endpoints,118716
mancos_tm_eco1,wire_length_um,1.62023e+06
