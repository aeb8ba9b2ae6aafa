source flow/lib/clock_tree.tcl

# banks on the register tree, and supplies of the tree's buffers
hang_bank_clocks $::bank_clock_pins BUFx12_ASAP7_75t_L
global_connect

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_timing_corners "after the tree"

# Electrical repair ahead of timing repair. In run 005 one scan-enable buffer
# drove 85 SE pins, and the routed wires took its slowest edge to 387.5 ps
# against the 320 ps limit, although repair on estimated wires had met it.
# Fanout is held to 24 here (the constraints set no fanout limit), and the
# flow's SLEW_MARGIN and CAP_MARGIN keep the estimated edges a fifth inside the
# limits, here and again at global route.
set_max_fanout 24 [current_design]
repair_design_helper
detailed_placement
global_connect

# Most scan hops read 0 to 10 ps of hold slack, so the hold margin alone asks
# for a buffer on most of the 10,056 chain inputs, more than the default cap
# of a fifth of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_tree
report_timing_corners "after repair"
