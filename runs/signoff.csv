name,figure,value
wakatipu_tlr,bench_cycles,5131
wakatipu_tlr,bench_first_entry_cycles,15
wakatipu_tlr,bench_lanes,8
wakatipu_tlr,bench_tiles_per_cycle,7.4637
wakatipu_tlr,cell_area_um2,8607.67
wakatipu_tlr,core_area_um2,48588.4
wakatipu_tlr,die_area_um2,50532
wakatipu_tlr,excepted_endpoints,478
wakatipu_tlr,exceptions,7
wakatipu_tlr,hold_slack_ns,0.012972
wakatipu_tlr,max_delays_ns,10.909
wakatipu_tlr,period_ns,0.909
wakatipu_tlr,power_mw,105.162
wakatipu_tlr,setup_slack_ns,0.007126
wakatipu_tlr,synth_cells,50687
wakatipu_tlr,tile_rate_per_lane,0.932963
wakatipu_tlr,timed_endpoints,39326
wakatipu_tlr,wire_length_um,651315
