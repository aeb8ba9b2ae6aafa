set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::pin_length 0.2
set ::used_tracks [dict create]
set ::supply_spans [dict create]

# Supply shapes of a layer that reach an edge, as spans along it. Pins are placed once the grid
# stands, because an M7 pin one track from an M7 strap broke the spacing rule (run 008).
proc supply_spans { edge layer_name } {
  set block [ord::get_db_block]
  lassign [notch_box] notch_x notch_y
  switch $edge {
    left { set line [list x 0] }
    notch_vertical { set line [list x [dbu $notch_x]] }
    bottom { set line [list y 0] }
    notch_horizontal { set line [list y [dbu $notch_y]] }
  }
  lassign $line axis coordinate
  set reach [dbu 1.0]
  set spans {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        if { $axis == "x" } {
          if { [$box xMin] <= $coordinate + $reach && [$box xMax] >= $coordinate - $reach } {
            lappend spans [list [$box yMin] [$box yMax]]
          }
        } elseif { [$box yMin] <= $coordinate + $reach && [$box yMax] >= $coordinate - $reach } {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

# nearest free track of a layer to a target coordinate along an edge, two tracks from any other pin
# and from any supply shape, and no lower than low
proc claim_track { edge layer_name target { low "" } } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set key "$edge $layer_name"
  if { ![dict exists $::supply_spans $key] } {
    dict set ::supply_spans $key [supply_spans $edge $layer_name]
  }
  set keep_out [expr { 1.5 * $step }]
  set nearest [expr { int(round(([dbu $target] - $origin) / double($step))) }]
  for { set distance 0 } { $distance < $count } { incr distance } {
    foreach index [list [expr { $nearest + $distance }] [expr { $nearest - $distance }]] {
      if { $index < 0 || $index >= $count } {
        continue
      }
      if { $low != "" && $origin + $index * $step < [dbu $low] } {
        continue
      }
      if { [dict exists $::used_tracks $key [expr { $index - 1 }]] ||
           [dict exists $::used_tracks $key $index] ||
           [dict exists $::used_tracks $key [expr { $index + 1 }]] } {
        continue
      }
      set track [expr { $origin + $index * $step }]
      set blocked 0
      foreach span [dict get $::supply_spans $key] {
        if { $track > [lindex $span 0] - $keep_out && $track < [lindex $span 1] + $keep_out } {
          set blocked 1
          break
        }
      }
      if { $blocked } {
        continue
      }
      dict set ::used_tracks $key $index 1
      return [um [expr { $origin + $index * $step }]]
    }
  }
  utl::error FLW 730 "no free $layer_name track on the $edge edge near $target"
}

# the better of a list of layers: the free track closest to the target
proc claim_nearest_track { edge layer_names target { low "" } } {
  set best ""
  foreach layer_name $layer_names {
    set saved $::used_tracks
    set position [claim_track $edge $layer_name $target $low]
    set ::used_tracks $saved
    if { $best == "" || abs($position - $target) < abs([lindex $best 1] - $target) } {
      set best [list $layer_name $position]
    }
  }
  lassign $best layer_name position
  claim_track $edge $layer_name $position $low
  return $best
}

# a pin on an edge of the L, its shape inside the L and touching the edge
proc place_edge_pin { name edge layer_name position edge_coordinate } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  set half [expr { $::pin_length / 2 }]
  switch $edge {
    left { set location [list [expr { $edge_coordinate + $half }] $position]; set size [list $::pin_length $width] }
    notch_vertical { set location [list [expr { $edge_coordinate - $half }] $position]; set size [list $::pin_length $width] }
    bottom { set location [list $position [expr { $edge_coordinate + $half }]]; set size [list $width $::pin_length] }
    notch_horizontal { set location [list $position [expr { $edge_coordinate - $half }]]; set size [list $width $::pin_length] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

set partitions [partition_instances]
lassign [notch_box] notch_x notch_y die_width die_height
set horizontal_layers {M4 M6}
set vertical_layers {M5 M7}

# sector streams on the notch's inner edges, fanning out from its inner corner and never past it
set corner_gap 0.3
foreach sector {0 1 2} {
  foreach name [port_names sec${sector}_*] {
    lassign [claim_nearest_track notch_vertical $horizontal_layers [expr { $notch_y + $corner_gap }] \
      [expr { $notch_y + $corner_gap }]] layer position
    place_edge_pin $name notch_vertical $layer $position $notch_x
  }
}
foreach sector {3 4 5} {
  foreach name [port_names sec${sector}_*] {
    lassign [claim_nearest_track notch_horizontal $vertical_layers [expr { $notch_x + $corner_gap }] \
      [expr { $notch_x + $corner_gap }]] layer position
    place_edge_pin $name notch_horizontal $layer $position $notch_y
  }
}

# left edge: muons, the register port and the scan pins in the strip below u_part2, core clock
# and core reset in the channel between u_part2 and u_part0. The scan pins stood in the channel
# at first, but its wires to the hub run between partitions with no rows for the repeaters that
# repair gives them, and detailed placement failed there. No pin stands below 3 um, where the
# detailed router found no way out past the grid's corner.
set strip_start 3.0
foreach name [concat [port_names mu_*] [port_names cfg_*] [port_names clk_cfg] [port_names rst_cfg_n] \
  [port_names scan_*]] {
  lassign [claim_nearest_track left $horizontal_layers $strip_start $strip_start] layer position
  place_edge_pin $name left $layer $position 0
}

set lower_box [box_um [[dict get $partitions 2] getBBox]]
set upper_box [box_um [[dict get $partitions 0] getBBox]]
set channel_low [lindex $lower_box 3]
set channel_high [lindex $upper_box 1]
set channel_names [concat [port_names clk_core] [port_names rst_core_n]]
set spacing [expr { ($channel_high - $channel_low) / ([llength $channel_names] + 1) }]
set target [expr { $channel_low + $spacing }]
foreach name $channel_names {
  lassign [claim_nearest_track left $horizontal_layers $target] layer position
  place_edge_pin $name left $layer $position 0
  set target [expr { $target + $spacing }]
}

# lanes leave at the bottom, straight below u_part2's and u_part3's own lane pins, and u_part0's
# below u_part2 on M7 beside them. The global router treats M7 over a partition as blocked, so
# u_part0's lanes come down the channel past u_part2 and back along the strip under it. With
# their pins spread there the top routes without overflow; gathered at the channel's foot they
# left 8,226.
foreach index {2 3 1 0} {
  set inst [dict get $partitions $index]
  set lane_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp {^lane_} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend lane_pins [list [um [expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 }]] \
        [$bterm getName]]
    }
  }
  set layer [expr { $index == 0 ? "M7" : "M5" }]
  foreach lane_pin [lsort -real -index 0 $lane_pins] {
    lassign $lane_pin x name
    set position [claim_track bottom $layer $x]
    place_edge_pin $name bottom $layer $position 0
  }
}

# muon lanes and the constant region bits: groups 0 and 2 at the hub end of u_part2's column,
# group 1 at the hub end of u_part1's column, group 3 right of u_part3
set muon_targets [dict create \
  0 [lindex $lower_box 2] \
  2 [lindex $lower_box 2] \
  1 [lindex [box_um [[dict get $partitions 1] getBBox]] 2] \
  3 [expr { [lindex [box_um [[dict get $partitions 3] getBBox]] 2] + 4.0 }]]
dict for {index target} $muon_targets {
  foreach name [port_names lane${index}_*] {
    if { [[$block findBTerm $name] getFirstPinPlacementStatus] != "NONE" } {
      continue
    }
    lassign [claim_nearest_track bottom $vertical_layers $target] layer position
    place_edge_pin $name bottom $layer $position 0
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 731 "pin [$bterm getName] has no place"
  }
}
