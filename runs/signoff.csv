name,figure,value
etb,bench_build_canon_cycles,259
etb,bench_build_cycles,7379
etb,bench_build_package_merge_cycles,5004
etb,bench_build_sort_cycles,1830
etb,bench_build_tans_cycles,286
etb,bench_page_gap_cycles,263
etb,bench_power_window_end_ns,20396.4
etb,bench_power_window_start_ns,405.254
etb,bench_table_interval_cycles,7383
etb,bench_table_out_cycles,285
etb,cell_area_um2,4003.6
etb,core_area_um2,43464.7
etb,die_area_um2,44425.8
etb,excepted_endpoints,144
etb,exceptions,12
etb,hold_slack_ns,0.010228
etb,max_delays_ns,10.833
etb,period_ns,0.833
etb,power_mw,248.393
etb,setup_slack_ns,0.044858
etb,synth_cells,19281
etb,timed_endpoints,21064
etb,wire_length_um,460891
etb_1300,bench_build_canon_cycles,259
etb_1300,bench_build_cycles,7379
etb_1300,bench_build_package_merge_cycles,5004
etb_1300,bench_build_sort_cycles,1830
etb_1300,bench_build_tans_cycles,286
etb_1300,bench_page_gap_cycles,263
etb_1300,bench_power_window_end_ns,18834.7
etb_1300,bench_power_window_start_ns,379.501
etb_1300,bench_table_interval_cycles,7383
etb_1300,bench_table_out_cycles,285
etb_1300,cell_area_um2,4003.6
etb_1300,core_area_um2,43464.7
etb_1300,die_area_um2,44425.8
etb_1300,excepted_endpoints,144
etb_1300,exceptions,12
etb_1300,hold_slack_ns,0.010228
etb_1300,max_delays_ns,10.769
etb_1300,period_ns,0.769
etb_1300,power_mw,268.817
etb_1300,setup_slack_ns,0.012858
etb_1300,synth_cells,19281
etb_1300,timed_endpoints,21064
etb_1300,wire_length_um,460891
etb_1400,bench_build_canon_cycles,259
etb_1400,bench_build_cycles,7379
etb_1400,bench_build_package_merge_cycles,5004
etb_1400,bench_build_sort_cycles,1830
etb_1400,bench_build_tans_cycles,286
etb_1400,bench_page_gap_cycles,263
etb_1400,bench_power_window_end_ns,17493.4
etb_1400,bench_power_window_start_ns,358.071
etb_1400,bench_table_interval_cycles,7383
etb_1400,bench_table_out_cycles,286
etb_1400,cell_area_um2,4124.06
etb_1400,core_area_um2,43464.7
etb_1400,die_area_um2,44425.8
etb_1400,excepted_endpoints,148
etb_1400,exceptions,12
etb_1400,hold_slack_ns,0.009903
etb_1400,max_delays_ns,10.714
etb_1400,period_ns,0.714
etb_1400,power_mw,289.611
etb_1400,setup_slack_ns,0.012857
etb_1400,synth_cells,19454
etb_1400,timed_endpoints,21080
etb_1400,wire_length_um,485525
etb_1400_failvec,bench_build_canon_cycles,259
etb_1400_failvec,bench_build_cycles,7379
etb_1400_failvec,bench_build_package_merge_cycles,5004
etb_1400_failvec,bench_build_sort_cycles,1830
etb_1400_failvec,bench_build_tans_cycles,286
etb_1400_failvec,bench_page_gap_cycles,263
etb_1400_failvec,bench_power_window_end_ns,17493.4
etb_1400_failvec,bench_power_window_start_ns,358.071
etb_1400_failvec,bench_table_interval_cycles,7383
etb_1400_failvec,bench_table_out_cycles,286
etb_1400_failvec,cell_area_um2,4071.8
etb_1400_failvec,core_area_um2,43464.7
etb_1400_failvec,die_area_um2,44425.8
etb_1400_failvec,excepted_endpoints,148
etb_1400_failvec,exceptions,12
etb_1400_failvec,hold_slack_ns,0.010692
etb_1400_failvec,max_delays_ns,10.714
etb_1400_failvec,period_ns,0.714
etb_1400_failvec,power_mw,284.419
etb_1400_failvec,setup_slack_ns,0.011645
etb_1400_failvec,synth_cells,19494
etb_1400_failvec,timed_endpoints,21080
etb_1400_failvec,wire_length_um,495465
etb_1400_lp,bench_build_canon_cycles,259
etb_1400_lp,bench_build_cycles,7379
etb_1400_lp,bench_build_package_merge_cycles,5004
etb_1400_lp,bench_build_sort_cycles,1830
etb_1400_lp,bench_build_tans_cycles,286
etb_1400_lp,bench_page_gap_cycles,263
etb_1400_lp,bench_power_window_end_ns,17493.4
etb_1400_lp,bench_power_window_start_ns,358.071
etb_1400_lp,bench_table_interval_cycles,7383
etb_1400_lp,bench_table_out_cycles,286
etb_1400_lp,cell_area_um2,4071.8
etb_1400_lp,core_area_um2,43464.7
etb_1400_lp,die_area_um2,44425.8
etb_1400_lp,excepted_endpoints,148
etb_1400_lp,exceptions,12
etb_1400_lp,hold_slack_ns,0.010692
etb_1400_lp,max_delays_ns,10.714
etb_1400_lp,period_ns,0.714
etb_1400_lp,power_mw,284.419
etb_1400_lp,setup_slack_ns,0.011645
etb_1400_lp,synth_cells,19663
etb_1400_lp,timed_endpoints,21080
etb_1400_lp,wire_length_um,495464
etb_eco,bench_build_canon_cycles,259
etb_eco,bench_build_cycles,7379
etb_eco,bench_build_package_merge_cycles,5004
etb_eco,bench_build_sort_cycles,1830
etb_eco,bench_build_tans_cycles,286
etb_eco,bench_page_gap_cycles,263
etb_eco,bench_power_window_end_ns,20396.4
etb_eco,bench_power_window_start_ns,405.254
etb_eco,bench_table_interval_cycles,7383
etb_eco,bench_table_out_cycles,285
etb_eco,cell_area_um2,4005.29
etb_eco,core_area_um2,43464.7
etb_eco,die_area_um2,44425.8
etb_eco,excepted_endpoints,144
etb_eco,exceptions,12
etb_eco,hold_slack_ns,0.010228
etb_eco,max_delays_ns,10.833
etb_eco,period_ns,0.833
etb_eco,power_mw,248.394
etb_eco,setup_slack_ns,0.044829
etb_eco,synth_cells,19270
etb_eco,timed_endpoints,21068
etb_eco,wire_length_um,461050
etb_eco_1300,bench_build_canon_cycles,259
etb_eco_1300,bench_build_cycles,7379
etb_eco_1300,bench_build_package_merge_cycles,5004
etb_eco_1300,bench_build_sort_cycles,1830
etb_eco_1300,bench_build_tans_cycles,286
etb_eco_1300,bench_page_gap_cycles,263
etb_eco_1300,bench_power_window_end_ns,18834.7
etb_eco_1300,bench_power_window_start_ns,379.501
etb_eco_1300,bench_table_interval_cycles,7383
etb_eco_1300,bench_table_out_cycles,285
etb_eco_1300,cell_area_um2,4005.29
etb_eco_1300,core_area_um2,43464.7
etb_eco_1300,die_area_um2,44425.8
etb_eco_1300,excepted_endpoints,144
etb_eco_1300,exceptions,12
etb_eco_1300,hold_slack_ns,0.010228
etb_eco_1300,max_delays_ns,10.769
etb_eco_1300,period_ns,0.769
etb_eco_1300,power_mw,268.818
etb_eco_1300,setup_slack_ns,0.012829
etb_eco_1300,synth_cells,19270
etb_eco_1300,timed_endpoints,21068
etb_eco_1300,wire_length_um,461050
etb_failvec,bench_build_canon_cycles,259
etb_failvec,bench_build_cycles,7379
etb_failvec,bench_build_package_merge_cycles,5004
etb_failvec,bench_build_sort_cycles,1830
etb_failvec,bench_build_tans_cycles,286
etb_failvec,bench_page_gap_cycles,263
etb_failvec,bench_power_window_end_ns,20396.4
etb_failvec,bench_power_window_start_ns,405.254
etb_failvec,bench_table_interval_cycles,7383
etb_failvec,bench_table_out_cycles,285
etb_failvec,cell_area_um2,4077.66
etb_failvec,core_area_um2,43464.7
etb_failvec,die_area_um2,44425.8
etb_failvec,excepted_endpoints,148
etb_failvec,exceptions,12
etb_failvec,hold_slack_ns,0.009356
etb_failvec,max_delays_ns,10.833
etb_failvec,period_ns,0.833
etb_failvec,power_mw,248.407
etb_failvec,setup_slack_ns,0.044296
etb_failvec,synth_cells,19357
etb_failvec,timed_endpoints,21080
etb_failvec,wire_length_um,462187
etb_failvec_1300,bench_build_canon_cycles,259
etb_failvec_1300,bench_build_cycles,7379
etb_failvec_1300,bench_build_package_merge_cycles,5004
etb_failvec_1300,bench_build_sort_cycles,1830
etb_failvec_1300,bench_build_tans_cycles,286
etb_failvec_1300,bench_page_gap_cycles,263
etb_failvec_1300,bench_power_window_end_ns,18834.7
etb_failvec_1300,bench_power_window_start_ns,379.501
etb_failvec_1300,bench_table_interval_cycles,7383
etb_failvec_1300,bench_table_out_cycles,285
etb_failvec_1300,cell_area_um2,4077.66
etb_failvec_1300,core_area_um2,43464.7
etb_failvec_1300,die_area_um2,44425.8
etb_failvec_1300,excepted_endpoints,148
etb_failvec_1300,exceptions,12
etb_failvec_1300,hold_slack_ns,0.009356
etb_failvec_1300,max_delays_ns,10.769
etb_failvec_1300,period_ns,0.769
etb_failvec_1300,power_mw,268.831
etb_failvec_1300,setup_slack_ns,0.012296
etb_failvec_1300,synth_cells,19357
etb_failvec_1300,timed_endpoints,21080
etb_failvec_1300,wire_length_um,462187
etb_hist,bench_build_canon_cycles,259
etb_hist,bench_build_cycles,7379
etb_hist,bench_build_package_merge_cycles,5004
etb_hist,bench_build_sort_cycles,1830
etb_hist,bench_build_tans_cycles,286
etb_hist,bench_page_gap_cycles,263
etb_hist,bench_power_window_end_ns,20396.4
etb_hist,bench_power_window_start_ns,405.254
etb_hist,bench_table_interval_cycles,7383
etb_hist,bench_table_out_cycles,285
etb_hist,cell_area_um2,1071.75
etb_hist,core_area_um2,5567.93
etb_hist,die_area_um2,5897.32
etb_hist,excepted_endpoints,0
etb_hist,exceptions,4
etb_hist,hold_slack_ns,0.011375
etb_hist,period_ns,0.833
etb_hist,power_mw,46.642
etb_hist,setup_slack_ns,0.058421
etb_hist,synth_cells,7712
etb_hist,timed_endpoints,5916
etb_hist,wire_length_um,49071.9
etb_hist_1300,bench_build_canon_cycles,259
etb_hist_1300,bench_build_cycles,7379
etb_hist_1300,bench_build_package_merge_cycles,5004
etb_hist_1300,bench_build_sort_cycles,1830
etb_hist_1300,bench_build_tans_cycles,286
etb_hist_1300,bench_page_gap_cycles,263
etb_hist_1300,bench_power_window_end_ns,18834.7
etb_hist_1300,bench_power_window_start_ns,379.501
etb_hist_1300,bench_table_interval_cycles,7383
etb_hist_1300,bench_table_out_cycles,285
etb_hist_1300,cell_area_um2,1071.75
etb_hist_1300,core_area_um2,5567.93
etb_hist_1300,die_area_um2,5897.32
etb_hist_1300,excepted_endpoints,0
etb_hist_1300,exceptions,4
etb_hist_1300,hold_slack_ns,0.011375
etb_hist_1300,period_ns,0.769
etb_hist_1300,power_mw,50.4797
etb_hist_1300,setup_slack_ns,0.026421
etb_hist_1300,synth_cells,7712
etb_hist_1300,timed_endpoints,5916
etb_hist_1300,wire_length_um,49071.9
etb_hist_1400,bench_build_canon_cycles,259
etb_hist_1400,bench_build_cycles,7379
etb_hist_1400,bench_build_package_merge_cycles,5004
etb_hist_1400,bench_build_sort_cycles,1830
etb_hist_1400,bench_build_tans_cycles,286
etb_hist_1400,bench_page_gap_cycles,263
etb_hist_1400,bench_power_window_end_ns,17493.4
etb_hist_1400,bench_power_window_start_ns,358.071
etb_hist_1400,bench_table_interval_cycles,7383
etb_hist_1400,bench_table_out_cycles,286
etb_hist_1400,cell_area_um2,1105.95
etb_hist_1400,core_area_um2,5567.93
etb_hist_1400,die_area_um2,5897.32
etb_hist_1400,excepted_endpoints,0
etb_hist_1400,exceptions,4
etb_hist_1400,hold_slack_ns,0.013686
etb_hist_1400,period_ns,0.714
etb_hist_1400,power_mw,54.3081
etb_hist_1400,setup_slack_ns,0.007616
etb_hist_1400,synth_cells,7742
etb_hist_1400,timed_endpoints,5916
etb_hist_1400,wire_length_um,48079.5
etb_hist_1400_lp,bench_build_canon_cycles,259
etb_hist_1400_lp,bench_build_cycles,7379
etb_hist_1400_lp,bench_build_package_merge_cycles,5004
etb_hist_1400_lp,bench_build_sort_cycles,1830
etb_hist_1400_lp,bench_build_tans_cycles,286
etb_hist_1400_lp,bench_page_gap_cycles,263
etb_hist_1400_lp,bench_power_window_end_ns,17493.4
etb_hist_1400_lp,bench_power_window_start_ns,358.071
etb_hist_1400_lp,bench_table_interval_cycles,7383
etb_hist_1400_lp,bench_table_out_cycles,286
etb_hist_1400_lp,cell_area_um2,1074.97
etb_hist_1400_lp,core_area_um2,5567.93
etb_hist_1400_lp,die_area_um2,5897.32
etb_hist_1400_lp,excepted_endpoints,0
etb_hist_1400_lp,exceptions,4
etb_hist_1400_lp,hold_slack_ns,0.01143
etb_hist_1400_lp,period_ns,0.714
etb_hist_1400_lp,power_mw,53.2239
etb_hist_1400_lp,setup_slack_ns,0.012659
etb_hist_1400_lp,synth_cells,7313
etb_hist_1400_lp,timed_endpoints,5992
etb_hist_1400_lp,wire_length_um,47219.6
etb_hist_spare,bench_build_canon_cycles,259
etb_hist_spare,bench_build_cycles,7379
etb_hist_spare,bench_build_package_merge_cycles,5004
etb_hist_spare,bench_build_sort_cycles,1830
etb_hist_spare,bench_build_tans_cycles,286
etb_hist_spare,bench_page_gap_cycles,263
etb_hist_spare,bench_power_window_end_ns,20396.4
etb_hist_spare,bench_power_window_start_ns,405.254
etb_hist_spare,bench_table_interval_cycles,7383
etb_hist_spare,bench_table_out_cycles,285
etb_hist_spare,cell_area_um2,1090.9
etb_hist_spare,core_area_um2,5567.93
etb_hist_spare,die_area_um2,5897.32
etb_hist_spare,excepted_endpoints,0
etb_hist_spare,exceptions,4
etb_hist_spare,hold_slack_ns,0.012048
etb_hist_spare,period_ns,0.833
etb_hist_spare,power_mw,46.6422
etb_hist_spare,setup_slack_ns,0.058879
etb_hist_spare,synth_cells,7712
etb_hist_spare,timed_endpoints,5916
etb_hist_spare,wire_length_um,49177.8
etb_hist_spare_1300,bench_build_canon_cycles,259
etb_hist_spare_1300,bench_build_cycles,7379
etb_hist_spare_1300,bench_build_package_merge_cycles,5004
etb_hist_spare_1300,bench_build_sort_cycles,1830
etb_hist_spare_1300,bench_build_tans_cycles,286
etb_hist_spare_1300,bench_page_gap_cycles,263
etb_hist_spare_1300,bench_power_window_end_ns,18834.7
etb_hist_spare_1300,bench_power_window_start_ns,379.501
etb_hist_spare_1300,bench_table_interval_cycles,7383
etb_hist_spare_1300,bench_table_out_cycles,285
etb_hist_spare_1300,cell_area_um2,1090.9
etb_hist_spare_1300,core_area_um2,5567.93
etb_hist_spare_1300,die_area_um2,5897.32
etb_hist_spare_1300,excepted_endpoints,0
etb_hist_spare_1300,exceptions,4
etb_hist_spare_1300,hold_slack_ns,0.012048
etb_hist_spare_1300,period_ns,0.769
etb_hist_spare_1300,power_mw,50.48
etb_hist_spare_1300,setup_slack_ns,0.026878
etb_hist_spare_1300,synth_cells,7712
etb_hist_spare_1300,timed_endpoints,5916
etb_hist_spare_1300,wire_length_um,49177.8
etb_metal,bench_build_canon_cycles,259
etb_metal,bench_build_cycles,7379
etb_metal,bench_build_package_merge_cycles,5004
etb_metal,bench_build_sort_cycles,1830
etb_metal,bench_build_tans_cycles,286
etb_metal,bench_page_gap_cycles,263
etb_metal,bench_power_window_end_ns,20396.4
etb_metal,bench_power_window_start_ns,405.254
etb_metal,bench_table_interval_cycles,7383
etb_metal,bench_table_out_cycles,285
etb_metal,cell_area_um2,4077.66
etb_metal,core_area_um2,43464.7
etb_metal,die_area_um2,44425.8
etb_metal,excepted_endpoints,148
etb_metal,exceptions,12
etb_metal,hold_slack_ns,0.009356
etb_metal,max_delays_ns,10.833
etb_metal,period_ns,0.833
etb_metal,power_mw,248.407
etb_metal,setup_slack_ns,0.044296
etb_metal,synth_cells,19300
etb_metal,timed_endpoints,21080
etb_metal,wire_length_um,462220
etb_metal_1300,bench_build_canon_cycles,259
etb_metal_1300,bench_build_cycles,7379
etb_metal_1300,bench_build_package_merge_cycles,5004
etb_metal_1300,bench_build_sort_cycles,1830
etb_metal_1300,bench_build_tans_cycles,286
etb_metal_1300,bench_page_gap_cycles,263
etb_metal_1300,bench_power_window_end_ns,18834.7
etb_metal_1300,bench_power_window_start_ns,379.501
etb_metal_1300,bench_table_interval_cycles,7383
etb_metal_1300,bench_table_out_cycles,285
etb_metal_1300,cell_area_um2,4077.66
etb_metal_1300,core_area_um2,43464.7
etb_metal_1300,die_area_um2,44425.8
etb_metal_1300,excepted_endpoints,148
etb_metal_1300,exceptions,12
etb_metal_1300,hold_slack_ns,0.009356
etb_metal_1300,max_delays_ns,10.769
etb_metal_1300,period_ns,0.769
etb_metal_1300,power_mw,268.831
etb_metal_1300,setup_slack_ns,0.012296
etb_metal_1300,synth_cells,19300
etb_metal_1300,timed_endpoints,21080
etb_metal_1300,wire_length_um,462220
etb_spare,bench_build_canon_cycles,259
etb_spare,bench_build_cycles,7379
etb_spare,bench_build_package_merge_cycles,5004
etb_spare,bench_build_sort_cycles,1830
etb_spare,bench_build_tans_cycles,286
etb_spare,bench_page_gap_cycles,263
etb_spare,bench_power_window_end_ns,20396.4
etb_spare,bench_power_window_start_ns,405.254
etb_spare,bench_table_interval_cycles,7383
etb_spare,bench_table_out_cycles,285
etb_spare,cell_area_um2,4077.66
etb_spare,core_area_um2,43464.7
etb_spare,die_area_um2,44425.8
etb_spare,excepted_endpoints,144
etb_spare,exceptions,12
etb_spare,hold_slack_ns,0.010228
etb_spare,max_delays_ns,10.833
etb_spare,period_ns,0.833
etb_spare,power_mw,248.398
etb_spare,setup_slack_ns,0.045296
etb_spare,synth_cells,19270
etb_spare,timed_endpoints,21068
etb_spare,wire_length_um,461695
etb_spare_1300,bench_build_canon_cycles,259
etb_spare_1300,bench_build_cycles,7379
etb_spare_1300,bench_build_package_merge_cycles,5004
etb_spare_1300,bench_build_sort_cycles,1830
etb_spare_1300,bench_build_tans_cycles,286
etb_spare_1300,bench_page_gap_cycles,263
etb_spare_1300,bench_power_window_end_ns,18834.7
etb_spare_1300,bench_power_window_start_ns,379.501
etb_spare_1300,bench_table_interval_cycles,7383
etb_spare_1300,bench_table_out_cycles,285
etb_spare_1300,cell_area_um2,4077.66
etb_spare_1300,core_area_um2,43464.7
etb_spare_1300,die_area_um2,44425.8
etb_spare_1300,excepted_endpoints,144
etb_spare_1300,exceptions,12
etb_spare_1300,hold_slack_ns,0.010228
etb_spare_1300,max_delays_ns,10.769
etb_spare_1300,period_ns,0.769
etb_spare_1300,power_mw,268.821
etb_spare_1300,setup_slack_ns,0.012887
etb_spare_1300,synth_cells,19270
etb_spare_1300,timed_endpoints,21068
etb_spare_1300,wire_length_um,461695
