# Clock skew across each partition's boundary, as the top sees it: the clock arrival at each
# of the top's registers that launch into a partition's data pins or capture from them, against
# the arrival at the partition's clock pin plus the insertion that the partition's views give to
# its registers behind that pin's bus (flow/ebr_partition/views.tcl), at the slow corner, late.
# A partition's clock shift is the delay that, added at its clock pin, centres the spread of its
# pairs' skews on zero. Run 015 put every partition's broadcast input registers 12 to 37 ps
# before the top's broadcast registers (60.2 ps at SS between one pair against 30 ps), since its
# tree aimed the pins with the views' one insertion figure (254.2 ps, about 30 ps more than the
# broadcast registers see) and its estimates ordered the four branches unlike the routed ones.

# insertion table of the partition's views at one corner: bus direction -> list of
# {slew min mean max}
proc partition_insertion_table { corner } {
  set path $::env(PARTITION_VIEWS)/ebr_partition_${corner}_insertion.txt
  if { ![file exists $path] } {
    utl::error FLW 851 "no clock insertion table $path"
  }
  set table [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 7 } {
      utl::error FLW 852 "unread line in $path: $line"
    }
    lassign $line bus direction count slew low mean high
    dict lappend table "$bus $direction" [list $slew $low $mean $high]
  }
  close $channel
  return $table
}

# min and max insertion of a bus at a clock pin slew, linear between the table's slews
proc partition_insertion_at { table key slew } {
  if { ![dict exists $table $key] } {
    utl::error FLW 853 "the insertion table has no registers behind $key"
  }
  set rows [lsort -real -index 0 [dict get $table $key]]
  set slew [expr { max([lindex $rows 0 0], min([lindex $rows end 0], $slew)) }]
  for { set index 1 } { $index < [llength $rows] } { incr index } {
    lassign [lindex $rows [expr { $index - 1 }]] slew_a low_a mean_a high_a
    lassign [lindex $rows $index] slew_b low_b mean_b high_b
    if { $slew <= $slew_b } {
      set share [expr { ($slew - $slew_a) / double($slew_b - $slew_a) }]
      return [list [expr { $low_a + $share * ($low_b - $low_a) }] [expr { $high_a + $share * ($high_b - $high_a) }]]
    }
  }
  return [lrange [lindex $rows end] 1 end]
}

proc partition_clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# the top's register clock pins across the boundary of one partition, by the partition's bus:
# bus direction -> clock pins. The netlist's connections are read once.
proc partition_boundary_registers { index } {
  set registers [dict create]
  foreach pin [get_pins u_part$index/*] {
    set name [get_property $pin lib_pin_name]
    regsub {\[[0-9]+\]$} $name {} bus
    set direction [get_property $pin direction]
    if { $bus in {clk_core scan_in scan_out scan_en VDD VSS} || $direction ni {input output} } {
      continue
    }
    if { $direction eq "input" } {
      set ends [lmap path [find_timing_paths -to $pin -path_delay max -group_path_count 100 \
        -endpoint_path_count 100] { get_property $path startpoint }]
    } else {
      set ends [lmap path [find_timing_paths -through $pin -path_delay max -group_path_count 100 \
        -endpoint_path_count 1] { get_property $path endpoint }]
    }
    foreach end $ends {
      if { [get_property $end is_port] } {
        continue
      }
      set inst [$end instance]
      if { [get_property $inst ref_name] eq "ebr_partition" } {
        continue
      }
      foreach candidate [get_pins -of_objects $inst] {
        if { [get_property $candidate is_register_clock] } {
          dict set registers "$bus $direction" [get_full_name $candidate] $candidate
        }
      }
    }
  }
  return $registers
}

# The skews of a partition's pairs, each as the partition's register's arrival less the top's
# register's: {low high pairs}. Capture less launch is that figure for the inputs and its
# negative for the outputs, so either way a pair passes when its magnitude is within the limit,
# and a delay added at the partition's clock pin adds to every one of them.
proc partition_offsets { index registers table } {
  sta::worst_slack_cmd max
  set clock_pin [get_pins u_part$index/clk_core]
  set arrival [partition_clock_arrival $clock_pin]
  set slew [get_property $clock_pin slew_max]
  set low ""
  set high ""
  set pairs 0
  dict for {key pins} $registers {
    lassign [partition_insertion_at $table $key $slew] inside_low inside_high
    foreach pin [dict values $pins] {
      set top [partition_clock_arrival $pin]
      if { $top eq "" } {
        continue
      }
      set offset_low [expr { $arrival + $inside_low - $top }]
      set offset_high [expr { $arrival + $inside_high - $top }]
      set low [expr { $low eq "" ? $offset_low : min($low, $offset_low) }]
      set high [expr { $high eq "" ? $offset_high : max($high, $offset_high) }]
      incr pairs
    }
  }
  if { $pairs == 0 } {
    utl::error FLW 854 "no register pair across u_part$index's boundary"
  }
  return [list $low $high $pairs]
}

# the delay at a partition's clock pin that centres its offsets on zero, the worst skew now
# and the worst skew after that delay: {shift worst best pairs}
proc partition_clock_shift { index registers table } {
  lassign [partition_offsets $index $registers $table] low high pairs
  return [list [expr { -($low + $high) / 2.0 }] [expr { max(abs($low), abs($high)) }] \
    [expr { ($high - $low) / 2.0 }] $pairs]
}
