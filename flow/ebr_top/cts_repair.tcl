source flow/lib/clock_tree.tcl

source flow/ebr_top/geometry.tcl
source flow/ebr_top/scan_chains.tcl

# insertion delay inside a partition at the slow corner, late, from its view
proc partition_insertion { } {
  set channel [open $::env(PARTITION_SLOW_LIB)]
  set text [read $channel]
  close $channel
  if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay] } {
    utl::error FLW 733 "no max_clock_tree_path in $::env(PARTITION_SLOW_LIB)"
  }
  return $delay
}

proc clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock arrival at the top's registers of each clock and at each partition's clock pin, with
# the insertion that the partition's view adds inside it, late at the slow corner. The
# partition's offset is that of its registers from the top's clk_core registers.
proc report_top_clock_tree { } {
  sta::worst_slack_cmd max
  set times [dict create clk_core {} clk_cfg {}]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if { $cell eq "ebr_partition" || [string match fakeregfile* $cell] } {
      continue
    }
    set clock [get_name [get_property $pin clocks]]
    set arrival [clock_arrival $pin]
    if { $arrival ne "" && [dict exists $times $clock] } {
      dict lappend times $clock $arrival
    }
  }
  dict for {clock values} $times {
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    dict set means $clock $mean
    puts [format "top %s registers (slow, late): %d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
  }
  set insertion [partition_insertion]
  foreach pin [get_pins u_part*/clk_core] {
    set arrival [clock_arrival $pin]
    puts [format "%s (slow, late): %.1f ps, with %.1f ps inside %.1f ps, %+.1f ps from the top's registers" \
      [get_full_name $pin] $arrival $insertion [expr { $arrival + $insertion }] \
      [expr { $arrival + $insertion - [dict get $means clk_core] }]]
  }
}

# Each partition clock pin gets a branch of its own from the root of the tree's macro side,
# with a buffer every spacing um along the way. The tree builder had hung two partitions on each
# of two buffers 100 um from their pins, which reached them with edges up to 288 ps at SS.
proc hang_partition_clocks { spacing_um } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set dropped {}
  dict for {index inst} [partition_instances] {
    set pin [$inst findITerm clk_core]
    set leaf_net [$pin getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set root_net [[$leaf findITerm A] getNet]
    if { [$root_net getFirstOutput] eq "NULL" } {
      utl::error FLW 735 "the clock of u_part$index comes from no buffer: [$root_net getName]"
    }
    lassign [[$root_net getFirstOutput] getAvgXY] found x1 y1
    lassign [$pin getAvgXY] found x2 y2
    set distance [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    set count [expr { max(1, int(round($distance / [dbu $spacing_um]))) }]

    # along x first, so that the bend stays in the hub
    $pin disconnect
    set source $root_net
    for { set step 1 } { $step <= $count } { incr step } {
      set along [expr { $distance * $step / $count }]
      if { $along <= abs($x2 - $x1) } {
        set x [expr { $x1 + ($x2 > $x1 ? 1 : -1) * $along }]
        set y $y1
      } else {
        set x $x2
        set y [expr { $y1 + ($y2 > $y1 ? 1 : -1) * ($along - abs($x2 - $x1)) }]
      }
      set buffer [odb::dbInst_create $block $master "partition_clock_buffer_${index}_$step"]
      set net [odb::dbNet_create $block "partition_clock_${index}_$step"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      top_scan_place $buffer [expr { int($x) }] [expr { int($y) }]
      set source $net
    }
    $pin connect $source
    if { [lsearch $dropped $leaf] < 0 } {
      lappend dropped $leaf
    }
    utl::info FLW 734 [format "u_part%d clock pin on %d buffers from %s, %.0f um" $index $count \
      [$root_net getName] [um $distance]]
  }

  # leaf buffers left without loads
  foreach leaf $dropped {
    set net [[$leaf findITerm Y] getNet]
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
  }
}

# The tree builder spreads clk_cfg's 74 sinks, half at the register port and half in the hub,
# over leaves up to 106 um wide (206 um of wire a sink on average), which broke the 60 ps clock
# slew limit. Each sink moves to the leaf buffer nearest to it.
set cfg_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [clock_net_root $net] ne "clk_cfg" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend cfg_leaves $net
      break
    }
  }
}
set moved 0
foreach leaf $cfg_leaves {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach candidate $cfg_leaves {
      lassign [[$candidate getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $candidate]
      }
    }
    if { [lindex $nearest 1] ne $leaf } {
      $iterm disconnect
      $iterm connect [lindex $nearest 1]
      incr moved
    }
  }
}
utl::info FLW 737 "$moved clk_cfg sinks moved to their nearest of [llength $cfg_leaves] leaves"

# A leaf with more than 12 sinks is halved along its longer side, the far half on a copy of its
# buffer at that half's centre, until every leaf has 12 or fewer.
proc split_clock_leaf { net sinks } {
  if { [llength $sinks] <= 12 } {
    return 0
  }
  set points [lmap iterm $sinks { concat [lrange [$iterm getAvgXY] 1 2] [list $iterm] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set points [lsort -real -index $axis $points]
  set half [expr { [llength $points] / 2 }]
  set near [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 2 }]
  set far [lrange $points $half end]

  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set name "[$driver getName]_split_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  set x 0
  set y 0
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $far_net
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  top_scan_place $buffer [expr { int($x / [llength $far]) }] [expr { int($y / [llength $far]) }]
  return [expr { 1 + [split_clock_leaf $net $near] +
    [split_clock_leaf $far_net [lmap point $far { lindex $point 2 }]] }]
}

set split 0
foreach leaf $cfg_leaves {
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend sinks $iterm
    }
  }
  incr split [split_clock_leaf $leaf $sinks]
}
utl::info FLW 736 "$split clk_cfg leaf buffers added for leaves over 12 sinks"

# muon memories on the register tree, partitions on branches of their own, and supplies of the
# tree's buffers
hang_bank_clocks $::memory_clock_pins BUFx12_ASAP7_75t_L
hang_partition_clocks 50.0
global_connect

# Port budgets count from the mean clock arrival at the registers, which is known only once the
# tree stands, so the constraints are read again. The scan enable is freed again, since shift
# paths need hold repair and the functional constraints hold it low.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock_tree
report_timing_corners "after the tree"

set_max_fanout 24 [current_design]
repair_design_helper
detailed_placement
global_connect

repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_top_clock_tree
report_timing_corners "after repair"
