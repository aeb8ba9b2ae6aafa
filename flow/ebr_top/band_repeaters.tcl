source flow/ebr_top/geometry.tcl

# A net whose pins stand on both sides of u_part3 within its height must go round it through the
# band above, since no horizontal layer crosses a partition. The global router routed such a net
# (from the foot of the hub to the muon lane logic right of u_part3) straight over the partition
# instead, and the incremental route after repair stopped on it (GRT-0232). Each such net gets a
# repeater in the band, midway across, so that both of its halves route round the partition.
set block [ord::get_db_block]
set part3 [box_um [[dict get [partition_instances] 3] getBBox]]
lassign $part3 left bottom right top
set band_y [expr { $top + 3.0 }]
set band_x [expr { ($left + $right) / 2 }]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

set crossing {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    if { $y1 < $bottom || $y1 > $top } {
      continue
    }
    if { $x2 < $left } {
      incr west
    } elseif { $x1 > $right } {
      incr east
    }
  }
  if { $west > 0 && $east > 0 } {
    lappend crossing $net
  }
}

set index 0
foreach net $crossing {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [box_um [$driver getBBox]] driver_x
  set far_side [expr { $driver_x < $left ? "east" : "west" }]
  set repeater [odb::dbInst_create $block $master "band_repeater_$index"]
  set far_net [odb::dbNet_create $block "band_repeater_${index}_out"]
  foreach iterm [$net getITerms] {
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { ($far_side eq "east" && $x1 > $right) || ($far_side eq "west" && $x2 < $left) } {
      $iterm disconnect
      $iterm connect $far_net
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far_net
  $repeater setLocation [dbu $band_x] [dbu $band_y]
  $repeater setPlacementStatus PLACED
  utl::info FLW 729 "[$net getName] crosses u_part3, band_repeater_$index placed above it"
  incr index
}

if { $index > 0 } {
  global_connect
  detailed_placement
  check_placement
}

# Repair at global route may put a repeater on a net that runs up a feed strip, which has no
# rows, over 27 um from any row. Detailed placement stopped on two such repeaters (DPL-0036)
# within its default reach of 500 sites and 100 rows, so its reach is widened for this stage.
if { [info commands ::stock_detailed_placement] eq "" } {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch $args -max_displacement] < 0 } {
      lappend args -max_displacement {150 150}
    }
    ::stock_detailed_placement {*}$args
  }
}

# The 2 um between u_part2 and the die's left edge has no rows and no pins. The global router took
# a muon input net up it and over u_part2 round the crowded strip below, and repair put a
# BUFx16f on that route 34 um from the nearest row, where its own legalization stopped (DPL-0036,
# run 020). The channel gets no routing capacity.
lassign [box_um [[dict get [partition_instances] 2] getBBox]] part2_x1 part2_y1 part2_x2 part2_y2
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment [list 0 $part2_y1 $part2_x1 $part2_y2] -layer $layer -adjustment 1.0
}
