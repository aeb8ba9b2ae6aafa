# the routed top after its nets were routed again (flow/ebr_top/reroute_eco.tcl), extracted and
# read for slews within the margin of the limit at SS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_rerouted.odb 6_1_fill.sdc
source flow/lib/flavour_eco.tcl
set_propagated_clock [all_clocks]
flavour_eco_parasitics 6_slew_check

set_max_transition 310 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set text [sta::redirect_string_end]
set left [regexp -all -line {\(VIOLATED\)$} $text]
if { $left > 0 } {
  puts $text
  utl::error FLW 879 "$left pins within 10 ps of the 320 ps slew limit at SS after the nets were routed again"
}
foreach {corner side} {slow max fast min} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $side] 0]
  utl::info FLW 880 [format "after the nets were routed again: worst %s slack at %s %.1f ps" $side $corner [get_property $path slack]]
}
