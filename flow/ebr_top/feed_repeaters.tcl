# Cells in the rows of an area, from its top row down, one site apart and every other row, and
# locked until global placement has placed the rest round them
proc place_in_rows { cells area } {
  set block [ord::get_db_block]
  lassign $area x1 y1 x2 y2
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMax] > $x1 && [$box xMin] < $x2 } {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set row_index 0
  set x ""
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    while { 1 } {
      if { $row_index >= [llength $rows] } {
        utl::error FLW 762 [format "no room for %d cells in %.2f %.2f %.2f %.2f" [llength $cells] \
          {*}[lmap value $area { um $value }]]
      }
      lassign [lindex $rows $row_index] row_y row_x1 row_x2 orient
      if { $x eq "" } {
        set x [expr { $row_x1 + (max(0, $x1 - $row_x1) + $site_width - 1) / $site_width * $site_width }]
      }
      if { $x + $width <= min($x2, $row_x2) } {
        break
      }
      # the next row of this height may be another piece of a cut row, else two rows lower
      set next [expr { $row_index + 1 }]
      if { $next < [llength $rows] && [lindex $rows $next 0] == $row_y } {
        set row_index $next
      } else {
        while { $next < [llength $rows] && [lindex $rows $next 0] >= $row_y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight] + 1 } {
          incr next
        }
        set row_index $next
      }
      set x ""
    }
    $cell setOrient $orient
    $cell setLocation $x $row_y
    $cell setPlacementStatus LOCKED
    set x [expr { $x + $width + $site_width }]
  }
}

# Broadcast inputs of a partition that a feed channel reaches get a repeater each at the channel's
# foot, in the hub's rows, and the wire from there to the pin is held from repair. Repair had put
# its buffers on rows beside the far end of the feeds, so u_part0's broadcast ran up to 343 um
# (124 um of it on M3) round u_part1 and reached its pins with edges of up to 733.7 ps (run 010).
proc place_feed_repeaters { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set repeaters {}
  set fed {}

  foreach feed [vertical_feeds] {
    lassign [lmap value $feed { dbu $value }] feed_x1 feed_y1 feed_x2 feed_y2
    set partition ""
    dict for {index inst} [partition_instances] {
      set box [$inst getBBox]
      set side [pin_side $inst]
      if { [$box yMin] == $feed_y1 && (($side eq "right" && [$box xMax] == $feed_x1) ||
                                       ($side eq "left" && [$box xMin] == $feed_x2)) } {
        set partition $inst
      }
    }
    if { $partition eq "" || [lsearch $fed $partition] >= 0 } {
      continue
    }
    lappend fed $partition

    set inputs {}
    foreach iterm [$partition getITerms] {
      set name [[$iterm getMTerm] getName]
      if { [string match brd_* $name] && [$iterm getNet] ne "NULL" } {
        lassign [$iterm getAvgXY] found x y
        lappend inputs [list $y $iterm]
      }
    }

    set repeaters_here {}
    foreach input [lsort -real -index 0 $inputs] {
      set iterm [lindex $input 1]
      set stem [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      set prefix "[$partition getName]_${stem}_feed"
      set repeater [odb::dbInst_create $block $master $prefix]
      set feed_net [odb::dbNet_create $block "${prefix}_net"]
      [$repeater findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed_net
      [$repeater findITerm Y] connect $feed_net
      $feed_net setDoNotTouch 1
      lappend repeaters_here $repeater
    }
    # Under the foot, lowest pins nearest the hub, 16 um to either side of it but no nearer than
    # 16 um to the notch. The notch and the feed bring no strap to the rows beside their corner,
    # and repeaters there took VSS to 2.26% (run 012).
    lassign [notch_box] notch_x notch_y
    set depth [dbu 30.0]
    set area [list [expr { $feed_x1 - [dbu 16.0] }] [expr { $feed_y1 - $depth }] \
      [expr { min($feed_x2 + [dbu 16.0], [dbu $notch_x] - [dbu 16.0]) }] [expr { $feed_y1 - [dbu 3.0] }]]
    # The part of a foot beside the notch that the repeaters leave holds no cell. Sectors 0 to 2
    # enter at the notch's lower corner and their wires run left across that part; with the
    # sector registers and their hold buffers there (57% of its rows), the legs to u_part1
    # turned up to 25 um down and back, and one routed 190 um for the 88 um to its pin (run 020).
    if { $feed_x2 >= [dbu $notch_x] && [lindex $area 2] < $feed_x2 } {
      set keep_out [list [lindex $area 2] [expr { $feed_y1 - $depth }] $feed_x2 $feed_y1]
      # the row end caps stay outside, since the placement checks count a fixed cell in a
      # blockage as out of its row
      lassign $keep_out kx1 ky1 kx2 ky2
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if { [$inst isFixed] && [$box xMax] > $kx1 && [$box xMin] < $kx2 &&
             [$box yMax] > $ky1 && [$box yMin] < $ky2 } {
          if { [$box xMin] + [$box xMax] < $kx1 + $kx2 } {
            set kx1 [expr { max($kx1, [$box xMax]) }]
          } else {
            set kx2 [expr { min($kx2, [$box xMin]) }]
          }
        }
      }
      set keep_out [list $kx1 $ky1 $kx2 $ky2]
      odb::dbBlockage_create $block {*}$keep_out
      utl::info FLW 766 [format "%s: no cells in %.2f %.2f %.2f %.2f at the feed's foot" \
        [$partition getName] {*}[lmap value $keep_out { um $value }]]
    }
    place_in_rows $repeaters_here $area
    lappend repeaters {*}$repeaters_here
    set count [llength $repeaters_here]
    utl::info FLW 760 [format "%s: %d feed repeaters in %.2f %.2f %.2f %.2f" \
      [$partition getName] $count {*}[lmap value $area { um $value }]]
  }
  return $repeaters
}

# Lanes of a partition whose way down to its ports is closed by another partition go round it
# through the hub, with a repeater beside that partition's upper corner and one in the strip
# under it, each leg held from repair. The first is a BUFx12f, since a BUFx4f there gave its
# 120 um leg a 144 ps edge and the lanes read 66 ps worse routed than at global route (run 012). Repair had put its buffers 70 um aside on u_part0's lanes,
# which read +51 ps at global route and -59.1 ps once routed (run 010). The straight way over
# u_part2 has no M7 track, since the grid over the partitions is dense.
proc place_lane_repeaters { } {
  set block [ord::get_db_block]
  set hub_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set strip_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set core [$block getCoreArea]
  set lanes [dict create]
  foreach net [$block getNets] {
    if { ![string match lane*_partition [$net getName]] || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set source [$net getFirstOutput]
    lassign [$source getAvgXY] found x y
    dict for {index inst} [partition_instances] {
      set box [$inst getBBox]
      if { $inst ne [$source getInst] && $x > [$box xMin] && $x < [$box xMax] && [$box yMax] < $y } {
        dict lappend lanes [$inst getName] [list $x $net]
      }
    }
  }

  set repeaters {}
  dict for {name nets} $lanes {
    set box [[$block findInst $name] getBBox]
    set upper {}
    set lower {}
    foreach lane [lsort -integer -index 0 $nets] {
      set net [lindex $lane 1]
      set stem [string range [$net getName] 0 end-10]
      set port_buffer [[$net getFirstOutput] getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      set hub [odb::dbInst_create $block $hub_master "${stem}_hub_repeater"]
      set strip [odb::dbInst_create $block $strip_master "${stem}_strip_repeater"]
      set hub_net [odb::dbNet_create $block "${stem}_hub"]
      set strip_net [odb::dbNet_create $block "${stem}_strip"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $strip_net
      }
      [$hub findITerm A] connect $net
      [$hub findITerm Y] connect $hub_net
      [$strip findITerm A] connect $hub_net
      [$strip findITerm Y] connect $strip_net
      foreach held [list $net $hub_net $strip_net] {
        $held setDoNotTouch 1
      }
      lappend upper $hub
      lappend lower $strip
    }
    # beside the upper right corner, under the feed repeaters, and in the strip under the
    # partition's right end
    place_in_rows $upper [list [$box xMax] [expr { [$box yMax] - [dbu 24.0] }] \
      [expr { [$box xMax] + [dbu 14.0] }] [expr { [$box yMax] - [dbu 4.0] }]]
    place_in_rows [lreverse $lower] [list [expr { [$box xMax] - [dbu 24.0] }] [$core yMin] \
      [$box xMax] [$box yMin]]
    lappend repeaters {*}$upper {*}$lower
    utl::info FLW 761 "[llength $upper] lanes round $name, each with two repeaters"
  }
  return $repeaters
}

# Muon list 3's read data runs from its memory at the foot of the hub, under u_part3, to group 3's
# lane registers in the column right of it. Each net gets a repeater in the strip's top row,
# midway. Repair had left one BUFx2 beside the memory to drive the whole 117 um under u_part3,
# which read 180.8 ps at SS at global route and 379.6 ps routed (run 019).
proc place_muon_repeaters { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set part3 [[dict get [partition_instances] 3] getBBox]
  set legs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if { $load ne $iterm } {
          lappend loads $load
        }
      }
      set in_column [expr { [llength $loads] > 0 }]
      foreach load $loads {
        set load_inst [$load getInst]
        if { [$load_inst getPlacementStatus] ne "LOCKED" || [[$load_inst getBBox] xMin] < [$part3 xMax] } {
          set in_column 0
        }
      }
      if { $in_column } {
        regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
        lappend legs [list $bit $net $loads [lindex [$iterm getAvgXY] 1]]
      }
    }
  }
  if { [llength $legs] != 64 } {
    utl::error FLW 763 "expected 64 muon read data nets into the lane column right of u_part3, found [llength $legs]"
  }

  # the strip's top row, centred between the memory's pins and the column
  set row_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= [$part3 yMin] && [$box xMin] < [$part3 xMax] && [$box xMax] > [$part3 xMin] &&
         ($row_y eq "" || [$box yMin] > [lindex $row_y 0]) } {
      set row_y [list [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  lassign $row_y y orient site_width
  set pitch [expr { [$master getWidth] + $site_width }]
  set memory_x [lindex [lindex $legs 0] 3]
  set middle [expr { ($memory_x + [$part3 xMax]) / 2 }]
  set x [expr { $middle - [llength $legs] * $pitch / 2 }]
  set x [expr { [$part3 xMin] + (($x - [$part3 xMin]) / $site_width) * $site_width }]

  set repeaters {}
  foreach leg [lsort -integer -index 0 $legs] {
    lassign $leg bit net loads
    set repeater [odb::dbInst_create $block $master "muon_read_${bit}_repeater"]
    set strip_net [odb::dbNet_create $block "muon_read_${bit}_strip"]
    foreach load $loads {
      $load disconnect
      $load connect $strip_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $strip_net
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus LOCKED
    lappend repeaters $repeater
    set x [expr { $x + $pitch }]
  }
  utl::info FLW 764 [format "%d muon read data repeaters under u_part3 from %.2f um, row at %.2f um" \
    [llength $repeaters] [um [[[lindex $repeaters 0] getBBox] xMin]] [um $y]]
  return $repeaters
}
