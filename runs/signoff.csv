name,figure,value
column-func,bench_head_to_tile7_cycles,10
column-func,bench_instructions_per_cycle,20
column-func,cell_area_um2,4657.61
column-func,core_area_um2,36396.6
column-func,die_area_um2,36396.6
column-func,excepted_endpoints,9400
column-func,exceptions,20
column-func,hold_slack_ns,0.007773
column-func,max_delays_ns,6
column-func,period_ns,1
column-func,power_mw,82.952
column-func,setup_slack_ns,0.072073
column-func,synth_cells,15092
column-func,timed_endpoints,84038
column-func,wire_length_um,241277
column-shift,bench_head_to_tile7_cycles,10
column-shift,bench_instructions_per_cycle,20
column-shift,cell_area_um2,4657.61
column-shift,core_area_um2,36396.6
column-shift,die_area_um2,36396.6
column-shift,excepted_endpoints,9400
column-shift,exceptions,20
column-shift,hold_slack_ns,0.007773
column-shift,max_delays_ns,6
column-shift,period_ns,1
column-shift,power_mw,25.3005
column-shift,setup_slack_ns,0.072073
column-shift,synth_cells,15092
column-shift,timed_endpoints,84038
column-shift,wire_length_um,241277
tile-func,bench_head_to_tile7_cycles,10
tile-func,bench_instructions_per_cycle,20
tile-func,cell_area_um2,1549.66
tile-func,core_area_um2,2776.62
tile-func,die_area_um2,2776.62
tile-func,excepted_endpoints,0
tile-func,exceptions,6
tile-func,hold_slack_ns,0.00773
tile-func,period_ns,1
tile-func,power_mw,7.94243
tile-func,setup_slack_ns,0.033386
tile-func,synth_cells,7369
tile-func,timed_endpoints,19701
tile-func,wire_length_um,75198.1
tile-shift,bench_head_to_tile7_cycles,10
tile-shift,bench_instructions_per_cycle,20
tile-shift,cell_area_um2,1549.66
tile-shift,core_area_um2,2776.62
tile-shift,die_area_um2,2776.62
tile-shift,excepted_endpoints,0
tile-shift,exceptions,6
tile-shift,hold_slack_ns,0.00773
tile-shift,period_ns,1
tile-shift,power_mw,2.4848
tile-shift,setup_slack_ns,0.033386
tile-shift,synth_cells,7369
tile-shift,timed_endpoints,19701
tile-shift,wire_length_um,75198.1
