name,figure,value
fde,bench_block_cycles,2560
fde,bench_lanes,1
fde,bench_pilot_weights_cycles,2660
fde,cell_area_um2,18307.3
fde,core_area_um2,67047
fde,die_area_um2,69349
fde,excepted_endpoints,32
fde,exceptions,6
fde,hold_slack_ns,0.006292
fde,lane_block_cycles,2560
fde,max_delays_ns,0.714
fde,period_ns,0.714
fde,pilot_weights_over_cycles,-2460
fde,power_mw,189.559
fde,setup_slack_ns,0.01935
fde,synth_cells,119711
fde,timed_endpoints,91912
fde,wire_length_um,929630
fde_eco,bench_block_cycles,2560
fde_eco,bench_lanes,1
fde_eco,bench_pilot_weights_cycles,2660
fde_eco,cell_area_um2,18311.8
fde_eco,core_area_um2,67047
fde_eco,die_area_um2,69349
fde_eco,eco_touched_pct,0.0684086
fde_eco,excepted_endpoints,32
fde_eco,exceptions,6
fde_eco,hold_slack_ns,0.007945
fde_eco,lane_block_cycles,2560
fde_eco,max_delays_ns,0.714
fde_eco,period_ns,0.714
fde_eco,pilot_weights_over_cycles,-2460
fde_eco,power_mw,189.933
fde_eco,setup_slack_ns,0.016009
fde_eco,synth_cells,119711
fde_eco,timed_endpoints,91912
fde_eco,wire_length_um,929695
