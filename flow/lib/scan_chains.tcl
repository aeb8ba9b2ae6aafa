# a buffer beside a port, between the port's net and the given net
proc scan_port_buffer { bterm inner name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set outer [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  return $buffer
}

# the chain's ports, and a buffer from scan_in onto the chain's first net
proc open_scan_chain { chain } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 761 "no ports scan_in\[$chain\] and scan_out\[$chain\]"
  }
  if { [$scan_in getNet] eq "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [scan_port_buffer $scan_in $source "scan_in_buffer_$chain"]
  return [list $scan_in $scan_out $source $buffer]
}

# the tie that held scan_out low goes, and the chain's last net drives the port
proc close_scan_chain { scan_out chain source } {
  set port_net [$scan_out getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create [ord::get_db_block] "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  return [scan_port_buffer $scan_out $source "scan_out_buffer_$chain"]
}

# Tie cells whose nets lost every load to the chains go with their nets. A net
# that reaches a port keeps its tie, since the port would be left undriven.
proc remove_unloaded_ties { nets } {
  set removed 0
  foreach net $nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Scan flops are stitched into chains by location once global placement has
# placed them. The flops are cut by height into one band for each chain, and
# each band is walked in an even number of strips that run right and then left,
# so that every chain starts and ends at the left edge, where its ports are.
# The chains differ in length by one flop at most. SDFH flops have QN only, so
# every stage inverts the shifted data.
proc stitch_scan_chains { count strip_um report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set total [llength $flops]
  if { $total < $count } {
    utl::error FLW 760 "stitch_scan_chains: $total scan flops for $count chains"
  }
  set flops [lsort -integer -index 2 $flops]

  # chain lengths as equal as they can be
  set chains {}
  set first 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set length [expr { $total / $count + ($chain < $total % $count ? 1 : 0) }]
    set band [lrange $flops $first [expr { $first + $length - 1 }]]
    incr first $length

    set height [expr { double([lindex $band end 2] - [lindex $band 0 2]) / $dbu }]
    set strips [expr { 2 * max(1, int(round($height / $strip_um / 2))) }]
    set order {}
    for { set strip 0 } { $strip < $strips } { incr strip } {
      set low [expr { $strip * $length / $strips }]
      set high [expr { ($strip + 1) * $length / $strips - 1 }]
      set cells [lsort -integer -index 1 [lrange $band $low $high]]
      if { $strip % 2 } {
        set cells [lreverse $cells]
      }
      lappend order {*}[lmap cell $cells { lindex $cell 0 }]
    }

    lappend chains $order
  }

  set ties [dict create]
  set rows {}
  set lengths {}
  set chain 0
  foreach order $chains {
    lassign [open_scan_chain $chain] scan_in scan_out source
    set wire 0
    set previous ""
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      if { $old ne "NULL" } {
        dict set ties [$old getName] $old
        $scan_input disconnect
      }
      $scan_input connect $source

      set output [$flop findITerm QN]
      set source [$output getNet]
      if { $source eq "NULL" } {
        set source [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $source
      }
      if { $previous ne "" } {
        set one [$previous getBBox]
        set two [$flop getBBox]
        incr wire [expr { abs([$one xMin] - [$two xMin]) + abs([$one yMin] - [$two yMin]) }]
      }
      set previous $flop
    }

    close_scan_chain $scan_out $chain $source

    lappend lengths [llength $order]
    set head [lindex $order 0]
    set tail [lindex $order end]
    lappend rows [format "%d %d %.0f %s %s" $chain [llength $order] [expr { double($wire) / $dbu }] \
      [$head getName] [$tail getName]]
    incr chain
  }

  set removed [remove_unloaded_ties [dict values $ties]]

  set file [open $report w]
  puts $file "chain flops wire_um first last"
  foreach row $rows {
    puts $file $row
  }
  close $file
  utl::info FLW 762 "stitch_scan_chains: $total flops in $count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $removed tie cells removed"
  return $lengths
}

# the scan flop or lockup latch that drives a scan input through buffers, or the scan-in buffer
proc scan_chain_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match scan_in_buffer_* [$inst getName]] || [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Once the tree stands, each chain is reordered so that the flops of one clock leaf follow each
# other: a hop inside a leaf has almost no skew, while a hop between leaves needed a hold buffer
# in most cases (run 007: 85% of hops crossed leaves and 8,578 buffers stood on them). The walk
# keeps the chain's order of first visits to each leaf, so its ends stay near the ports.
proc order_scan_chains_by_leaf { } {
  set block [ord::get_db_block]
  set next [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set source [scan_chain_source [$inst findITerm SI]]
    if { $source eq "" } {
      utl::error FLW 763 "order_scan_chains_by_leaf: no chain source for [$inst getName]/SI"
    }
    if { [string match scan_in_buffer_* [$source getName]] } {
      lappend heads [list $source $inst]
    } else {
      dict set next [$source getName] $inst
    }
  }

  set before 0
  set after 0
  set total 0
  foreach head $heads {
    lassign $head scan_in_buffer flop
    set order {}
    while { 1 } {
      lappend order $flop
      if { ![dict exists $next [$flop getName]] } {
        break
      }
      set flop [dict get $next [$flop getName]]
    }

    set groups [dict create]
    set leaves {}
    foreach flop $order {
      set leaf [[$flop findITerm CLK] getNet]
      if { ![dict exists $groups $leaf] } {
        lappend leaves $leaf
      }
      dict lappend groups $leaf $flop
    }
    set ordered {}
    foreach leaf $leaves {
      lappend ordered {*}[dict get $groups $leaf]
    }
    for { set index 1 } { $index < [llength $order] } { incr index } {
      incr total
      set pair [lrange $order [expr { $index - 1 }] $index]
      if { [[[lindex $pair 0] findITerm CLK] getNet] eq [[[lindex $pair 1] findITerm CLK] getNet] } {
        incr before
      }
      set pair [lrange $ordered [expr { $index - 1 }] $index]
      if { [[[lindex $pair 0] findITerm CLK] getNet] eq [[[lindex $pair 1] findITerm CLK] getNet] } {
        incr after
      }
    }

    regsub {^scan_in_buffer_} [$scan_in_buffer getName] {} chain
    set scan_out_buffer [$block findInst "scan_out_buffer_$chain"]
    if { $scan_out_buffer eq "NULL" || [scan_chain_source [$scan_out_buffer findITerm A]] ne [lindex $order end] } {
      utl::error FLW 764 "order_scan_chains_by_leaf: chain $chain does not end on scan_out_buffer_$chain"
    }

    set source [[$scan_in_buffer findITerm Y] getNet]
    set dropped {}
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      if { $old ne $source } {
        lappend dropped $old
        $scan_input disconnect
        $scan_input connect $source
      }
      set source [[$flop findITerm QN] getNet]
    }
    set output [$scan_out_buffer findITerm A]
    if { [$output getNet] ne $source } {
      $output disconnect
      $output connect $source
    }

    # buffers that fed only a moved scan input
    foreach net $dropped {
      while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          break
        }
        set inst [$driver getInst]
        if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
      }
    }
  }
  utl::info FLW 765 [format "order_scan_chains_by_leaf: %d chains, hops within a clock leaf %d of %d before, %d after" \
    [llength $heads] $before $total $after]
}

# Scan hops by clock leaf: their number, the buffers between the two flops and
# the hold slack at the capture flop's scan input. With one corner loaded, the
# launch-to-capture skew is given too, without pessimism removal.
proc report_scan_hops { } {
  sta::worst_slack_cmd min
  set block [ord::get_db_block]
  set hops [dict create]
  set flops 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    if { [regexp {^(hold|HB)} [$inst getName]] || [string match HB* [[$inst getMaster] getName]] } {
      incr hold_cells
    }
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    incr flops
    set source [scan_chain_source [$inst findITerm SI]]
    if { $source eq "" || ![[$source getMaster] isSequential] } {
      continue
    }
    set buffers 0
    set net [[$inst findITerm SI] getNet]
    while { [[$net getFirstOutput] getInst] ne $source } {
      incr buffers
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set kind [expr { [[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet] ? "same leaf" : "other leaf" }]
    set skew 0.0
    if { ![catch { sta::multi_scene } multi] && !$multi } {
      set capture [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise max]
      set launch [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$source getName]/CLK] vertices] 0] rise min]
      set skew [expr { [sta::time_sta_ui [$capture arrival]] - [sta::time_sta_ui [$launch arrival]] }]
    }
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    dict lappend hops $kind [list $buffers $skew $slack]
  }
  puts [format "scan hops: %d scan flops, %d hold buffers in the design (%.2f a flop)" $flops $hold_cells \
    [expr { double($hold_cells) / $flops }]]
  dict for {kind rows} $hops {
    set count [llength $rows]
    set buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
    set skews [lsort -real [lmap row $rows { lindex $row 1 }]]
    set slacks [lsort -real [lmap row $rows { lindex $row 2 }]]
    set middle [expr { $count / 2 }]
    puts [format "scan hops, %s: %d hops, %d buffers on them, skew median %.1f ps (%.1f to %.1f), hold slack median %.1f ps, worst %.1f ps" \
      $kind $count $buffers [lindex $skews $middle] [lindex $skews 0] [lindex $skews end] \
      [lindex $slacks $middle] [lindex $slacks 0]]
  }
}
