# Nets whose pins a faster flavour leaves within the margin of the slew limit (flow/ebr_top/slew_eco.tcl)
# lose their wires and are routed again with double width and spacing, the other wires kept. The
# result is read again in a session of its own (flow/ebr_top/slew_check.tcl).
set reroute $::env(RESULTS_DIR)/6_reroute_nets.txt
if { ![file exists $reroute] } {
  utl::error FLW 871 "the slew analysis wrote no list of nets to route again ($reroute)"
}
set stream [open $reroute]
set names [split [string trim [read $stream]] "\n"]
close $stream
if { [llength $names] == 0 } {
  utl::info FLW 872 "no net to route again"
  return
}

set block [ord::get_db_block]
# M4 and M5 keep their width, since wider wires there broke their rectangle-only rule at the
# jogs (run 020)
create_ndr -name slew_wide -width {M3 *2 M6:M7 *2} -spacing {M3 *2 M6:M7 *2}

# the router takes the routed top again with its fill cells out, as after its own run, and the
# final stage's session has no FILL_CELLS, so the fill goes back by the masters taken out
set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    set fill_name [[$inst getMaster] getName]
    if { $fill_name ni $fill_masters } {
      lappend fill_masters $fill_name
    }
  }
}
# the cells that the trim made SLVT need fill of their own flavour beside them
foreach fill_name $fill_masters {
  regsub {_ASAP7_75t_[A-Z]+$} $fill_name _ASAP7_75t_SL slvt_name
  if { $slvt_name ni $fill_masters && [[ord::get_db] findMaster $slvt_name] ne "NULL" } {
    lappend fill_masters $slvt_name
  }
}
remove_fillers

# each net is reconnected at one load, so that the incremental global route takes it again
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 873 "no net $name to route again"
  }
  assign_ndr -ndr slew_wide -net $name
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  $net setDoNotTouch $held
  utl::info FLW 874 "$name routed again with wires of double width and spacing"
}
global_route -end_incremental

# the flow's detailed route
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(REPORTS_DIR)/6_reroute_drc.rpt
file delete $drc
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $drc {*}$arguments -verbose 1
if { [file exists $drc] && [file size $drc] > 0 } {
  utl::error FLW 875 "detailed route of the nets routed again ends with violations, listed in $drc"
}
if { ![design_is_routed] } {
  utl::error FLW 876 "nets left unrouted after the nets were routed again"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_reroute_antennas.log
filler_placement $fill_masters
check_placement
global_connect

set checked $::env(RESULTS_DIR)/6_1_rerouted.odb
write_db $checked
set log $::env(LOG_DIR)/6_slew_check.log
if { [catch { exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/ebr_top/slew_check.tcl >& $log } error] } {
  utl::error FLW 877 "the slew check of the nets routed again failed, see $log: $error"
}
utl::info FLW 878 "[llength $names] nets routed again, and no data pin is within the margin of the slew limit at SS"
