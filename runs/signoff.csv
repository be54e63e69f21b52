name,figure,value
rdo_cluster,bench_cycles_per_block,218.5
rdo_cluster,bench_steady_from_ns,14026.2
rdo_cluster,bench_steady_to_ns,18396.2
rdo_cluster,cell_area_um2,4370.18
rdo_cluster,core_area_um2,290811
rdo_cluster,die_area_um2,293156
rdo_cluster,excepted_endpoints,1010
rdo_cluster,exceptions,12
rdo_cluster,hold_slack_ns,0.007104
rdo_cluster,ir_drop_at_peak_pct,2.30159
rdo_cluster,max_delays_ns,16.25
rdo_cluster,period_ns,1.25
rdo_cluster,power_mw,441.035
rdo_cluster,setup_slack_ns,0.153648
rdo_cluster,synth_cells,21793
rdo_cluster,timed_endpoints,28708
rdo_cluster,wire_length_um,454239
rdo_cluster_eco,bench_cycles_per_block,218.5
rdo_cluster_eco,bench_steady_from_ns,14026.2
rdo_cluster_eco,bench_steady_to_ns,18396.2
rdo_cluster_eco,cell_area_um2,4370.18
rdo_cluster_eco,core_area_um2,290811
rdo_cluster_eco,die_area_um2,293156
rdo_cluster_eco,excepted_endpoints,1012
rdo_cluster_eco,exceptions,12
rdo_cluster_eco,hold_slack_ns,0.007088
rdo_cluster_eco,ir_drop_at_peak_pct,2.30159
rdo_cluster_eco,max_delays_ns,16.25
rdo_cluster_eco,period_ns,1.25
rdo_cluster_eco,power_mw,441.038
rdo_cluster_eco,revision_nets_rerouted,141
rdo_cluster_eco,setup_slack_ns,0.091485
rdo_cluster_eco,synth_cells,21791
rdo_cluster_eco,timed_endpoints,28710
rdo_cluster_eco,wire_length_um,458764
rdo_lane,bench_cycles_per_candidate,256
rdo_lane,bench_steady_from_ns,9216.2
rdo_lane,bench_steady_to_ns,16576.2
rdo_lane,cell_area_um2,11677.5
rdo_lane,core_area_um2,29593
rdo_lane,die_area_um2,31140.1
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.00683
rdo_lane,ir_drop_at_peak_pct,0.436706
rdo_lane,period_ns,1.25
rdo_lane,power_mw,54.0216
rdo_lane,setup_slack_ns,0.054813
rdo_lane,synth_cells,66641
rdo_lane,timed_endpoints,63184
rdo_lane,wire_length_um,373232
