name,figure,value
rdo_cluster,bench_cycles_per_block,220.6
rdo_cluster,bench_steady_from_ns,13885
rdo_cluster,bench_steady_to_ns,18296.2
rdo_cluster,cell_area_um2,4316.09
rdo_cluster,core_area_um2,314206
rdo_cluster,die_area_um2,316645
rdo_cluster,excepted_endpoints,1010
rdo_cluster,exceptions,12
rdo_cluster,hold_slack_ns,0.006832
rdo_cluster,ir_drop_at_peak_pct,2.15556
rdo_cluster,max_delays_ns,16.25
rdo_cluster,period_ns,1.25
rdo_cluster,power_mw,456.171
rdo_cluster,setup_slack_ns,0.141848
rdo_cluster,synth_cells,21793
rdo_cluster,timed_endpoints,28708
rdo_cluster,wire_length_um,465324
rdo_lane,bench_cycles_per_candidate,256
rdo_lane,bench_steady_from_ns,9171.2
rdo_lane,bench_steady_to_ns,16531.2
rdo_lane,cell_area_um2,13036.3
rdo_lane,core_area_um2,32234.6
rdo_lane,die_area_um2,33847.1
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.00689
rdo_lane,ir_drop_at_peak_pct,0.370238
rdo_lane,period_ns,1.25
rdo_lane,power_mw,55.9252
rdo_lane,setup_slack_ns,0.045345
rdo_lane,synth_cells,75523
rdo_lane,timed_endpoints,69454
rdo_lane,wire_length_um,408954
