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
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 761 "stitch_scan_chains: no ports scan_in\[$chain\] and scan_out\[$chain\]"
    }

    if { [$scan_in getNet] eq "NULL" } {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
    scan_port_buffer $scan_in $source "scan_in_buffer_$chain"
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

    # the tie that held scan_out low goes, and the last flop drives the port
    set port_net [$scan_out getNet]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $scan_out connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    scan_port_buffer $scan_out $source "scan_out_buffer_$chain"

    lappend lengths [llength $order]
    set head [lindex $order 0]
    set tail [lindex $order end]
    lappend rows [format "%d %d %.0f %s %s" $chain [llength $order] [expr { double($wire) / $dbu }] \
      [$head getName] [$tail getName]]
    incr chain
  }

  # shared tie cells left without loads
  set removed 0
  dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }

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
