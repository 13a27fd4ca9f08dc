name,figure,value
mancos_tm,bench_candidates_per_lane_cycle,0.991
mancos_tm,cell_area_um2,20220.4
mancos_tm,core_area_um2,122886
mancos_tm,die_area_um2,124412
mancos_tm,die_aspect,1.2174
mancos_tm,excepted_endpoints,5060
mancos_tm,exceptions,8
mancos_tm,hold_slack_ns,0.008223
mancos_tm,max_delays_ns,0.709
mancos_tm,period_ns,0.709
mancos_tm,power_mw,202.658
mancos_tm,setup_slack_ns,0.005636
mancos_tm,synth_cells,101060
mancos_tm,timed_endpoints,118436
mancos_tm,wire_length_um,1.6077e+06
