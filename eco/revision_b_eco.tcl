source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

# fill out before routing, then global routing only for the nets that the patch touches
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# patch netlist from yosys: one cell a statement, pins by name
proc read_patch { path } {
  set text [read [open $path]]
  if { [regexp {\massign\M} $text] } {
    utl::error FLW 800 "$path joins nets with assign, which the ECO cannot place"
  }
  set cells {}
  foreach {- master name pins} [regexp -all -inline {\m([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      lappend connections $pin [string trim $net]
    }
    lappend cells [list $name $master $connections]
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 801 "no cells in $path"
  }
  return $cells
}

proc register_of { inst } {
  regsub {\$_[A-Z0-9_]+$} [$inst getName] {} name
  return $name
}

proc is_register { inst } {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    dict set registers [register_of $inst] $inst
  }
}

proc find_register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 802 "no register $name"
  }
  return [dict get $::registers $name]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# register behind a net, through buffers and inverters, and the inversions on the way
proc source_of { net } {
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_register $inst] } {
      return [list [register_of $inst] [expr { ($inversions + 1) % 2 }]]
    }
    if { [regexp {^INV} $master] } {
      incr inversions
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

# a load that reaches only scan inputs, directly or through hold buffers
proc scan_only { iterm } {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return 1
  }
  set inst [$iterm getInst]
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] } {
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] && ![scan_only $load] } {
          return 0
        }
      }
    }
  }
  return 1
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 803 "net $name exists already"
  }
  return $net
}

proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      return [$row getOrient]
    }
  }
  utl::error FLW 810 "no row at y $y"
}

# The free rows beside an arbiter are the placement blockage that global
# placement left above it, and the patch takes that blockage's place.
proc free_rows { center_x center_y } {
  set best {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2 - $center_x, ([$box yMin] + [$box yMax]) / 2 - $center_y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $blockage $distance]
    }
  }
  if { $best eq "" || [lindex $best 1] > 20 * [[ord::get_db_block] getDbUnitsPerMicron] } {
    utl::error FLW 811 "no free rows near ($center_x, $center_y)"
  }
  set box [[lindex $best 0] getBBox]
  return [list [lindex $best 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# scan chains from their inputs: the load of a net that leads through
# buffers to the next flop's scan input, and that flop. A strict hop has
# only scan inputs behind it, so the owed flop can take it over whole.
proc next_flop { iterm } {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return $inst
  }
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    return NULL
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] } {
      set hop [scan_hop [$output getNet] 0]
      if { $hop ne "" } {
        return [lindex $hop 1]
      }
    }
  }
  return NULL
}

proc scan_hop { net strict } {
  set hops {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && (!$strict || [scan_only $iterm]) } {
      set flop [next_flop $iterm]
      if { $flop ne "NULL" } {
        lappend hops [list $iterm $flop]
      }
    }
  }
  if { [llength $hops] > 1 } {
    utl::error FLW 820 "[$net getName] leads to [llength $hops] scan inputs"
  }
  return [lindex $hops 0]
}

proc clock_root { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      return [$net getName]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

set chains [dict create]
set chain_lengths {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set length 0
  set hop [scan_hop [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
  while { $hop ne "" } {
    set flop [lindex $hop 1]
    incr length
    dict set chains [$flop getName] $chain
    set hop [scan_hop [[$flop findITerm QN] getNet] 0]
  }
  lappend chain_lengths $length
}
if { [dict size $chains] == 0 } {
  utl::error FLW 814 "no scan chain found from the scan_in ports"
}

set patch [read_patch $::env(ECO_PATCH)]
set report [open $::env(REPORTS_DIR)/6_eco.txt w]
puts $report "scan chains of the start: [join $chain_lengths {, }] flops"
set touched {}
set used_windows {}
set added {}
set removed {}

set arbiters {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*\.u_arbiter)/rr_next\$} [$inst getName] -> prefix] } {
    lappend arbiters $prefix
  }
}
if { [llength $arbiters] != 6 } {
  utl::error FLW 804 "found [llength $arbiters] bank arbiters, expected 6"
}

# Each owed flop enters a chain of its own after a neighbour on the neighbour's
# clock leaf, so that chains stay within a flop of each other. The clock
# leaves of the arbiters hold flops of few chains, so a neighbour may sit on
# another leaf of rr_next's clock within reach of the free rows.
set reach [expr { 30 * $dbu }]
set windows [dict create]
set candidates [dict create]
foreach prefix $arbiters {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string first "$prefix/" [$inst getName]] == 0 } {
      set box [$inst getBBox]
      incr x_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y_sum [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  dict set windows $prefix [free_rows [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
  if { [llength [lsort -unique [lmap {- window} $windows { lindex $window 0 }]]] < [dict size $windows] } {
    utl::error FLW 816 "$prefix has no free rows of its own"
  }
  lassign [lindex [dict get $windows $prefix] 1] left bottom right top
  set center_x [expr { ($left + $right) / 2 }]
  set center_y [expr { ($bottom + $top) / 2 }]
  set root [clock_root [[[find_register "$prefix/rr_next"] findITerm CLK] getNet]]
  set nearest [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $chains [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y) }]
    set chain [dict get $chains [$inst getName]]
    if { $distance > $reach || ([dict exists $nearest $chain] && [lindex [dict get $nearest $chain] 0] <= $distance) } {
      continue
    }
    if { [scan_hop [[$inst findITerm QN] getNet] 1] eq "" } {
      continue
    }
    if { [clock_root [[$inst findITerm CLK] getNet]] ne $root } {
      continue
    }
    dict set nearest $chain [list $distance $inst]
  }
  dict set candidates $prefix $nearest
}

# distinct chains for the arbiters, least sum of squared distances
proc assign_chains { prefixes used } {
  if { [llength $prefixes] == 0 } {
    return [list 0 {}]
  }
  set prefix [lindex $prefixes 0]
  set best {}
  dict for {chain candidate} [dict get $::candidates $prefix] {
    if { $chain in $used } {
      continue
    }
    set rest [assign_chains [lrange $prefixes 1 end] [concat $used $chain]]
    if { $rest eq "" } {
      continue
    }
    set cost [expr { [lindex $rest 0] + pow(double([lindex $candidate 0]) / $::dbu, 2) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost [concat [list $prefix $chain] [lindex $rest 1]]]
    }
  }
  return $best
}
set assignment [assign_chains [lsort $arbiters] {}]
if { $assignment eq "" } {
  utl::error FLW 815 "no scan neighbours in distinct chains within [expr { $reach / $dbu }] um of the free rows"
}
set neighbours [dict create]
foreach {prefix chain} [lindex $assignment 1] {
  dict set neighbours $prefix [lindex [dict get $candidates $prefix $chain] 1]
}

foreach prefix [lsort $arbiters] {
  regexp {g_pair\\\[(\d)\\\]\.g_local\\\[(\d)\\\]} $prefix -> pair local
  set bank [string range $prefix 0 end-[string length .u_arbiter]]
  set rr_flop [find_register "$prefix/rr_next"]
  set rr_net [[$rr_flop findITerm QN] getNet]
  set clock_net [[$rr_flop findITerm CLK] getNet]
  set enable_net [[$rr_flop findITerm SE] getNet]

  # frozen arbiter cells, and the nets that they read
  set frozen {}
  foreach inst [$block getInsts] {
    if { [string first "$prefix/" [$inst getName]] == 0 } {
      lappend frozen $inst
    }
  }
  set inputs {}
  foreach inst $frozen {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        dict set inputs [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }

  # the arbiter's own taps of the registers that the patch reads, in the
  # polarity it wants, else the register's output
  set signals [dict create]
  set sources [dict create \
    rst_n [list reset_n_q 0] \
    head_valid\[0\] [list "g_sector\\\[[expr {2 * $pair}]\\\].g_local\\\[$local\\\].u_fifo.head_valid" 0] \
    head_valid\[1\] [list "g_sector\\\[[expr {2 * $pair + 1}]\\\].g_local\\\[$local\\\].u_fifo.head_valid" 0] \
    head_draining\[0\] [list "g_sector\\\[[expr {2 * $pair}]\\\].g_local\\\[$local\\\].u_fifo.head_draining" 0] \
    head_draining\[1\] [list "g_sector\\\[[expr {2 * $pair + 1}]\\\].g_local\\\[$local\\\].u_fifo.head_draining" 0] \
    three_quarter_n\[0\] [list "g_sector\\\[[expr {2 * $pair}]\\\].g_local\\\[$local\\\].u_fifo.occupancy\\\[3\\\]" 1] \
    three_quarter_n\[1\] [list "g_sector\\\[[expr {2 * $pair + 1}]\\\].g_local\\\[$local\\\].u_fifo.occupancy\\\[3\\\]" 1]]
  dict for {port wanted} $sources {
    foreach net [dict values $inputs] {
      if { [source_of $net] eq $wanted } {
        dict set signals $port $net
        break
      }
    }
    if { ![dict exists $signals $port] } {
      lassign $wanted register inverted
      set flop [find_register $register]
      if { !$inverted } {
        utl::error FLW 805 "$prefix reads no copy of $register"
      }
      dict set signals $port [[$flop findITerm QN] getNet]
    }
  }

  set grant_net [$block findNet "$bank.pop\\\[0\\\]"]
  if { $grant_net eq "NULL" || [string first "$prefix/" [[[driver_of $grant_net] getInst] getName]] != 0 } {
    utl::error FLW 806 "$bank.pop\[0\] is not driven from $prefix"
  }
  dict set signals grant_0 $grant_net
  dict set signals rr_next_n $rr_net

  # rr_next's frozen next-state logic goes, as far as nothing else reads it
  set old_next [[$rr_flop findITerm D] getNet]
  [$rr_flop findITerm D] disconnect
  lappend touched $old_next
  set sweep 1
  while { $sweep } {
    set sweep 0
    foreach inst $frozen {
      if { $inst in $removed || [is_register $inst] } {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          incr loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
        }
      }
      if { $loads == 0 } {
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
            lappend touched [$iterm getNet]
          }
        }
        puts $report "removed $prefix [$inst getName] [[$inst getMaster] getName]"
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set frozen [lsearch -all -inline -not -exact $frozen $inst]
        set sweep 1
        break
      }
    }
  }

  # the grant gates read favoured in place of rr_next, and the scan path
  # continues through the owed flop
  set favoured_net [new_net "$prefix/favoured_n"]
  set owed_net [new_net "$prefix/owed_n"]
  set grant_gates 0
  foreach iterm [$rr_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string first "$prefix/" [$inst getName]] == 0 } {
      $iterm disconnect
      $iterm connect $favoured_net
      incr grant_gates
    } elseif { ![scan_only $iterm] } {
      utl::error FLW 807 "[$inst getName] reads rr_next outside $prefix"
    }
  }
  if { $grant_gates != 2 } {
    utl::error FLW 808 "$prefix: $grant_gates grant gates on rr_next, expected 2"
  }
  dict set signals favoured_n $favoured_net
  dict set signals owed_n $owed_net

  # the owed flop follows its neighbour in the chain, on the neighbour's leaf
  set neighbour [dict get $neighbours $prefix]
  set neighbour_net [[$neighbour findITerm QN] getNet]
  set leaf_net [[$neighbour findITerm CLK] getNet]
  set scan_load [lindex [scan_hop $neighbour_net 1] 0]
  $scan_load disconnect
  $scan_load connect $owed_net
  set module [$rr_flop getModule]
  # The owed flop leads the grant, the partition's most critical path, and drives the
  # patch's gates and the next scan input. At rr_next's size (SDFHx1) its output edge was
  # 110 ps and its clock-to-output 107.5 ps at SS in the ECO on run 015's partition, which
  # missed setup by 36.8 ps; the largest size of the same flavour read -3.9 ps on the same
  # wires, the rest left to the final stage's flavour repair.
  regsub {^SDFHx[0-9]+_} [[$rr_flop getMaster] getName] {SDFHx4_} owed_master
  if { [$db findMaster $owed_master] eq "NULL" } {
    utl::error FLW 817 "no master $owed_master for the owed flop"
  }
  set owed_flop [odb::dbInst_create $block [$db findMaster $owed_master] "$prefix/owed\$_SDFFE_PN0P_" 0 $module]
  [$owed_flop findITerm CLK] connect $leaf_net
  [$owed_flop findITerm SE] connect $enable_net
  [$owed_flop findITerm SI] connect $neighbour_net
  [$owed_flop findITerm QN] connect $owed_net
  lappend touched $neighbour_net $leaf_net
  set rr_next_net [new_net "$prefix/rr_next_d"]
  set owed_next_net [new_net "$prefix/owed_d"]
  [$rr_flop findITerm D] connect $rr_next_net
  [$owed_flop findITerm D] connect $owed_next_net
  dict set signals rr_next_d $rr_next_net
  dict set signals owed_d $owed_next_net
  lappend added $owed_flop

  # patch cells, with their own nets inside
  set cells {}
  set inside [dict create]
  foreach cell $patch {
    lassign $cell name master connections
    regsub -all {\W+} [string trim $name _] _ name
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix/revb_[string trim $name _]" 0 $module]
    foreach {pin net_name} $connections {
      if { [dict exists $signals $net_name] } {
        set net [dict get $signals $net_name]
      } else {
        regsub -all {\W+} $net_name _ local
        set local "$prefix/revb_net_[string trim $local _]"
        if { ![dict exists $inside $local] } {
          dict set inside $local [new_net $local]
        }
        set net [dict get $inside $local]
      }
      [$inst findITerm $pin] connect $net
    }
    lappend cells $inst
    lappend added $inst
  }

  # a net of the patch that nothing drives is a port that the ECO does not know
  dict for {name net} $inside {
    if { [driver_of $net] eq "NULL" } {
      utl::error FLW 812 "$name has no driver in the patch"
    }
    lappend touched $net
  }
  lappend touched $enable_net
  dict for {port net} $signals {
    lappend touched $net
  }

  # The new cells are spread over all the free rows with even gaps, since
  # packed together their pins found no way past the wires above them.
  lassign [dict get $windows $prefix] blockage window
  odb::dbBlockage_destroy $blockage
  lassign $window left bottom right top
  set rows [expr { ($top - $bottom) / $row_height }]
  set new_cells [concat [list $owed_flop] $cells]
  set total 0
  foreach inst $new_cells {
    incr total [[$inst getMaster] getWidth]
  }
  set share [expr { $total / $rows + 1 }]
  set row_cells {}
  set row_width 0
  set rows_filled {}
  foreach inst $new_cells {
    set width [[$inst getMaster] getWidth]
    if { $row_width + $width > $share && [llength $row_cells] > 0 && [llength $rows_filled] < $rows - 1 } {
      lappend rows_filled $row_cells
      set row_cells {}
      set row_width 0
    }
    lappend row_cells $inst
    incr row_width $width
  }
  lappend rows_filled $row_cells
  set row_index 0
  foreach row_cells $rows_filled {
    set y [expr { $bottom + $row_index * $row_height }]

    # neighbouring arbiters' free rows can overlap, and the earlier one keeps the overlap
    set row_left $left
    set row_right $right
    foreach used_window $used_windows {
      lassign $used_window used_left used_bottom used_right used_top
      if { $used_bottom <= $y && $y < $used_top && $used_left < $row_right && $used_right > $row_left } {
        if { $used_left <= $row_left } {
          set row_left $used_right
        } else {
          set row_right $used_left
        }
      }
    }
    set used 0
    foreach inst $row_cells {
      incr used [[$inst getMaster] getWidth]
    }
    set free_sites [expr { (($row_right - $row_left) - $used) / $site_width }]
    if { $free_sites < 0 } {
      utl::error FLW 809 "the patch of $prefix does not fit its free rows"
    }
    set gap [expr { $free_sites / ([llength $row_cells] + 1) * $site_width }]
    set x [expr { $row_left + $gap }]
    foreach inst $row_cells {
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [expr { [[$inst getMaster] getWidth] + $gap }]
    }
    incr row_index
  }
  lappend used_windows $window
  puts $report [format "patched %s: %d cells and the owed flop in the free rows from (%.3f, %.3f) um, rr_next on %s" \
    $prefix [llength $cells] [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }] [$clock_net getName]]
  puts $report [format "  owed after %s in chain %d, on %s, %.1f um from the free rows" [$neighbour getName] \
    [dict get $chains [$neighbour getName]] [$leaf_net getName] [expr { double([lindex [dict get $candidates $prefix [dict get $chains [$neighbour getName]]] 0]) / $dbu }]]
  dict for {port net} $signals {
    puts $report "  $port [$net getName]"
  }
}

global_connect

# legalization may move only the new cells
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $added && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
check_placement -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets lose their wires and are routed again, new nets for the first time
set rerouted [dict create]
foreach net $touched {
  dict set rerouted [$net getName] $net
}
set emptied {}
dict for {name net} $rerouted {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset rerouted $name
    lappend emptied $name
  } elseif { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

foreach inst $added {
  set box [$inst getBBox]
  puts $report [format "placed %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
puts $report "rerouted [dict size $rerouted] nets: [lsort [dict keys $rerouted]]"
puts $report "removed [llength $emptied] nets: [lsort $emptied]"
close $report
set stream [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
puts $stream [join [lsort [dict keys $rerouted]] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/6_eco_removed_nets.txt w]
puts $stream [join [lsort $emptied] "\n"]
close $stream
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
