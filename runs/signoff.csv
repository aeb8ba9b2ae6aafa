name,figure,value
ebr_partition,bench_first_slot_cycles,11
ebr_partition,bench_objects_per_cycle,6
ebr_partition,cell_area_um2,6443.14
ebr_partition,core_area_um2,13053.1
ebr_partition,die_area_um2,13152.7
ebr_partition,excepted_endpoints,0
ebr_partition,exceptions,1
ebr_partition,hold_slack_ns,0.00189
ebr_partition,period_ns,0.943
ebr_partition,power_mw,56.8295
ebr_partition,setup_slack_ns,0.005242
ebr_partition,synth_cells,24030
ebr_partition,timed_endpoints,52042
ebr_partition,wire_length_um,251528
