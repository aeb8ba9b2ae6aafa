# Threshold-flavour repair on a routed database, ahead of its final report. The analysis runs
# in an openroad session of its own, which extracts the wires, times them and writes the cells
# to swap; this session only swaps them. Extraction drops the router's patches from the
# database that it runs in, and the final report writes the database after this hook: a first
# version that extracted here lost every patch of run 015's partition (15,076 M2 minimum-area
# markers at sign-off). A flavour has the same footprint and pins as the cell it replaces, so
# no cell moves and no wire changes.
proc flavour_eco { analysis } {
  set swaps $::env(RESULTS_DIR)/6_flavour_swaps.txt
  file delete $swaps
  set ::env(FLAVOUR_SWAPS) $swaps
  set log $::env(LOG_DIR)/6_flavour_analysis.log
  if { [catch { exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $analysis >& $log } error] } {
    utl::error FLW 839 "the flavour analysis $analysis failed, see $log: $error"
  }
  if { ![file exists $swaps] } {
    utl::error FLW 840 "the flavour analysis $analysis wrote no list of swaps, see $log"
  }
  set stream [open $swaps]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set block [ord::get_db_block]
  set count 0
  foreach line $lines {
    if { $line eq "" } {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 841 "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  utl::info FLW 842 "$count cells swapped to the flavours that $analysis chose"
}

# In the analysis session: the wires extracted and read for each corner on its own, since one
# parasitics file read for both corners left fast-corner hold a few ps off.
proc flavour_eco_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# In the analysis session: the swapped cells, for the final report's session
proc flavour_eco_write { insts } {
  set stream [open $::env(FLAVOUR_SWAPS) w]
  foreach inst $insts {
    puts $stream [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $stream
}
