source flow/lib/clock_tree.tcl

# Clock arrival at the top's registers and at each partition's clock pin, with the insertion
# that the partition's view adds inside it, late at the slow corner.
proc report_top_clock_tree { } {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if { $cell eq "ebr_partition" || [string match fakeregfile* $cell] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path ne "NULL" } {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  puts [format "top registers (slow, late): %d pins, %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
  foreach pin [get_pins u_part*/clk_core] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    puts [format "%s (slow, late): %.1f ps" [get_full_name $pin] [sta::time_sta_ui [$path arrival]]]
  }
}

# muon memories on the register tree, and supplies of the tree's buffers
hang_bank_clocks $::memory_clock_pins BUFx12_ASAP7_75t_L
global_connect

# Port budgets count from the mean clock arrival at the registers, which is known only once the
# tree stands, so the constraints are read again. The scan enable is freed again, since shift
# paths need hold repair and the functional constraints hold it low.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock_tree
report_timing_corners "after the tree"

set_max_fanout 24 [current_design]
repair_design_helper
detailed_placement
global_connect

repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_top_clock_tree
report_timing_corners "after repair"
