# Hold repair on the routed partition, ahead of its final report. Each endpoint whose hold
# slack at FF on the extracted wires is under the margin gets a hold buffer at its pin; the
# buffers are legalized with every other cell locked, only their nets are routed again, and
# the result is extracted and timed once more. Run 015's routed partition left one scan hop
# at -2.2 ps at FF after the tree stage's repair had met it with 6 ps to spare.

set hold_eco_margin 2.0
set hold_eco_buffer HB1xp67_ASAP7_75t_R
set block [ord::get_db_block]

proc hold_eco_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc hold_eco_endpoints { margin } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $endpoints
}

set_propagated_clock [all_clocks]
hold_eco_parasitics 6_hold_eco_before
set endpoints [hold_eco_endpoints $hold_eco_margin]
utl::info FLW 825 "[llength $endpoints] endpoints under $hold_eco_margin ps of hold slack at FF"
if { [llength $endpoints] == 0 } {
  return
}

# The final stage's environment leaves FILL_CELLS out, so the fillers go back as the masters
# that the fill step placed.
set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
if { [llength $fill_masters] == 0 } {
  utl::error FLW 831 "no filler cells in the routed partition"
}
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set count 0
foreach endpoint $endpoints {
  lassign $endpoint name slack
  set pin [get_pins $name]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set buffer hold_eco_$count
  insert_buffer -buffer_cell $hold_eco_buffer -load_pins [list $pin] -buffer_name $buffer \
    -net_name hold_eco_net_$count
  lappend touched $old_net [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 826 [format "%s: %.1f ps at FF, %s inserted" $name $slack $buffer]
  incr count
}

# only the new buffers move
dict for {name status} $before {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# the detailed route of the partition's own flow
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(REPORTS_DIR)/6_hold_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc {*}$arguments -verbose 1
if { [file exists $drc] && [file size $drc] > 0 } {
  utl::error FLW 827 "the hold buffers' detailed route ends with violations, listed in 6_hold_eco_drc.rpt"
}
if { ![design_is_routed] } {
  utl::error FLW 828 "nets left unrouted after the hold buffers' route"
}

filler_placement $fill_masters
global_connect

hold_eco_parasitics 6_hold_eco_after
set left [hold_eco_endpoints 0.0]
if { [llength $left] > 0 } {
  utl::error FLW 829 "hold still misses at FF after the hold buffers: $left"
}
utl::info FLW 830 "$count hold buffers inserted and routed; hold at FF passes on the extracted wires"
