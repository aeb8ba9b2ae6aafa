source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source flow/ebr_top/geometry.tcl

# The chip's grid above the top is taken as M8 straps on a 40 um pitch, which would join each M7
# strap of the top at every crossing. So every M7 strap gets a feed point every 40 um along it.
set pitch 40.0
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set sources [open $::env(POWER_SOURCES) w]
puts $sources "# written by flow/ebr_top/power_sources.tcl (make top-power-sources) from the top's floorplan"
puts $sources "\[power\]"
foreach {net_name offset} [list VDD [expr { $pitch / 2 }] VSS $pitch] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $layer } {
        continue
      }
      lassign [box_um $box] x1 y1 x2 y2
      for { set y $offset } { $y <= $y2 } { set y [expr { $y + $pitch }] } {
        if { $y >= $y1 } {
          lappend points [format {["M7", %.3f, %.3f]} [expr { ($x1 + $x2) / 2 }] $y]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 761 "no M7 strap on $net_name"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 760 "[llength $points] feed points on $net_name"
}
close $sources
