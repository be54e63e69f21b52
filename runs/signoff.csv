name,figure,value
rdo_lane,bench_cycles_per_candidate,256
rdo_lane,bench_steady_from_ns,9171.2
rdo_lane,bench_steady_to_ns,16531.2
rdo_lane,cell_area_um2,13110.5
rdo_lane,core_area_um2,32234.6
rdo_lane,die_area_um2,33847.1
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.006341
rdo_lane,ir_drop_at_peak_pct,0.589484
rdo_lane,period_ns,1.25
rdo_lane,power_mw,56.112
rdo_lane,setup_slack_ns,0.043946
rdo_lane,synth_cells,75523
rdo_lane,timed_endpoints,69454
rdo_lane,wire_length_um,412196
