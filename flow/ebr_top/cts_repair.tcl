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

# A leaf with more than the limit of sinks is halved along its longer side, the far half on a copy
# of its buffer at that half's centre, until every leaf has no more.
proc split_clock_leaf { net sinks { limit 12 } } {
  if { [llength $sinks] <= $limit } {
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
  return [expr { 1 + [split_clock_leaf $net $near $limit] +
    [split_clock_leaf $far_net [lmap point $far { lindex $point 2 }] $limit] }]
}

set split 0
foreach leaf $cfg_leaves {
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend sinks $iterm
    }
  }
  incr split [split_clock_leaf $leaf $sinks 12]
}
utl::info FLW 736 "$split clk_cfg leaf buffers added for leaves over 12 sinks"

# Each clk_cfg leaf buffer then stands amid its own sinks. The tree builder left the leaf of the
# four registers at the register port's left end 83 um away from them, a leaf that no split
# touches, and its 288 um of routed wire took their edge to 61.5 ps at TT (run 013; the same
# 61.5 ps with clk_cfg's leaves split at 8 sinks in place of 12).
proc recentre_clock_leaf { net distance_um } {
  set driver [[$net getFirstOutput] getInst]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential] } {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr { $x + $sink_x }]
    set y [expr { $y + $sink_y }]
    incr count
  }
  if { $count == 0 } {
    return 0
  }
  set x [expr { int($x / $count) }]
  set y [expr { int($y / $count) }]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  if { abs($driver_x - $x) + abs($driver_y - $y) <= [dbu $distance_um] } {
    return 0
  }
  top_scan_place $driver $x $y
  return 1
}

set recentred 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [clock_net_root $net] eq "clk_cfg" } {
    incr recentred [recentre_clock_leaf $net 10.0]
  }
}
utl::info FLW 824 "$recentred clk_cfg leaf buffers moved amid their sinks"

# muon memories on the register tree, partitions on branches of their own, and supplies of the
# tree's buffers
hang_bank_clocks $::memory_clock_pins BUFx12_ASAP7_75t_L
hang_partition_clocks 50.0

# The clock leaves right of u_part3 get a repeater of their own under u_part3, halfway along,
# and the buffers that fed them across it go. In run 010 the 186 um net to group 3's muon lane
# registers came 88 ps after its driver at SS, and those registers 55.8 ps after the port
# registers' mean. The repeater's driver is chosen once the constraints are read again.
set block [ord::get_db_block]
lassign [box_um [[dict get [partition_instances] 3] getBBox]] part3_x1 part3_y1 part3_x2 part3_y2
set far_leaves {}
set far_source ""
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set leaf [[$net getFirstOutput] getInst]
  lassign [box_um [$leaf getBBox]] leaf_x
  set has_registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set has_registers 1
    }
  }
  if { $leaf_x < $part3_x2 || !$has_registers || [clock_net_root $net] ne "clk_core" } {
    continue
  }
  lappend far_leaves $leaf
  set source [[$leaf findITerm A] getNet]
  while { $source ne "NULL" && [$source getFirstOutput] ne "NULL" } {
    set driver [[$source getFirstOutput] getInst]
    lassign [box_um [$driver getBBox]] driver_x
    if { $driver_x < $part3_x1 || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if { $far_source eq "" } {
    set far_source $source
  }
}
set far_repeaters {}
if { [llength $far_leaves] > 0 } {
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] part3_clock_repeater]
  set net [odb::dbNet_create $block part3_clock_repeater_net]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $far_source
  [$repeater findITerm Y] connect $net
  set removed 0
  foreach leaf $far_leaves {
    set old [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    # buffers left without loads
    while { [llength [$old getITerms]] == 1 && [$old getFirstOutput] ne "NULL" } {
      set driver [[$old getFirstOutput] getInst]
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr removed
      set old $above
    }
  }
  top_scan_place $repeater [dbu [expr { ($part3_x1 + $part3_x2) / 2 }]] [dbu $part3_y1]
  lappend far_repeaters $repeater
  utl::info FLW 738 "[llength $far_leaves] clock leaves right of u_part3 on part3_clock_repeater, $removed buffers removed"
}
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

# A leaf of clk_core whose registers see an edge over 50 ps here is halved once, and its buffer
# moves to the middle of the half that it keeps. In run 010 one leaf of four registers read 141 ps
# after the tree stage and 60.9 ps at TT once routed, over the 60 ps limit. clk_cfg's leaves are
# left as they are, since a halved one kept its buffer 28 ps of wire from a register (85.3 ps at
# TT, run 012).
set slow_leaves 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    lappend sinks $iterm
  }
  set clock_net [get_nets -quiet [$net getName]]
  if { [llength $sinks] < 2 || $clock_net eq "" || [clock_net_root $net] ne "clk_core" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $clock_net] {
    if { [get_property $pin is_register_clock] } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  if { $worst > 50.0 } {
    incr slow_leaves [split_clock_leaf $net $sinks [expr { [llength $sinks] - 1 }]]
    set x 0
    set y 0
    set kept 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr { $x + $sink_x }]
        set y [expr { $y + $sink_y }]
        incr kept
      }
    }
    top_scan_place [[$net getFirstOutput] getInst] [expr { int($x / $kept) }] [expr { int($y / $kept) }]
  }
}
utl::info FLW 739 "$slow_leaves clock leaves halved for their edge"
estimate_parasitics -placement

# Port skew counts from the mean clock arrival at the registers behind the data ports, so each
# repeater right of u_part3 is driven from the net of the tree above it that brings its
# registers nearest that mean, through a tap beside that net's driver. The tap's net is held from
# repair, which had put a BUFx24 on the long wire.
proc mean_arrival { pins } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# registers that a data port reaches through logic alone, forward from inputs or back from outputs
proc port_registers { port_pattern forward } {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if { [string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  set registers [dict create]
  set seen [dict create]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $forward == [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $forward == [$other isOutputSignal] } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $registers]
}

set port_registers {}
foreach inst [concat [port_registers sec* 1] [port_registers mu_* 1] [port_registers lane* 0]] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend port_registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set port_mean [mean_arrival $port_registers]
utl::info FLW 747 [format "%d port registers, mean clock arrival %.1f ps" [llength $port_registers] $port_mean]

foreach repeater $far_repeaters {
  set column {}
  foreach leaf_pin [[[$repeater findITerm Y] getNet] getITerms] {
    if { [$leaf_pin isOutputSignal] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [[[[$leaf_pin getInst] findITerm Y] getNet] getName]]] {
      if { [get_property $pin is_register_clock] } {
        lappend column $pin
      }
    }
  }
  set input [[$repeater findITerm A] getNet]
  set candidates {}
  set net $input
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" && [llength $candidates] < 12 } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    lappend candidates $net
    set net [[$driver findITerm A] getNet]
  }
  # a tap beside the candidate's driver carries the long wire, so that the trunk keeps its load
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [$repeater getMaster] "[$repeater getName]_tap"]
  set tap_net [odb::dbNet_create $block "[$repeater getName]_tap_net"]
  $tap_net setSigType CLOCK
  [$repeater findITerm A] disconnect
  [$repeater findITerm A] connect $tap_net
  [$tap findITerm Y] connect $tap_net
  set best ""
  foreach candidate $candidates {
    [$tap findITerm A] connect $candidate
    lassign [[$candidate getFirstOutput] getAvgXY] found x y
    top_scan_place $tap $x $y
    estimate_parasitics -placement
    set arrival [mean_arrival $column]
    utl::info FLW 748 [format "%s from %s: its registers at %.1f ps" [$repeater getName] [$candidate getName] $arrival]
    if { $best eq "" || abs($arrival - $port_mean) < [lindex $best 0] } {
      set best [list [expr { abs($arrival - $port_mean) }] $candidate $x $y]
    }
    [$tap findITerm A] disconnect
  }
  lassign $best offset candidate x y
  [$tap findITerm A] connect $candidate
  top_scan_place $tap $x $y
  $tap_net setDoNotTouch 1
  utl::info FLW 749 "[$repeater getName] driven from [$candidate getName] through [$tap getName]"
}
estimate_parasitics -placement

# Lanes that go round a partition are repaired against a budget 25 ps tighter than the rest.
# In run 010 they met theirs at global route and missed it by 59.1 ps once routed.
set round_lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match *_hub_repeater [$inst getName]] } {
    continue
  }
  # hub repeater, strip repeater, port buffer, port
  set net [[$inst findITerm Y] getNet]
  for { set step 0 } { $step < 2 } { incr step } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set load $iterm
      }
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  foreach bterm [$net getBTerms] {
    lappend round_lanes [get_ports [$bterm getName]]
  }
}
if { [llength $round_lanes] > 0 } {
  set_output_delay {*}[at_mean_arrival clk_core] -max 495 $round_lanes
  utl::info FLW 745 "[llength $round_lanes] lanes round a partition repaired against 495 ps outside"
}

# The shift mode's hold budget of scan_en, which the functional constraints leave out. Five muon
# input registers, clocked about 50 ps after the mean, missed it by 37.2 ps at SS in run 010.
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]

# Each partition's clock is aimed at the top's registers across its boundary
# (flow/ebr_top/partition_clocks.tcl): a delay buffer goes in at the head of its branch, of the
# LVT buffer size that centres its boundary skews best, and another while that leaves more than
# 2 ps to centre and brings it closer. The routed top's final stage trims the branches by flavour
# (flow/ebr_top/clock_trim.tcl), so the buffers are LVT, in the middle of the flavours.
source flow/ebr_top/partition_clocks.tcl
set insertion_table [partition_insertion_table slow]
set delay_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} [$master getName]] } {
      lappend delay_masters $master
    }
  }
}
dict for {index inst} [partition_instances] {
  set registers [partition_boundary_registers $index]
  lassign [partition_clock_shift $index $registers $insertion_table] shift worst best pairs
  utl::info FLW 855 [format "u_part%d: %d pairs, worst boundary skew %.1f ps at SS, %.1f ps with a delay of %+.1f ps" \
    $index $pairs $worst $best $shift]
  set head [$block findInst partition_clock_buffer_${index}_1]
  set added 0
  while { $shift > 2.0 && $added < 6 } {
    set source [[$head findITerm A] getNet]
    set buffer [odb::dbInst_create $block [lindex $delay_masters 0] "partition_clock_delay_${index}_$added"]
    set net [odb::dbNet_create $block "partition_clock_delay_${index}_${added}_net"]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$head findITerm A] connect $net
    lassign [[$head findITerm A] getAvgXY] found x y
    top_scan_place $buffer $x $y
    global_connect
    estimate_parasitics -placement
    set choice ""
    foreach master $delay_masters {
      # a swap leaves the estimate of the buffer's nets out of date
      $buffer swapMaster $master
      estimate_parasitics -placement
      set trial [lindex [partition_clock_shift $index $registers $insertion_table] 0]
      if { $choice eq "" || abs($trial) < abs([lindex $choice 1]) } {
        set choice [list $master $trial]
      }
    }
    if { abs([lindex $choice 1]) >= abs($shift) } {
      # no size brings the branch closer: the buffer goes again
      [$head findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      [$head findITerm A] connect $source
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [lindex $choice 0]
    estimate_parasitics -placement
    incr added
    utl::info FLW 861 [format "u_part%d: delay buffer %s a %s, %+.1f ps from the centre" $index [$buffer getName] \
      [[lindex $choice 0] getName] [lindex $choice 1]]
    lassign [partition_clock_shift $index $registers $insertion_table] shift worst best pairs
  }
  utl::info FLW 856 [format "u_part%d: %d delay buffers, worst boundary skew %.1f ps at SS, %+.1f ps from the centre" \
    $index $added $worst $shift]
}
estimate_parasitics -placement

set_max_fanout 24 [current_design]
repair_design_helper
detailed_placement
global_connect

# The muon memories' inputs keep 10 ps of hold margin more than the rest, since one address pin
# lost 10.8 ps from these estimates to the routed top in run 010.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] \
  -filter "name == wclk || name == rclk"]
set_clock_uncertainty -hold 18 $memory_clocks
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_top_clock_tree
report_timing_corners "after repair"
