source flow/lib/scan.tcl

# the swap destroys the flops that the crossing exceptions name, and an exception left on a
# destroyed pin corrupts the timer, so the exceptions are dropped first and the SDC is read again
proc drop_path_exceptions { } {
  set endpoints {}
  foreach clock [all_clocks] {
    lappend endpoints [list -from $clock] [list -to $clock]
  }
  foreach port [all_inputs] {
    lappend endpoints [list -from $port]
  }
  foreach endpoint $endpoints {
    unset_path_exceptions -setup {*}$endpoint
    unset_path_exceptions -hold {*}$endpoint
  }
}

drop_path_exceptions
swap_scan_flops scan_en $::env(TIELO_CELL_AND_PORT)
read_sdc $::env(SDC_FILE)

write_verilog $::env(RESULTS_DIR)/1_synth.v
