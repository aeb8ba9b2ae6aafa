source flow/lib/clock_tree.tcl

# Repair on the routed top with extracted wires. In run 008 the routed wires took 17 pins over
# the slew limit and one input register 5.3 ps under its hold limit, although repair on the
# global routes had met both.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_timing_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Extracted wires need less margin than estimated ones, and 5% and 5 ps are kept for the
# difference between this extraction and sign-off's. Hold repair may use the kit's hold buffers.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_buffers

# only new and resized cells may move
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# wires of every net whose pins were added, resized or moved are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 790 "route ECO: $changed cells added or changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_timing_corners "routed, after the ECO"
report_check_types -max_slew -max_capacitance -violators
