# The router takes up every regular net that it finds and, on the routed
# partition, moves wires far from the patch (1,349 markers in its first pass
# over the whole partition). It therefore routes here, in a design read from
# DEF, where every net that the patch leaves alone is special wiring of the
# same shapes. The database itself keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_held.def
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

# The held wires leave few M2 tracks over the free rows, so the rerouted
# nets may also use M1, which the flow leaves to pin access.
set_routing_layers -signal M1-$::env(MAX_ROUTING_LAYER)

set drc $::env(REPORTS_DIR)/6_eco_drc.rpt
global_route -verbose
detailed_route -output_drc $drc -verbose 1 -droute_end_iter $::env(ECO_ROUTE_PASSES)

# Held wires over the new cells can leave a new pin no way out. The held
# nets that the router's markers name are added to the neighbours, which the
# next attempt routes again with the patch's nets.
if { [file size $drc] > 0 } {
  set stream [open $::env(RESULTS_DIR)/6_eco_neighbours.txt a]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read [open $drc]]] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
      puts $stream $name
    }
  }
  close $stream
  utl::error FLW 813 "the rerouted nets end with router violations, listed in 6_eco_drc.rpt"
}
write_def $::env(RESULTS_DIR)/6_eco_routed.def
