name,figure,value
rpe,bench_grid_pass_cycles,132152
rpe,bench_lanes,2
rpe,cell_area_um2,11929
rpe,core_area_um2,64044.8
rpe,die_area_um2,66840.4
rpe,excepted_endpoints,184
rpe,exceptions,10
rpe,grid_pass_overhead_cycles,1080
rpe,hold_slack_ns,0.003546
rpe,max_delays_ns,1
rpe,period_ns,1
rpe,power_mw,86.2617
rpe,setup_slack_ns,0.040409
rpe,synth_cells,93624
rpe,timed_endpoints,45632
rpe,wire_length_um,582569
rpe_1_3,bench_grid_pass_cycles,132152
rpe_1_3,bench_lanes,2
rpe_1_3,cell_area_um2,12020
rpe_1_3,core_area_um2,64044.8
rpe_1_3,die_area_um2,66840.4
rpe_1_3,excepted_endpoints,184
rpe_1_3,exceptions,10
rpe_1_3,grid_pass_overhead_cycles,1080
rpe_1_3,hold_slack_ns,0.00363
rpe_1_3,max_delays_ns,1
rpe_1_3,period_ns,1
rpe_1_3,power_mw,86.3105
rpe_1_3,setup_slack_ns,0.03996
rpe_1_3,synth_cells,93046
rpe_1_3,timed_endpoints,45834
rpe_1_3,wire_length_um,588758
rpe_2_1,bench_grid_pass_cycles,132152
rpe_2_1,bench_lanes,2
rpe_2_1,cell_area_um2,11917.2
rpe_2_1,core_area_um2,50991.4
rpe_2_1,die_area_um2,53015.3
rpe_2_1,excepted_endpoints,184
rpe_2_1,exceptions,10
rpe_2_1,grid_pass_overhead_cycles,1080
rpe_2_1,hold_slack_ns,0.007204
rpe_2_1,max_delays_ns,1
rpe_2_1,period_ns,1
rpe_2_1,power_mw,86.3443
rpe_2_1,setup_slack_ns,0.023695
rpe_2_1,synth_cells,93046
rpe_2_1,timed_endpoints,45794
rpe_2_1,wire_length_um,598896
rpe_3_1,bench_grid_pass_cycles,132153
rpe_3_1,bench_lanes,2
rpe_3_1,cell_area_um2,12101.2
rpe_3_1,core_area_um2,64044.8
rpe_3_1,die_area_um2,66840.4
rpe_3_1,excepted_endpoints,184
rpe_3_1,exceptions,10
rpe_3_1,grid_pass_overhead_cycles,1081
rpe_3_1,hold_slack_ns,0.000717
rpe_3_1,max_delays_ns,0.909
rpe_3_1,period_ns,0.909
rpe_3_1,power_mw,95.1877
rpe_3_1,setup_slack_ns,0.011076
rpe_3_1,synth_cells,87891
rpe_3_1,timed_endpoints,49418
rpe_3_1,wire_length_um,548405
rpe_compact,bench_grid_pass_cycles,132152
rpe_compact,bench_lanes,2
rpe_compact,cell_area_um2,11917.2
rpe_compact,core_area_um2,50991.4
rpe_compact,die_area_um2,53015.3
rpe_compact,excepted_endpoints,184
rpe_compact,exceptions,10
rpe_compact,grid_pass_overhead_cycles,1080
rpe_compact,hold_slack_ns,0.00719
rpe_compact,max_delays_ns,1
rpe_compact,period_ns,1
rpe_compact,power_mw,86.3418
rpe_compact,setup_slack_ns,0.023698
rpe_compact,synth_cells,92687
rpe_compact,timed_endpoints,45794
rpe_compact,wire_length_um,598661
rpe_eco,bench_grid_pass_cycles,132152
rpe_eco,bench_lanes,2
rpe_eco,cell_area_um2,12020
rpe_eco,core_area_um2,64044.8
rpe_eco,die_area_um2,66840.4
rpe_eco,excepted_endpoints,184
rpe_eco,exceptions,10
rpe_eco,grid_pass_overhead_cycles,1080
rpe_eco,hold_slack_ns,0.00363
rpe_eco,max_delays_ns,1
rpe_eco,period_ns,1
rpe_eco,power_mw,86.3076
rpe_eco,setup_slack_ns,0.040553
rpe_eco,synth_cells,93087
rpe_eco,timed_endpoints,45832
rpe_eco,wire_length_um,587676
rpe_fast,bench_grid_pass_cycles,132153
rpe_fast,bench_lanes,2
rpe_fast,cell_area_um2,12101.1
rpe_fast,core_area_um2,64044.8
rpe_fast,die_area_um2,66840.4
rpe_fast,excepted_endpoints,184
rpe_fast,exceptions,10
rpe_fast,grid_pass_overhead_cycles,1081
rpe_fast,hold_slack_ns,0.000505
rpe_fast,max_delays_ns,0.909
rpe_fast,period_ns,0.909
rpe_fast,power_mw,95.1513
rpe_fast,setup_slack_ns,0.011343
rpe_fast,synth_cells,87982
rpe_fast,timed_endpoints,49418
rpe_fast,wire_length_um,546661
rpe_metal,bench_grid_pass_cycles,132152
rpe_metal,bench_lanes,2
rpe_metal,cell_area_um2,12020
rpe_metal,core_area_um2,64044.8
rpe_metal,die_area_um2,66840.4
rpe_metal,excepted_endpoints,184
rpe_metal,exceptions,10
rpe_metal,grid_pass_overhead_cycles,1080
rpe_metal,hold_slack_ns,0.00363
rpe_metal,max_delays_ns,1
rpe_metal,period_ns,1
rpe_metal,power_mw,86.308
rpe_metal,setup_slack_ns,0.040553
rpe_metal,synth_cells,92687
rpe_metal,timed_endpoints,45834
rpe_metal,wire_length_um,587865
