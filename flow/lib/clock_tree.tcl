# the clock port that a clock net reaches through buffers and inverters alone, or nothing
proc clock_net_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc clock_net_ungated { net } {
  return [expr { [clock_net_root $net] ne "" }]
}

# The tree builder would give the macros a tree of their own and clock them
# well before the registers around them. Their clock pins leave the clock nets
# here, and hang_bank_clocks joins them to the register tree once it is built.
proc take_macro_clock_pins { master_name } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 770 "[llength $pins] $master_name clock pins taken off the clock net"
  return $pins
}

# Each bank clock pin gets a buffer of its own beside it, driven from the
# parent net of the ungated leaf whose buffer stands nearest the pin, so that
# the pin is clocked like the registers of that leaf. A bank pin takes as much
# as 30 flops, so it is not hung on a leaf net directly.
# A bank's two clock pins lie 0.14 um apart near its top edge. Placed at the
# pins' height, both buffers stood on the one VDD rail there, which in the
# channels under the top edge dropped 7.1 mV (1.02%, run 005) while the rails
# a row lower dropped under 1.4 mV. The buffers stand the given numbers of rows
# below their pins instead, each on a rail of its own.
proc hang_bank_clocks { pins buffer_name { rows_below {2 6} } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || ![clock_net_ungated $net] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        lappend leaves $net
        break
      }
    }
  }

  # a pin takes a leaf of the clock that its own net came from
  set index 0
  foreach entry $pins {
    lassign $entry name pin net_name
    set root [clock_net_root [$block findNet $net_name]]
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm $pin]
    lassign [$clock_iterm getAvgXY] found x y
    set nearest ""
    foreach net $leaves {
      if { [clock_net_root $net] ne $root } {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $net]
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 772 "no leaf of $root for $name/$pin"
    }
    set leaf [lindex $nearest 1]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $master "bank_clock_buffer_$index"]
    set net [odb::dbNet_create $block "bank_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    set box [$inst getBBox]
    set left [expr { [$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] - [$master getWidth] }]
    set below [lindex $rows_below [expr { $index % [llength $rows_below] }]]
    $buffer setLocation $left [expr { int($y) - $below * [$master getHeight] }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 771 "$name/$pin on bank_clock_buffer_$index from [$parent getName], beside [$leaf getName]"
    incr index
  }
}

# Insertion delay and skew of the rising edge at the register clock pins, late
# at the slow corner and early at the fast one, and the bank clock pins beside
# them. Loaded corners: slow is the latest and fast the earliest.
proc report_clock_tree { } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pins [dict create registers {} banks {}]
  foreach pin [sta::all_registers -clock_pins] {
    if { [[[$pin instance] cell] name] ne "fakeregfile_128x64" } {
      dict lappend pins registers $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_128x64"]] {
    if { [get_property $pin lib_pin_name] in {rclk wclk} } {
      dict lappend pins banks $pin
    }
  }
  dict for {kind members} $pins {
    foreach {side corner} {max "slow, late" min "fast, early"} {
      set times {}
      foreach pin $members {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if { $path ne "NULL" } {
          lappend times [sta::time_sta_ui [$path arrival]]
        }
      }
      if { [llength $times] == 0 } {
        puts "clock tree $kind ($corner): no arrivals"
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts [format "clock tree %s (%s): %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $kind $corner [llength $times] $low $high $mean [expr { $high - $low }]]
    }
  }
}

# worst and total slack, setup and hold at both corners
proc report_timing_corners { label } {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      puts [format "%s: %s %s wns %.1f ps tns %.1f ps" $label $check $corner \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
}
