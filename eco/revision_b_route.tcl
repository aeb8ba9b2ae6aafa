source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] wiring.tcl]
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set decoder [odb::dbWireDecoder]
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_wiring $net $decoder]
}

# With the partition's wires in place the router swept every net of the
# partition in each pass, stayed at about 1,170 violations after three passes
# and then stopped on a pin without access point (DRT-1231) of a net that
# the patch leaves alone. Every signal net therefore loses its wires and is
# routed again from its global route, as in the flow's own detailed route.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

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
set drc $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $drc
log_cmd detailed_route -output_drc $drc {*}$arguments -verbose 1 -drc_report_iter_step 5
write_db $::env(RESULTS_DIR)/6_eco_routed.odb

if { [file exists $drc] && [file size $drc] > 0 } {
  utl::error FLW 813 "detailed route ends with violations, listed in 6_eco_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 818 "nets left unrouted"
}

# nets whose wires differ from the start besides the patch's own, for the
# disturbance check
set own [dict create]
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/6_eco_nets.txt]]] "\n"] {
  dict set own $name 1
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict get $before $name] ne [net_wiring $net $decoder] && ![dict exists $own $name] } {
    lappend rewired $name
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_rewired.txt w]
puts -nonewline $stream [join [lsort $rewired] "\n"]
close $stream
utl::info FLW 819 "the router rewired [llength $rewired] nets besides the [dict size $own] of the patch"
