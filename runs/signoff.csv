name,figure,value
column-func,bench_head_to_tile7_cycles,10
column-func,bench_instructions_per_cycle,20
column-func,cell_area_um2,4377.5
column-func,core_area_um2,35888.3
column-func,die_area_um2,35888.3
column-func,excepted_endpoints,9168
column-func,exceptions,20
column-func,hold_slack_ns,0.003102
column-func,max_delays_ns,6
column-func,period_ns,1
column-func,power_mw,80.8014
column-func,setup_slack_ns,0.128313
column-func,synth_cells,15097
column-func,timed_endpoints,83946
column-func,wire_length_um,234493
column-shift,bench_head_to_tile7_cycles,10
column-shift,bench_instructions_per_cycle,20
column-shift,cell_area_um2,4377.5
column-shift,core_area_um2,35888.3
column-shift,die_area_um2,35888.3
column-shift,excepted_endpoints,9168
column-shift,exceptions,20
column-shift,hold_slack_ns,0.003102
column-shift,max_delays_ns,6
column-shift,period_ns,1
column-shift,power_mw,24.7437
column-shift,setup_slack_ns,0.128313
column-shift,synth_cells,15097
column-shift,timed_endpoints,83946
column-shift,wire_length_um,234493
column_1g2,bench_head_to_tile7_cycles,10
column_1g2,bench_instructions_per_cycle,20
column_1g2,cell_area_um2,4377.5
column_1g2,core_area_um2,35888.3
column_1g2,die_area_um2,35888.3
column_1g2,excepted_endpoints,9168
column_1g2,exceptions,20
column_1g2,hold_slack_ns,0.003102
column_1g2,max_delays_ns,5.833
column_1g2,period_ns,0.833
column_1g2,power_mw,96.53
column_1g2,setup_slack_ns,0.036463
column_1g2,synth_cells,15097
column_1g2,timed_endpoints,83946
column_1g2,wire_length_um,234493
tile-func,bench_head_to_tile7_cycles,10
tile-func,bench_instructions_per_cycle,20
tile-func,cell_area_um2,1505.36
tile-func,core_area_um2,2696.72
tile-func,die_area_um2,2696.72
tile-func,excepted_endpoints,0
tile-func,exceptions,6
tile-func,hold_slack_ns,0.008198
tile-func,period_ns,1
tile-func,power_mw,7.85755
tile-func,setup_slack_ns,0.057771
tile-func,synth_cells,7335
tile-func,timed_endpoints,19701
tile-func,wire_length_um,73987
tile-shift,bench_head_to_tile7_cycles,10
tile-shift,bench_instructions_per_cycle,20
tile-shift,cell_area_um2,1505.36
tile-shift,core_area_um2,2696.72
tile-shift,die_area_um2,2696.72
tile-shift,excepted_endpoints,0
tile-shift,exceptions,6
tile-shift,hold_slack_ns,0.008198
tile-shift,period_ns,1
tile-shift,power_mw,2.47053
tile-shift,setup_slack_ns,0.057771
tile-shift,synth_cells,7335
tile-shift,timed_endpoints,19701
tile-shift,wire_length_um,73987
tile_1g2,bench_head_to_tile7_cycles,10
tile_1g2,bench_instructions_per_cycle,20
tile_1g2,cell_area_um2,1505.36
tile_1g2,core_area_um2,2696.72
tile_1g2,die_area_um2,2696.72
tile_1g2,excepted_endpoints,0
tile_1g2,exceptions,6
tile_1g2,hold_slack_ns,0.008198
tile_1g2,period_ns,0.833
tile_1g2,power_mw,9.39071
tile_1g2,setup_slack_ns,0.034087
tile_1g2,synth_cells,7335
tile_1g2,timed_endpoints,19701
tile_1g2,wire_length_um,73987
