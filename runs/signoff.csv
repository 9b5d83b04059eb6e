name,figure,value
wakatipu_tlr,bench_cycles,5131
wakatipu_tlr,bench_lanes,8
wakatipu_tlr,bench_tiles_per_cycle,7.4637
wakatipu_tlr,cell_area_um2,9137.02
wakatipu_tlr,core_area_um2,48588.4
wakatipu_tlr,die_area_um2,50532
wakatipu_tlr,excepted_endpoints,478
wakatipu_tlr,exceptions,7
wakatipu_tlr,hold_slack_ns,0.007649
wakatipu_tlr,max_delays_ns,10.909
wakatipu_tlr,period_ns,0.909
wakatipu_tlr,power_mw,105.006
wakatipu_tlr,setup_slack_ns,0.024362
wakatipu_tlr,synth_cells,55106
wakatipu_tlr,tile_rate_per_lane,0.932963
wakatipu_tlr,timed_endpoints,39680
wakatipu_tlr,wire_length_um,740301
wakatipu_tlr_b,bench_cycles,5131
wakatipu_tlr_b,bench_lanes,8
wakatipu_tlr_b,bench_tiles_per_cycle,7.4637
wakatipu_tlr_b,cell_area_um2,9137.02
wakatipu_tlr_b,core_area_um2,48588.4
wakatipu_tlr_b,die_area_um2,50532
wakatipu_tlr_b,eco_changed_cells,1
wakatipu_tlr_b,excepted_endpoints,478
wakatipu_tlr_b,exceptions,7
wakatipu_tlr_b,hold_slack_ns,0.006905
wakatipu_tlr_b,max_delays_ns,10.909
wakatipu_tlr_b,period_ns,0.909
wakatipu_tlr_b,power_mw,105.009
wakatipu_tlr_b,setup_slack_ns,0.024177
wakatipu_tlr_b,synth_cells,54422
wakatipu_tlr_b,tile_rate_per_lane,0.932963
wakatipu_tlr_b,timed_endpoints,39686
wakatipu_tlr_b,wire_length_um,741261
wakatipu_tlr_c,bench_cycles,5131
wakatipu_tlr_c,bench_lanes,8
wakatipu_tlr_c,bench_tiles_per_cycle,7.4637
wakatipu_tlr_c,cell_area_um2,9137.02
wakatipu_tlr_c,core_area_um2,48588.4
wakatipu_tlr_c,die_area_um2,50532
wakatipu_tlr_c,eco_changed_cells,1
wakatipu_tlr_c,excepted_endpoints,478
wakatipu_tlr_c,exceptions,7
wakatipu_tlr_c,hold_slack_ns,0.006907
wakatipu_tlr_c,max_delays_ns,10.909
wakatipu_tlr_c,period_ns,0.909
wakatipu_tlr_c,power_mw,105.009
wakatipu_tlr_c,setup_slack_ns,0.023617
wakatipu_tlr_c,synth_cells,53904
wakatipu_tlr_c,tile_rate_per_lane,0.932963
wakatipu_tlr_c,timed_endpoints,39686
wakatipu_tlr_c,wire_length_um,741315
wakatipu_tlr_fast,bench_cycles,5131
wakatipu_tlr_fast,bench_lanes,8
wakatipu_tlr_fast,bench_tiles_per_cycle,7.4637
wakatipu_tlr_fast,cell_area_um2,9229.97
wakatipu_tlr_fast,core_area_um2,48588.4
wakatipu_tlr_fast,die_area_um2,50532
wakatipu_tlr_fast,excepted_endpoints,478
wakatipu_tlr_fast,exceptions,7
wakatipu_tlr_fast,hold_slack_ns,0.006523
wakatipu_tlr_fast,max_delays_ns,10.833
wakatipu_tlr_fast,period_ns,0.833
wakatipu_tlr_fast,power_mw,110.448
wakatipu_tlr_fast,setup_slack_ns,0.022532
wakatipu_tlr_fast,synth_cells,53544
wakatipu_tlr_fast,tile_rate_per_lane,0.932963
wakatipu_tlr_fast,timed_endpoints,39692
wakatipu_tlr_fast,wire_length_um,709117
