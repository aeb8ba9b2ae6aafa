# Feed points of the top's grid for static drop: the chip's upper grid is taken as bumps on a
# 50 um pitch, VSS offset by half a pitch from VDD, each feeding the nearest M7 strap of its net.
# Written as the [power] sources of the top's sign-off configuration.
proc feed_points { net_name pitch offset } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $layer && ![$box isVia] } {
        lappend straps [box_um $box]
      }
    }
  }
  set die [box_um [$block getDieArea]]
  set points {}
  for { set x [expr { $offset }] } { $x < [lindex $die 2] } { set x [expr { $x + $pitch }] } {
    for { set y [expr { $offset }] } { $y < [lindex $die 3] } { set y [expr { $y + $pitch }] } {
      set best ""
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if { $y < $y1 || $y > $y2 } {
          continue
        }
        set distance [expr { abs(($x1 + $x2) / 2 - $x) }]
        if { $distance <= $pitch / 2 && ($best == "" || $distance < [lindex $best 0]) } {
          set best [list $distance [expr { ($x1 + $x2) / 2 }]]
        }
      }
      if { $best != "" } {
        lappend points [format {["M7", %.3f, %.3f]} [lindex $best 1] $y]
      }
    }
  }
  return $points
}

set pitch 50.0
set sources [open $::env(REPORTS_DIR)/3_6_power_sources.toml w]
puts $sources "\[power\]"
foreach {net_name offset} [list VDD [expr { $pitch / 2 }] VSS $pitch] {
  set points [feed_points $net_name $pitch $offset]
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 760 "[llength $points] feed points on $net_name"
}
close $sources
