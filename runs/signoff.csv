name,figure,value
fde,bench_block_cycles,2560
fde,bench_lanes,1
fde,bench_pilot_weights_cycles,2660
fde,cell_area_um2,18237.4
fde,core_area_um2,67047
fde,die_area_um2,69349
fde,excepted_endpoints,32
fde,exceptions,6
fde,hold_slack_ns,0.005499
fde,lane_block_cycles,2560
fde,max_delays_ns,0.714
fde,period_ns,0.714
fde,pilot_weights_over_cycles,-2460
fde,power_mw,189.231
fde,setup_slack_ns,0.015707
fde,synth_cells,119711
fde,timed_endpoints,91912
fde,wire_length_um,930510
