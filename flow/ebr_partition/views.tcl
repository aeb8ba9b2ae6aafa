# The views are written one corner a session, since with several corners
# loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# the routed partition by default; CI takes early views of the placed one
set stage 6_final
if { [info exists ::env(VIEWS_STAGE)] } {
  set stage $::env(VIEWS_STAGE)
}
set views $::env(RESULTS_DIR)
if { [info exists ::env(VIEWS_DIR)] } {
  set views $::env(VIEWS_DIR)
  file mkdir $views
}
read_db $::env(RESULTS_DIR)/$stage.odb
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read without it
set ::timing_views 1
set ::clock_tree_built 1
if { [info exists ::env(VIEWS_SDC)] } {
  read_sdc $::env(VIEWS_SDC)
} else {
  read_sdc $::env(PARTITION_SDC)
}

# the functional constraints hold scan_en low, and the views keep its arcs
# for the shift mode of the level above
unset_case_analysis [get_ports scan_en]

# the model takes source latency into its arcs
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
