name,figure,value
rdo_cluster,bench_cycles_per_block,218.5
rdo_cluster,bench_steady_from_ns,14026.2
rdo_cluster,bench_steady_to_ns,18396.2
rdo_cluster,cell_area_um2,4301.27
rdo_cluster,core_area_um2,290811
rdo_cluster,die_area_um2,293156
rdo_cluster,excepted_endpoints,1010
rdo_cluster,exceptions,12
rdo_cluster,hold_slack_ns,0.007315
rdo_cluster,ir_drop_at_peak_pct,2.30714
rdo_cluster,max_delays_ns,16.25
rdo_cluster,period_ns,1.25
rdo_cluster,power_mw,441.912
rdo_cluster,setup_slack_ns,0.144314
rdo_cluster,synth_cells,21793
rdo_cluster,timed_endpoints,28708
rdo_cluster,wire_length_um,453716
rdo_lane,bench_cycles_per_candidate,256
rdo_lane,bench_steady_from_ns,9216.2
rdo_lane,bench_steady_to_ns,16576.2
rdo_lane,cell_area_um2,11622
rdo_lane,core_area_um2,29593
rdo_lane,die_area_um2,31140.1
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.007232
rdo_lane,ir_drop_at_peak_pct,0.401984
rdo_lane,period_ns,1.25
rdo_lane,power_mw,54.1572
rdo_lane,setup_slack_ns,0.061859
rdo_lane,synth_cells,66641
rdo_lane,timed_endpoints,63184
rdo_lane,wire_length_um,372509
