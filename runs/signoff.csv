name,figure,value
column-func,bench_head_to_tile7_cycles,10
column-func,bench_instructions_per_cycle,20
column-func,cell_area_um2,4381.01
column-func,core_area_um2,35888.3
column-func,die_area_um2,35888.3
column-func,excepted_endpoints,9172
column-func,exceptions,20
column-func,hold_slack_ns,0.002549
column-func,max_delays_ns,6
column-func,period_ns,1
column-func,power_mw,80.4815
column-func,setup_slack_ns,0.120031
column-func,synth_cells,15286
column-func,timed_endpoints,83971
column-func,wire_length_um,236293
column-shift,bench_head_to_tile7_cycles,10
column-shift,bench_instructions_per_cycle,20
column-shift,cell_area_um2,4381.01
column-shift,core_area_um2,35888.3
column-shift,die_area_um2,35888.3
column-shift,excepted_endpoints,9172
column-shift,exceptions,20
column-shift,hold_slack_ns,0.002549
column-shift,max_delays_ns,6
column-shift,period_ns,1
column-shift,power_mw,29.4099
column-shift,setup_slack_ns,0.120031
column-shift,synth_cells,15286
column-shift,timed_endpoints,83971
column-shift,wire_length_um,236293
column_1g2,bench_head_to_tile7_cycles,10
column_1g2,bench_instructions_per_cycle,20
column_1g2,cell_area_um2,4381.01
column_1g2,core_area_um2,35888.3
column_1g2,die_area_um2,35888.3
column_1g2,excepted_endpoints,9172
column_1g2,exceptions,20
column_1g2,hold_slack_ns,0.002549
column_1g2,max_delays_ns,5.833
column_1g2,period_ns,0.833
column_1g2,power_mw,95.7808
column_1g2,setup_slack_ns,0.03519
column_1g2,synth_cells,15286
column_1g2,timed_endpoints,83971
column_1g2,wire_length_um,236293
tile-func,bench_head_to_tile7_cycles,10
tile-func,bench_instructions_per_cycle,20
tile-func,cell_area_um2,1505.05
tile-func,core_area_um2,2696.72
tile-func,die_area_um2,2696.72
tile-func,excepted_endpoints,0
tile-func,exceptions,6
tile-func,hold_slack_ns,0.008548
tile-func,period_ns,1
tile-func,power_mw,7.81931
tile-func,setup_slack_ns,0.054548
tile-func,synth_cells,7332
tile-func,timed_endpoints,19701
tile-func,wire_length_um,72558
tile-shift,bench_head_to_tile7_cycles,10
tile-shift,bench_instructions_per_cycle,20
tile-shift,cell_area_um2,1505.05
tile-shift,core_area_um2,2696.72
tile-shift,die_area_um2,2696.72
tile-shift,excepted_endpoints,0
tile-shift,exceptions,6
tile-shift,hold_slack_ns,0.008548
tile-shift,period_ns,1
tile-shift,power_mw,2.83984
tile-shift,setup_slack_ns,0.054548
tile-shift,synth_cells,7332
tile-shift,timed_endpoints,19701
tile-shift,wire_length_um,72558
tile_1g2,bench_head_to_tile7_cycles,10
tile_1g2,bench_instructions_per_cycle,20
tile_1g2,cell_area_um2,1505.05
tile_1g2,core_area_um2,2696.72
tile_1g2,die_area_um2,2696.72
tile_1g2,excepted_endpoints,0
tile_1g2,exceptions,6
tile_1g2,hold_slack_ns,0.008548
tile_1g2,period_ns,0.833
tile_1g2,power_mw,9.34488
tile_1g2,setup_slack_ns,0.031048
tile_1g2,synth_cells,7332
tile_1g2,timed_endpoints,19701
tile_1g2,wire_length_um,72558
