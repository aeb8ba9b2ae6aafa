source flow/lib/clock_tree.tcl
source flow/lib/scan_chains.tcl
source flow/lib/fanout_tree.tcl

# banks on the register tree, and supplies of the tree's buffers
hang_bank_clocks $::bank_clock_pins BUFx12_ASAP7_75t_L
global_connect

# scan hops inside one clock leaf
order_scan_chains_by_leaf

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again. The
# scan enable is free from here on, so that its net gets a fanout tree and
# hold repair, while the functional constraints hold it low. Freed at
# placement, its 10,056 loads got a chain of 36 slew buffers in series.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_timing_corners "after the tree"

# The scan enable's 10,176 loads get a tree planned by location: 512 BUFx3 of
# at most 24 loads each, 32 BUFx6f and 2 BUFx12. Grown by repair_design with
# a fanout limit of 24, it took 1,282 buffers (179.7 um2, run 017); in run 005,
# one buffer had driven 85 SE pins to a 387.5 ps edge once routed.
plan_fanout_tree [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] scan_enable_tree \
  {{24 BUFx3_ASAP7_75t_R} {16 BUFx6f_ASAP7_75t_R} {16 BUFx12_ASAP7_75t_R}}
estimate_parasitics -placement

# Electrical repair ahead of timing repair. The flow's SLEW_MARGIN and
# CAP_MARGIN keep the estimated edges a fifth inside the limits, here and again
# at global route. No fanout limit is set, as in the constraints.
repair_design_helper
detailed_placement
global_connect

repair_timing_helper -setup
detailed_placement
global_connect

# Hold repair may use the kit's hold buffers, which the flow's don't-use list
# bars everywhere else. The bank inputs keep 4 ps of hold margin more than the
# rest, since their paths lost 8 ps from these estimates to the routed
# partition in run 007.
set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set bank_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_128x64"] -filter "name == wclk || name == rclk"]
unset_dont_use $hold_buffers
set_clock_uncertainty -hold 12 $bank_clock_pins
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_buffers
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_tree
report_timing_corners "after repair"
report_scan_hops
