name,figure,value
column-func,bench_head_to_tile7_cycles,10
column-func,bench_instructions_per_cycle,20
column-func,cell_area_um2,4412.2
column-func,core_area_um2,35888.3
column-func,die_area_um2,35888.3
column-func,excepted_endpoints,9272
column-func,exceptions,20
column-func,hold_slack_ns,0.008768
column-func,max_delays_ns,6
column-func,period_ns,1
column-func,power_mw,81.1336
column-func,setup_slack_ns,0.061494
column-func,synth_cells,15095
column-func,timed_endpoints,83998
column-func,wire_length_um,240833
column-shift,bench_head_to_tile7_cycles,10
column-shift,bench_instructions_per_cycle,20
column-shift,cell_area_um2,4412.2
column-shift,core_area_um2,35888.3
column-shift,die_area_um2,35888.3
column-shift,excepted_endpoints,9272
column-shift,exceptions,20
column-shift,hold_slack_ns,0.008768
column-shift,max_delays_ns,6
column-shift,period_ns,1
column-shift,power_mw,24.6445
column-shift,setup_slack_ns,0.061494
column-shift,synth_cells,15095
column-shift,timed_endpoints,83998
column-shift,wire_length_um,240833
tile-func,bench_head_to_tile7_cycles,10
tile-func,bench_instructions_per_cycle,20
tile-func,cell_area_um2,1505.66
tile-func,core_area_um2,2696.72
tile-func,die_area_um2,2696.72
tile-func,excepted_endpoints,0
tile-func,exceptions,6
tile-func,hold_slack_ns,0.007774
tile-func,period_ns,1
tile-func,power_mw,7.8975
tile-func,setup_slack_ns,0.057934
tile-func,synth_cells,7369
tile-func,timed_endpoints,19701
tile-func,wire_length_um,74400.9
tile-shift,bench_head_to_tile7_cycles,10
tile-shift,bench_instructions_per_cycle,20
tile-shift,cell_area_um2,1505.66
tile-shift,core_area_um2,2696.72
tile-shift,die_area_um2,2696.72
tile-shift,excepted_endpoints,0
tile-shift,exceptions,6
tile-shift,hold_slack_ns,0.007774
tile-shift,period_ns,1
tile-shift,power_mw,2.44559
tile-shift,setup_slack_ns,0.057934
tile-shift,synth_cells,7369
tile-shift,timed_endpoints,19701
tile-shift,wire_length_um,74400.9
