source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at the slow corner, hold at the fast corner
puts "setup wns slow [format %.1f [sta::worst_slack -corner slow -max]] ps"
puts "setup tns slow [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
puts "hold wns fast [format %.1f [sta::worst_slack -corner fast -min]] ps"
puts "hold tns fast [format %.1f [sta::total_negative_slack -corner fast -min]] ps"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1

# endpoints within 100 ps of failing, by start and end register with the bus
# bits folded together
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set end [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]}]
  set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]}]
  set slack [get_property $path slack]
  set key "$start -> $end"
  if { ![dict exists $endpoints $key] } {
    dict set endpoints $key [list 0 $slack]
  }
  lassign [dict get $endpoints $key] count worst
  dict set endpoints $key [list [incr count] [expr { min($worst, $slack) }]]
}
puts "endpoints within 100 ps, by start and end register"
foreach {key value} [lsort -stride 2 -index {1 1} -real [dict get $endpoints]] {
  lassign $value count worst
  puts [format "%8.1f ps %6d  %s" $worst $count $key]
}

# distance from each port to its register
source flow/lib/pin_registers.tcl
report_pin_registers

# area and cells
report_design_area
set kinds {
  SDFH* "scan flops" ICG* "clock gates" TIEHI* "tie high" TIELO* "tie low" TAPCELL* "taps"
  BUF* "buffers" INV* "inverters" fakeregfile* "banks"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
set shapes [open $::env(REPORTS_DIR)/3_place_shapes.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind "logic"
  foreach {pattern name} $kinds {
    if { [string match $pattern $master] } {
      set kind $name
      break
    }
  }
  dict incr counts $kind
  set box [$inst getBBox]
  dict incr areas $kind [expr { [$box getDX] * [$box getDY] }]
  puts $shapes [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  if { $kind ne "taps" && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor] } {
    dict incr counts "flavor $flavor"
  }
}
dict for {kind count} $counts {
  if { [dict exists $areas $kind] } {
    puts [format "%8d %10.1f um2  %s" $count [expr { double([dict get $areas $kind]) / $dbu / $dbu }] $kind]
  } else {
    puts [format "%8d  %s" $count $kind]
  }
}

# utilization over the core, also without taps and scan input ties
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set placed [tcl::mathop::+ {*}[dict values $areas]]
set ties [expr { [dict get $areas "tie low"] }]
puts [format "utilization %.2f%%, %.2f%% without taps and tie-low cells" \
  [expr { 100 * $placed / $core_area }] \
  [expr { 100 * ($placed - [dict get $areas taps] - $ties) / $core_area }]]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $shapes [join [list "free rows" [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $shapes [join [list "pins" [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }
}
set die [$block getDieArea]
puts $shapes [join [list "die" [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
close $shapes
