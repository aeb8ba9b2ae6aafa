source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
