source flow/lib/clock_tree.tcl

# Repair on the routed top with extracted wires. In run 008 the routed wires took 17 pins over
# the slew limit and one input register 5.3 ps under its hold limit, although repair on the
# global routes had met both. Setup repair is left out, since on the routed top it stopped on a
# pin without global route (GRT-0703).
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# The extraction is written out and read back for each corner, since the timer does not take
# extract_parasitics alone (its wires read 1 to 3 fF between tree buffers 50 um apart). Nets
# that repair adds or changes get placement estimates.
proc read_extracted_wires { } {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
global_route -start_incremental
read_extracted_wires
report_timing_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Extracted wires need less margin than estimated ones, and 5% and 5 ps are kept for the
# difference between this extraction and sign-off's. Hold repair may use the kit's hold buffers.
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

read_extracted_wires
report_timing_corners "routed, after the ECO"
report_check_types -max_slew -max_capacitance -violators
