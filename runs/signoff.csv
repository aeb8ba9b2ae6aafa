name,figure,value
ebr_partition,bench_first_slot_cycles,11
ebr_partition,bench_objects_per_cycle,6
ebr_partition,cell_area_um2,5417.11
ebr_partition,core_area_um2,13053.1
ebr_partition,die_area_um2,13152.7
ebr_partition,excepted_endpoints,0
ebr_partition,exceptions,1
ebr_partition,hold_slack_ns,0.002309
ebr_partition,period_ns,0.943
ebr_partition,power_mw,56.0274
ebr_partition,setup_slack_ns,0.046912
ebr_partition,synth_cells,24030
ebr_partition,timed_endpoints,52042
ebr_partition,wire_length_um,253281
ebr_partition_b,bench_first_slot_cycles,11
ebr_partition_b,bench_objects_per_cycle,6
ebr_partition_b,cell_area_um2,5431.37
ebr_partition_b,core_area_um2,13053.1
ebr_partition_b,die_area_um2,13152.7
ebr_partition_b,excepted_endpoints,0
ebr_partition_b,exceptions,1
ebr_partition_b,hold_slack_ns,0.00417
ebr_partition_b,period_ns,0.943
ebr_partition_b,power_mw,56.0495
ebr_partition_b,setup_slack_ns,0.048244
ebr_partition_b,synth_cells,24101
ebr_partition_b,timed_endpoints,52072
ebr_partition_b,wire_length_um,253849
ebr_top,bench_first_slot_cycles,11
ebr_top,bench_objects_per_cycle,6
ebr_top,cell_area_um2,3889.96
ebr_top,core_area_um2,141171
ebr_top,die_area_um2,142899
ebr_top,excepted_endpoints,1592
ebr_top,exceptions,30
ebr_top,hold_slack_ns,0.00341
ebr_top,max_delays_ns,1.556
ebr_top,period_ns,0.943
ebr_top,power_mw,272.559
ebr_top,setup_slack_ns,0.032293
ebr_top,synth_cells,21699
ebr_top,timed_endpoints,27475
ebr_top,wire_length_um,491872
ebr_top_b,bench_first_slot_cycles,11
ebr_top_b,bench_objects_per_cycle,6
ebr_top_b,cell_area_um2,3889.96
ebr_top_b,core_area_um2,141171
ebr_top_b,die_area_um2,142899
ebr_top_b,excepted_endpoints,1592
ebr_top_b,exceptions,30
ebr_top_b,hold_slack_ns,0.00341
ebr_top_b,max_delays_ns,1.556
ebr_top_b,period_ns,0.943
ebr_top_b,power_mw,272.648
ebr_top_b,setup_slack_ns,0.032838
ebr_top_b,synth_cells,21699
ebr_top_b,timed_endpoints,27475
ebr_top_b,wire_length_um,491872
