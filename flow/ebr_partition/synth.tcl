source flow/lib/scan.tcl

# the floorplan gives every load of the primary flavor's tie cells a tie of its
# own, so the scan input ties take the other flavor and stay shared
swap_scan_flops scan_en {TIELOx1_ASAP7_75t_R L}

write_verilog $::env(RESULTS_DIR)/1_synth.v
