source flow/lib/scan_chains.tcl

# the clock port that a net reaches through buffers, inverters and clock gates
proc top_scan_clock { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# scan flops whose D input a net reaches through buffers and inverters
proc top_scan_data_loads { net depth } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" } {
      lappend loads $inst
    } elseif { $depth > 0 && [regexp {^(BUF|INV|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend loads {*}[top_scan_data_loads $output [expr { $depth - 1 }]]
      }
    }
  }
  return $loads
}

# The synchronizers of ebr_sync keep their first stage's register name (stage1). The second
# stage takes the name of the module's output, so it is found as the one flop that the first
# stage's output reaches, through the inverter that the scan flop's QN needs.
proc top_scan_synchronizers { } {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || ![string match {*.stage1$*} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set seconds {}
    if { $net ne "NULL" } {
      set seconds [top_scan_data_loads $net 4]
    }
    if { [llength $seconds] != 1 } {
      utl::error FLW 798 "stitch_top_scan_chains: synchronizer stage [$inst getName] reaches [llength $seconds] scan flops"
    }
    dict set pairs $inst [lindex $seconds 0]
  }
  return $pairs
}

# flops cut at the median of the longer side until every group has its size
proc top_scan_groups { flops sizes } {
  if { [llength $sizes] == 1 } {
    return [list $flops]
  }
  if { [llength $flops] == 0 } {
    return [lrepeat [llength $sizes] {}]
  }
  set half [expr { [llength $sizes] / 2 }]
  set low_sizes [lrange $sizes 0 [expr { $half - 1 }]]
  set count [tcl::mathop::+ {*}$low_sizes]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set flops [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $flops]
  return [concat \
    [top_scan_groups [lrange $flops 0 [expr { $count - 1 }]] $low_sizes] \
    [top_scan_groups [lrange $flops $count end] [lrange $sizes $half end]]]
}

# An even number of strips, right and then left, so that the walk starts and ends on the left.
# The strips are cut by height rather than by count, because the lane registers below u_part2
# and beside u_part3 are far denser than the hub and would otherwise take many long strips.
proc top_scan_serpentine { flops strip_um } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [lsort -integer -index 2 $flops]
  set bottom [lindex $flops 0 2]
  set height [expr { double([lindex $flops end 2] - $bottom) / $dbu }]
  set strips [expr { 2 * max(1, int(round($height / $strip_um / 2))) }]
  set pitch [expr { max(1.0, $height * $dbu / $strips) }]
  set bands [lrepeat $strips {}]
  foreach flop $flops {
    set strip [expr { min($strips - 1, int(([lindex $flop 2] - $bottom) / $pitch)) }]
    lset bands $strip [linsert [lindex $bands $strip] end $flop]
  }
  set order {}
  set strip 0
  foreach cells $bands {
    set cells [lsort -integer -index 1 $cells]
    if { $strip % 2 } {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    incr strip
  }
  return $order
}

# walk units: a flop alone, or a synchronizer's stages in order, entered at the first stage
# and left at the second
proc top_scan_units { flops pairs } {
  set seconds [dict values $pairs]
  set units {}
  foreach flop $flops {
    lassign $flop inst x y
    if { $inst in $seconds } {
      continue
    }
    if { [dict exists $pairs $inst] } {
      set second [dict get $pairs $inst]
      lappend units [list [list $inst $second] $x $y {*}[top_scan_center [$second getBBox]]]
    } else {
      lappend units [list [list $inst] $x $y $x $y]
    }
  }
  if { [llength [concat {*}[lmap unit $units { lindex $unit 0 }]]] != [llength $flops] } {
    utl::error FLW 799 "stitch_top_scan_chains: a synchronizer's stages are in different groups"
  }
  return $units
}

# the flop nearest to a point, taken out of a list of {inst x y}
proc top_scan_take_nearest { flops_name point excluded } {
  upvar $flops_name flops
  set nearest ""
  set index 0
  foreach flop $flops {
    if { [lindex $flop 0] ni $excluded } {
      set distance [top_scan_distance $point [lrange $flop 1 2]]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $index]
      }
    }
    incr index
  }
  if { $nearest eq "" } {
    utl::error FLW 795 "stitch_top_scan_chains: no free flop left for a chain end"
  }
  set index [lindex $nearest 1]
  set flop [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  return $flop
}

proc top_scan_permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [top_scan_permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# The channels and strips around the partitions have no rows, and the partition pins face
# them, so a cell goes to the nearest row position rather than where detailed placement would
# have to carry it. Rows a few cells wide are passed over, since repair may size the cell up.
proc top_scan_place { inst x y } {
  set width [[$inst getMaster] getWidth]
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box dx] < 8 * $width } {
      continue
    }
    set row_x [expr { max([$box xMin], min([$box xMax] - $width, $x)) }]
    set distance [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
    if { $nearest eq "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $row $row_x]
    }
  }
  lassign $nearest distance row row_x
  set origin [[$row getBBox] xMin]
  set site_width [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr { $origin + ($row_x - $origin) / $site_width * $site_width }] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# Manhattan distance, turned round any partition that both points face from opposite sides,
# since the top has no horizontal layer over a partition and the global router takes none of
# its layers there. A way round is open only where the partition stands 5 um or more from the
# die's edge (u_part3 stands 1.9 um above the bottom edge).
proc top_scan_distance { one two } {
  lassign $one x1 y1
  lassign $two x2 y2
  set distance [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
  set far 1e12
  foreach box $::top_scan_blocks {
    lassign $box left bottom right top below above leftward rightward
    if { min($x1, $x2) < $left && max($x1, $x2) > $right &&
         $y1 > $bottom && $y1 < $top && $y2 > $bottom && $y2 < $top } {
      set over [expr { $above ? 2 * $top - $y1 - $y2 : $far }]
      set under [expr { $below ? $y1 + $y2 - 2 * $bottom : $far }]
      set distance [expr { abs($x1 - $x2) + min($over, $under) }]
    }
    if { min($y1, $y2) < $bottom && max($y1, $y2) > $top &&
         $x1 > $left && $x1 < $right && $x2 > $left && $x2 < $right } {
      set right_side [expr { $rightward ? 2 * $right - $x1 - $x2 : $far }]
      set left_side [expr { $leftward ? $x1 + $x2 - 2 * $left : $far }]
      set distance [expr { abs($y1 - $y2) + min($right_side, $left_side) }]
    }
  }
  return $distance
}

proc top_scan_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Chains 0 to 7 run from their port through a share of the top's clk_core flops, chain i of
# every partition and the rest of that share back to their port. Chain 8 holds the clk_cfg
# flops. The share is chosen so that the chains come out equal with the partitions' chain
# lengths, which the top cannot see in the partition's abstract and takes as an argument.
proc stitch_top_scan_chains { partition_lengths strip_um report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_chains [llength $partition_lengths]
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

  # partitions and their clock pins
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL" } {
      set clock_pin [$inst findITerm clk_core]
      if { $clock_pin eq "NULL" || [top_scan_clock [$clock_pin getNet]] ne "clk_core" } {
        utl::error FLW 790 "stitch_top_scan_chains: [$inst getName] is not on clk_core"
      }
      lappend partitions $inst
    }
  }
  if { [llength $partitions] == 0 } {
    utl::error FLW 791 "stitch_top_scan_chains: no partition with scan pins"
  }
  set margin [expr { 1 * $dbu }]
  set gap [expr { 5 * $dbu }]
  set die [$block getDieArea]
  set ::top_scan_blocks [lmap inst $partitions {
    set box [$inst getBBox]
    list [expr { [$box xMin] + $margin }] [expr { [$box yMin] + $margin }] \
      [expr { [$box xMax] - $margin }] [expr { [$box yMax] - $margin }] \
      [expr { [$box yMin] - [$die yMin] >= $gap }] [expr { [$die yMax] - [$box yMax] >= $gap }] \
      [expr { [$box xMin] - [$die xMin] >= $gap }] [expr { [$die xMax] - [$box xMax] >= $gap }]
  }]

  # top flops by clock
  set flops [dict create clk_core {} clk_cfg {}]
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [top_scan_clock [[$inst findITerm CLK] getNet]]
    if { ![dict exists $flops $clock] } {
      utl::error FLW 792 "stitch_top_scan_chains: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock [list $inst {*}[top_scan_center [$inst getBBox]]]
    dict set clock_of $inst $clock
  }
  set core_flops [dict get $flops clk_core]
  set cfg_flops [dict get $flops clk_cfg]
  if { [llength $cfg_flops] == 0 } {
    utl::error FLW 794 "stitch_top_scan_chains: no clk_cfg flops for chain $core_chains"
  }
  set pairs [top_scan_synchronizers]
  set synchronized [concat [dict keys $pairs] [dict values $pairs]]

  # Every chain starts and ends on the free flops nearest its own scan ports, since the port
  # paths carry the functional port budgets. A synchronizer stage never takes a chain end.
  set ends {}
  for { set chain 0 } { $chain <= $core_chains } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 796 "stitch_top_scan_chains: no ports scan_in\[$chain\] and scan_out\[$chain\]"
    }
    set list_name [expr { $chain < $core_chains ? "core_flops" : "cfg_flops" }]
    set entry [top_scan_take_nearest $list_name [top_scan_center [[lindex [$scan_in getBPins] 0] getBBox]] $synchronized]
    set exit [top_scan_take_nearest $list_name [top_scan_center [[lindex [$scan_out getBPins] 0] getBBox]] $synchronized]
    lappend ends [list $entry $exit]
  }

  # Each free flop goes to the chain that is shortest so far, so that the full chains differ by
  # one flop at most, or by as little as the partitions' own chain lengths allow.
  set full [lmap length $partition_lengths { expr { [llength $partitions] * $length + 2 } }]
  set shares [lrepeat $core_chains 0]
  foreach flop $core_flops {
    set shortest [lsearch -exact $full [tcl::mathfunc::min {*}$full]]
    lset full $shortest [expr { [lindex $full $shortest] + 1 }]
    lset shares $shortest [expr { [lindex $shares $shortest] + 1 }]
  }
  set groups [top_scan_groups $core_flops $shares]

  # A synchronizer's first stage must feed its second stage alone, in capture as in shift, so
  # the second stage joins the first one's group and follows it in the chain. The group gives
  # up its free flop nearest to the second stage in exchange.
  dict for {first second} $pairs {
    if { [dict get $clock_of $first] ne [dict get $clock_of $second] } {
      utl::error FLW 799 "stitch_top_scan_chains: [$first getName] and [$second getName] are on different clocks"
    }
    set first_group -1
    set second_group -1
    set index 0
    foreach group $groups {
      if { [lsearch -exact -index 0 $group $first] >= 0 } {
        set first_group $index
      }
      if { [lsearch -exact -index 0 $group $second] >= 0 } {
        set second_group $index
      }
      incr index
    }
    if { $first_group == $second_group } {
      continue
    }
    set point [top_scan_center [$second getBBox]]
    set nearest ""
    foreach flop [lindex $groups $first_group] {
      if { [lindex $flop 0] in $synchronized } {
        continue
      }
      set distance [top_scan_distance $point [lrange $flop 1 2]]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $flop]
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 799 "stitch_top_scan_chains: no flop to exchange for [$second getName]"
    }
    set given [lindex $nearest 1]
    set taken [lsearch -inline -exact -index 0 [lindex $groups $second_group] $second]
    set from [lindex $groups $first_group]
    set to [lindex $groups $second_group]
    lset groups $first_group [linsert [lreplace $from [lsearch -exact $from $given] [lsearch -exact $from $given]] end $taken]
    lset groups $second_group [linsert [lreplace $to [lsearch -exact $to $taken] [lsearch -exact $to $taken]] end $given]
  }

  # Each core chain takes the partition order, walk direction and cut of its group that give
  # the least wire. The head or the tail of the walk may be empty, as the chain ends are already
  # on top flops, and every partition pin still sees a clocked neighbour.
  set sequences {}
  for { set chain 0 } { $chain < $core_chains } { incr chain } {
    lassign [lindex $ends $chain] entry exit
    set entry_point [lrange $entry 1 2]
    set exit_point [lrange $exit 1 2]
    set orders {}
    foreach order [top_scan_permutations $partitions] {
      set pins [lmap inst $order {
        list [top_scan_center [[$inst findITerm "scan_in\[$chain\]"] getBBox]] \
          [top_scan_center [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
      }]
      set inner 0
      foreach one [lrange $pins 0 end-1] two [lrange $pins 1 end] {
        incr inner [top_scan_distance [lindex $one 1] [lindex $two 0]]
      }
      lappend orders [list $order $inner [lindex $pins 0 0] [lindex $pins end 1]]
    }

    set walk [top_scan_serpentine [top_scan_units [lindex $groups $chain] $pairs] $strip_um]
    set count [llength $walk]
    set best ""
    foreach path [list $walk [lreverse $walk]] {
      set entries [lmap unit $path { lrange $unit 1 2 }]
      set exits [lmap unit $path { lrange $unit 3 4 }]
      set links [lmap here [lrange $exits 0 end-1] next [lrange $entries 1 end] { top_scan_distance $here $next }]
      set length [tcl::mathop::+ 0 {*}$links]
      if { $count > 0 } {
        set to_walk [top_scan_distance $entry_point [lindex $entries 0]]
        set from_walk [top_scan_distance [lindex $exits end] $exit_point]
      }
      foreach candidate $orders {
        lassign $candidate order inner first_pin last_pin
        for { set cut 0 } { $cut <= $count } { incr cut } {
          set cost [expr { $length + $inner }]
          if { $cut == 0 } {
            incr cost [top_scan_distance $entry_point $first_pin]
          } else {
            incr cost [expr { $to_walk + [top_scan_distance [lindex $exits $cut-1] $first_pin] }]
          }
          if { $cut == $count } {
            incr cost [top_scan_distance $last_pin $exit_point]
          } else {
            incr cost [expr { [top_scan_distance $last_pin [lindex $entries $cut]] + $from_walk }]
          }
          if { $cut > 0 && $cut < $count } {
            incr cost -[lindex $links $cut-1]
          }
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $order $path $cut]
          }
        }
      }
    }
    lassign $best cost order path cut
    set head [concat [lindex $entry 0] {*}[lmap unit [lrange $path 0 $cut-1] { lindex $unit 0 }]]
    set tail [concat {*}[lmap unit [lrange $path $cut end] { lindex $unit 0 }] [lindex $exit 0]]
    lappend sequences [concat \
      [lmap inst $head { list flop $inst }] \
      [lmap inst $order { list partition $inst }] \
      [lmap inst $tail { list flop $inst }]]
  }

  # chain 8 walks its flops in the direction that meets its ends with the least wire
  lassign [lindex $ends $core_chains] entry exit
  set walk [top_scan_serpentine [top_scan_units $cfg_flops $pairs] $strip_um]
  set best ""
  foreach path [list $walk [lreverse $walk]] {
    set points [list [lrange $entry 1 2]]
    foreach unit $path {
      lappend points [lrange $unit 1 2] [lrange $unit 3 4]
    }
    lappend points [lrange $exit 1 2]
    set cost 0
    foreach here [lrange $points 0 end-1] next [lrange $points 1 end] {
      incr cost [top_scan_distance $here $next]
    }
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $path]
    }
  }
  set order [concat [lindex $entry 0] {*}[lmap unit [lindex $best 1] { lindex $unit 0 }] [lindex $exit 0]]
  lappend sequences [lmap inst $order { list flop $inst }]

  # stitching
  set ties [dict create]
  set rows {}
  set lengths {}
  set latches 0
  set chain 0
  foreach sequence $sequences {
    lassign [open_scan_chain $chain] scan_in scan_out source buffer
    set point [top_scan_center [[lindex [$scan_in getBPins] 0] getBBox]]
    top_scan_place $buffer {*}$point

    set branch ""
    set clock_net ""
    set launch ""
    set wire 0
    set flop_count 0
    set lockups 0
    set top_flops 0
    foreach element $sequence {
      lassign $element kind inst
      if { $kind eq "flop" } {
        set here top
        set input [$inst findITerm SI]
      } else {
        set here [$inst getName]
        set input [$inst findITerm "scan_in\[$chain\]"]
      }

      # lockup latch beside the launching side, on its clock
      if { $branch ne "" && $here ne $branch } {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set held [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $held
        top_scan_place $latch {*}$launch
        set latch_point [top_scan_center [$latch getBBox]]
        incr wire [top_scan_distance $point $latch_point]
        set point $latch_point
        set source $held
        incr lockups
      }

      set old [$input getNet]
      if { $old ne "NULL" } {
        dict set ties [$old getName] $old
        $input disconnect
      }
      $input connect $source
      set input_point [top_scan_center [$input getBBox]]
      incr wire [top_scan_distance $point $input_point]

      if { $kind eq "flop" } {
        set output [$inst findITerm QN]
        set clock_net [[$inst findITerm CLK] getNet]
        set box [$inst getBBox]
        set launch [list [$box xMax] [$box yMin]]
        set point $input_point
        incr flop_count
        incr top_flops
      } else {
        set output [$inst findITerm "scan_out\[$chain\]"]
        set clock_net [[$inst findITerm clk_core] getNet]
        set point [top_scan_center [$output getBBox]]
        set launch $point
        incr flop_count [lindex $partition_lengths $chain]
      }
      set source [$output getNet]
      if { $source eq "NULL" } {
        set source [odb::dbNet_create $block "[$inst getName]_scan_$chain"]
        $output connect $source
      }
      set branch $here
    }

    set buffer [close_scan_chain $scan_out $chain $source]
    set port_point [top_scan_center [[lindex [$scan_out getBPins] 0] getBBox]]
    top_scan_place $buffer {*}$port_point
    incr wire [top_scan_distance $point $port_point]

    lappend lengths $flop_count
    incr latches $lockups
    set first [lindex $sequence 0 1]
    set last [lindex $sequence end 1]
    set first_point [top_scan_center [$first getBBox]]
    set last_point [top_scan_center [$last getBBox]]
    set in_wire [top_scan_distance [top_scan_center [[lindex [$scan_in getBPins] 0] getBBox]] \
      [top_scan_center [[$first findITerm SI] getBBox]]]
    set out_wire [top_scan_distance [top_scan_center [[$last findITerm QN] getBBox]] $port_point]
    lappend rows [format "%d %s %d %d %d %.0f %.1f %.1f %.1f %.1f %.1f %.1f %s %s" $chain \
      [expr { $chain < $core_chains ? "clk_core" : "clk_cfg" }] $flop_count $top_flops $lockups \
      [expr { double($wire) / $dbu }] \
      {*}[lmap value [concat $first_point $in_wire $last_point $out_wire] { expr { double($value) / $dbu } }] \
      [$first getName] [$last getName]]
    incr chain
  }

  set removed [remove_unloaded_ties [dict values $ties]]

  set file [open $report w]
  puts $file "chain clock flops top_flops latches wire_um first_x first_y scan_in_um last_x last_y scan_out_um first last"
  foreach row $rows {
    puts $file $row
  }
  close $file

  utl::info FLW 797 "stitch_top_scan_chains: [llength $sequences] chains of\
    [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]]\
    flops on clk_core and [lindex $lengths end] on clk_cfg, $latches lockup latches,\
    [dict size $pairs] synchronizers kept whole, $removed tie cells removed"
  return $lengths
}
