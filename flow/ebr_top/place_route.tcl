source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/ebr_top/geometry.tcl
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# utilization of the L: placed cells and macros, partitions at their outline, over the core
# less the notch
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set notch_area [expr { ([um [$core xMax]] - $notch_x) * ([um [$core yMax]] - $notch_y) }]
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $notch_area }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set utilization [open $reports/3_6_utilization.rpt w]
puts $utilization [format "cells %d, cell area %.1f um2, macro and partition area %.1f um2" \
  $cells $cell_area $macro_area]
puts $utilization [format "core of the L %.1f um2, utilization %.1f%%" $core_area \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $utilization
puts [exec cat $reports/3_6_utilization.rpt]

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  > $reports/3_6_place_paths.rpt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} \
  > $reports/3_6_place_worst.rpt

# global route with the congested cells written as markers
global_route -congestion_report_file $reports/3_6_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  > $reports/3_6_route_paths.rpt

# demand at the mouth of each vertical feed, 1 um inside it: nets whose guides cross, per layer,
# against the free tracks there
proc free_tracks { layer x1 x2 y } {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] == $layer && [$box yMin] <= [dbu $y] && [$box yMax] >= [dbu $y] &&
             [$box xMax] >= [dbu $x1] && [$box xMin] <= [dbu $x2] } {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set free 0
  for { set index 0 } { $index < $count } { incr index } {
    set x [expr { $origin + $index * $step }]
    if { $x < [dbu $x1] || $x > [dbu $x2] } {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if { [lindex $strap 0] <= $x && [lindex $strap 1] >= $x } {
        set blocked 1
      }
    }
    if { !$blocked } {
      incr free
    }
  }
  return $free
}

set summary [open $reports/3_6_feeds.rpt w]
foreach feed [vertical_feeds] {
  lassign $feed x1 y1 x2 y2
  set middle [expr { $y1 + 1.0 }]
  set demand [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [$box xMax] > [dbu $x1] && [$box xMin] < [dbu $x2] &&
           [$box yMin] <= [dbu $middle] && [$box yMax] >= [dbu $middle] &&
           [[$guide getLayer] getDirection] == "VERTICAL" } {
        dict set demand [[$guide getLayer] getName] [$net getName] 1
      }
    }
  }
  puts $summary [format "feed x %.2f to %.2f, y %.2f to %.2f, width %.2f um" $x1 $x2 $y1 $y2 \
    [expr { $x2 - $x1 }]]
  set total_nets 0
  set total_tracks 0
  foreach layer_name {M3 M5 M7} {
    set layer [$tech findLayer $layer_name]
    set nets [expr { [dict exists $demand $layer_name] ? [dict size [dict get $demand $layer_name]] : 0 }]
    set tracks [free_tracks $layer $x1 $x2 $middle]
    puts $summary [format "  %s %4d nets %4d free tracks" $layer_name $nets $tracks]
    incr total_nets $nets
    incr total_tracks $tracks
  }
  puts $summary [format "  all %4d nets %4d free tracks" $total_nets $total_tracks]

  set markers 0
  if { [file exists $reports/3_6_congestion.rpt] } {
    set congestion [open $reports/3_6_congestion.rpt]
    while { [gets $congestion line] >= 0 } {
      if { [regexp {\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*,\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} \
              $line -> bx1 by1 bx2 by2] &&
           $bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2 } {
        incr markers
      }
    }
    close $congestion
  }
  puts $summary "  congested gcells: $markers"
}
close $summary
puts [exec cat $reports/3_6_feeds.rpt]

# pictures: placement, then the routing congestion map
gui::show "source flow/ebr_top/images.tcl" false

orfs_write_db $::env(RESULTS_DIR)/3_6_place_route.odb

