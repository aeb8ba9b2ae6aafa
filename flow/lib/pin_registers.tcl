# the register that a port feeds at its D pin, with the cells between them;
# an input passes buffers and gates that drive only the next stage, an output
# passes cells with a single input. isSequential is set from Liberty, so the
# libraries must be read before these run.
proc port_input_cells { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master isSequential] } {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend found $inst
      }
      continue
    }
    if { $depth == 0 } {
      continue
    }
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      set next [$output getNet]
      if { [llength [$next getITerms]] != 2 || [llength [$next getBTerms]] != 0 } {
        continue
      }
      set beyond [port_input_cells $next [expr { $depth - 1 }]]
      if { [llength $beyond] > 0 } {
        lappend found $inst {*}$beyond
      }
    }
  }
  return $found
}

proc port_output_cells { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      return [list $inst]
    }
    set inputs [lmap input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } { set input } else { continue }
    }]
    if { $depth == 0 || [llength $inputs] != 1 } {
      return {}
    }
    set beyond [port_output_cells [[lindex $inputs 0] getNet] [expr { $depth - 1 }]]
    if { [llength $beyond] > 0 } {
      return [concat [list $inst] $beyond]
    }
    return {}
  }
  return {}
}

# register first, then the cells towards the port
proc port_register_cells { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set cells [port_input_cells $net 3]
    set registers [lmap inst $cells { if { [[$inst getMaster] isSequential] } { set inst } else { continue } }]
    if { [llength $registers] != 1 } {
      return {}
    }
    return [concat $registers [lmap inst $cells { if { $inst ne $registers } { set inst } else { continue } }]]
  }
  return [lreverse [port_output_cells $net 3]]
}

proc bterm_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The registers of the ports on one edge are placed beside their pins and
# locked for global placement, which then places the rest around them. The
# ports are cut into runs of at most run_um along the edge, and each run gets
# a box that starts gap_um inside the core, so that the port buffers added
# later stand between pin and register, and that is deep enough for its cells
# at the given density. The cells fill rows spread over the box in the order
# of their pins. Returns the names of the locked cells.
proc place_pin_registers { edge run_um gap_um density } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set along_x [expr { $edge in {bottom top} }]

  set ports {}
  foreach bterm [$block getBTerms] {
    if { [llength [$bterm getBPins]] == 0 } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set touches [dict create left [expr { [$box xMin] <= [$die xMin] }] right [expr { [$box xMax] >= [$die xMax] }] \
      bottom [expr { [$box yMin] <= [$die yMin] }] top [expr { [$box yMax] >= [$die yMax] }]]
    if { ![dict get $touches $edge] } {
      continue
    }
    set cells [port_register_cells $bterm]
    if { [llength $cells] == 0 } {
      continue
    }
    lassign [bterm_center $bterm] x y
    lappend ports [list [expr { $along_x ? $x : $y }] $cells]
  }
  set ports [lsort -integer -index 0 $ports]

  set runs {}
  set run {}
  foreach port $ports {
    if { [llength $run] > 0 && [lindex $port 0] - [lindex $run 0 0] > $run_um * $dbu } {
      lappend runs $run
      set run {}
    }
    lappend run $port
  }
  if { [llength $run] > 0 } {
    lappend runs $run
  }

  # run boundaries halfway between neighbouring runs, on the site or row grid
  set step [expr { $along_x ? $site_width : $row_height }]
  set origin [expr { $along_x ? [$core xMin] : [$core yMin] }]
  set limit [expr { $along_x ? [$core xMax] : [$core yMax] }]
  set margin [expr { round($dbu * 0.5) }]
  set bounds [list [expr { max($origin, [lindex $runs 0 0 0] - $margin) }]]
  for { set index 1 } { $index < [llength $runs] } { incr index } {
    lappend bounds [expr { ([lindex $runs [expr { $index - 1 }] end 0] + [lindex $runs $index 0 0]) / 2 }]
  }
  lappend bounds [expr { min($limit, [lindex $runs end end 0] + $margin) }]
  set bounds [lmap bound $bounds { expr { $origin + ($bound - $origin + $step / 2) / $step * $step } }]

  set locked {}
  set index 0
  foreach run $runs {
    set low [lindex $bounds $index]
    set high [lindex $bounds [expr { $index + 1 }]]
    set cells {}
    foreach port $run {
      foreach inst [lindex $port 1] {
        if { $inst ni $cells } {
          lappend cells $inst
        }
      }
    }
    set area 0
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
    set depth_step [expr { $along_x ? $row_height : $site_width }]
    set depth [expr { $area / $density / ($high - $low) }]
    set depth [expr { max(2, int(ceil($depth / $depth_step))) * $depth_step }]
    set gap [expr { int(ceil($gap_um * $dbu / $depth_step)) * $depth_step }]

    # box as x1 y1 x2 y2, rows run along x in every case
    switch $edge {
      left { set box [list [expr { [$core xMin] + $gap }] $low [expr { [$core xMin] + $gap + $depth }] $high] }
      right { set box [list [expr { [$core xMax] - $gap - $depth }] $low [expr { [$core xMax] - $gap }] $high] }
      bottom { set box [list $low [expr { [$core yMin] + $gap }] $high [expr { [$core yMin] + $gap + $depth }]] }
      top { set box [list $low [expr { [$core yMax] - $gap - $depth }] $high [expr { [$core yMax] - $gap }]] }
    }
    lassign $box x1 y1 x2 y2

    # rows spread evenly over the box, filled from the pin edge inwards
    set rows {}
    set row {}
    set x $x1
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if { $x + $width > $x2 } {
        lappend rows $row
        set row {}
        set x $x1
      }
      lappend row [list $inst $x]
      set x [expr { $x + $width }]
    }
    lappend rows $row
    set box_rows [expr { ($y2 - $y1) / $row_height }]
    if { [llength $rows] > $box_rows } {
      utl::error FLW 751 "pin registers of run $index on the $edge edge need [llength $rows] rows, the box has $box_rows"
    }
    set pitch [expr { $box_rows / [llength $rows] }]
    set row_index 0
    foreach row $rows {
      set offset [expr { $row_index * $pitch * $row_height }]
      set y [expr { $edge eq "top" ? $y2 - $row_height - $offset : $y1 + $offset }]
      foreach placement $row {
        lassign $placement inst x
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
      }
      incr row_index
    }
    utl::info FLW 750 [format "pin registers %s %d: %d ports, %d cells, %.2f %.2f to %.2f %.2f um" $edge $index \
      [llength $run] [llength $cells] {*}[lmap value $box { expr { double($value) / $dbu } }]]
    incr index
  }
  return $locked
}

# back to placed, for repair and legalization
proc release_pin_registers { names } {
  set block [ord::get_db_block]
  set released 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 752 "released $released pin register cells"
}

# worst distance from a pin to its register, by direction, centre to centre
# along x and y
proc report_pin_registers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst [dict create INPUT {0 none} OUTPUT {0 none}]
  set counts [dict create INPUT 0 OUTPUT 0]
  set far [dict create INPUT 0 OUTPUT 0]
  foreach bterm [$block getBTerms] {
    set cells [port_register_cells $bterm]
    if { [llength $cells] == 0 || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    set direction [$bterm getIoType]
    lassign [bterm_center $bterm] pin_x pin_y
    set box [[lindex $cells 0] getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + \
      abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu) }]
    dict incr counts $direction
    if { $distance > 20.0 } {
      dict incr far $direction
    }
    if { $distance > [lindex [dict get $worst $direction] 0] } {
      dict set worst $direction [list $distance "[$bterm getName] [[lindex $cells 0] getName]"]
    }
  }
  foreach direction {INPUT OUTPUT} {
    lassign [dict get $worst $direction] distance where
    puts [format "pin registers %s: %d ports, worst %.1f um (%s), %d beyond 20 um" \
      [string tolower $direction] [dict get $counts $direction] $distance $where [dict get $far $direction]]
  }
}
