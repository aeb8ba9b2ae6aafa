# The views are written one corner a session, since with several corners
# loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read without it
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# the model takes source latency into its arcs
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
