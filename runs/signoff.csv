name,figure,value
rdo_cluster,bench_cycles_per_block,224
rdo_cluster,bench_steady_from_ns,17788.8
rdo_cluster,bench_steady_to_ns,44423.8
rdo_cluster,cell_area_um2,4392.72
rdo_cluster,core_area_um2,290811
rdo_cluster,die_area_um2,293156
rdo_cluster,excepted_endpoints,1014
rdo_cluster,exceptions,12
rdo_cluster,hold_slack_ns,0.006754
rdo_cluster,ir_drop_at_peak_pct,1.52758
rdo_cluster,max_delays_ns,16.25
rdo_cluster,period_ns,1.25
rdo_cluster,power_mw,295.519
rdo_cluster,setup_slack_ns,0.118858
rdo_cluster,synth_cells,21791
rdo_cluster,timed_endpoints,28713
rdo_cluster,wire_length_um,423810
rdo_lane,bench_cycles_per_candidate,256
rdo_lane,bench_steady_from_ns,9216.2
rdo_lane,bench_steady_to_ns,15296.2
rdo_lane,cell_area_um2,11631
rdo_lane,core_area_um2,29593
rdo_lane,die_area_um2,31140.1
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.006776
rdo_lane,ir_drop_at_peak_pct,0.483532
rdo_lane,period_ns,1.25
rdo_lane,power_mw,35.8116
rdo_lane,setup_slack_ns,0.042276
rdo_lane,synth_cells,67092
rdo_lane,timed_endpoints,63206
rdo_lane,wire_length_um,364804
