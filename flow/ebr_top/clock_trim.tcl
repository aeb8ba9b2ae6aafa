# Boundary skew trim on the routed top by threshold flavour, inside the analysis session of
# flow/ebr_top/slew_eco.tcl, on the extracted wires. The tree stage aims each partition's clock
# branch on estimated wires, which ordered run 015's four branches unlike the routed ones (the
# wire between a branch's two buffers took 8.1 to 14.2 ps routed where the estimate gave 5.8 to
# 9.7). Here the leaf buffers of the top's boundary registers move first (below), then each
# partition's branch cells (its delay buffers and its two branch buffers) move one flavour at a
# time, slower (LVT to RVT, SLVT to LVT) while the partition needs a later clock and faster
# (RVT to LVT, LVT to SLVT) while it needs an earlier one, taking the cell that centres its
# boundary skews best, until no swap improves them. A flavour has the same footprint and pins,
# so nothing moves and no wire changes.
source flow/ebr_top/geometry.tcl
source flow/ebr_top/partition_clocks.tcl

proc clock_trim_flavour { name direction } {
  set order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  foreach suffix $order {
    if { [string match "*$suffix" $name] } {
      set index [expr { [lsearch $order $suffix] + ($direction eq "slower" ? 1 : -1) }]
      if { $index < 0 || $index >= [llength $order] } {
        return ""
      }
      set other [string range $name 0 end-[string length $suffix]][lindex $order $index]
      return [expr { [[ord::get_db] findMaster $other] eq "NULL" ? "" : $other }]
    }
  }
  return ""
}

# a swap may not take setup at SS or hold at FF below zero, or below where they stood
proc clock_trim_slacks { } {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The figure that the script measure gives with a cell one flavour slower or faster, and that
# flavour: {figure flavour}, or "" when the cell has no such flavour or the swap takes setup or
# hold below its floor. The cell keeps its own flavour.
proc clock_trim_trial { cell direction measure } {
  set original [$cell getMaster]
  set other [clock_trim_flavour [$original getName] $direction]
  if { $other eq "" } {
    return ""
  }
  $cell swapMaster [[ord::get_db] findMaster $other]
  set figure [uplevel 1 $measure]
  lassign [clock_trim_slacks] trial_setup trial_hold
  $cell swapMaster $original
  if { $trial_setup < $::clock_trim_setup_floor || $trial_hold < $::clock_trim_hold_floor } {
    return ""
  }
  return [list $figure $other]
}

proc clock_trim_take { cell other } {
  $cell swapMaster [[ord::get_db] findMaster $other]
  if { [lsearch $::clock_trim_swapped $cell] < 0 } {
    lappend ::clock_trim_swapped $cell
  }
}

# the worst partition's boundary skew after its best shift, and the leaf buffers of the top's
# latest and earliest boundary registers: {spread late_driver early_driver}
proc clock_trim_top_spread { boundary table } {
  set spread 0.0
  set late ""
  set early ""
  dict for {index registers} $boundary {
    lassign [partition_clock_shift $index $registers $table] shift worst best pairs
    set spread [expr { max($spread, $best) }]
    dict for {key pins} $registers {
      foreach pin [dict values $pins] {
        set arrival [partition_clock_arrival $pin]
        if { $arrival eq "" } {
          continue
        }
        if { $late eq "" || $arrival > [lindex $late 0] } {
          set late [list $arrival $pin]
        }
        if { $early eq "" || $arrival < [lindex $early 0] } {
          set early [list $arrival $pin]
        }
      }
    }
  }
  set drivers {}
  foreach extreme [list $late $early] {
    set driver ""
    set net [[sta::sta_to_db_pin [lindex $extreme 1]] getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      set inst [[$net getFirstOutput] getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set driver $inst
      }
    }
    lappend drivers $driver
  }
  return [list $spread {*}$drivers]
}

set clock_trim_table [partition_insertion_table slow]
lassign [clock_trim_slacks] clock_trim_setup clock_trim_hold
set clock_trim_setup_floor [expr { min(0.0, $clock_trim_setup) }]
set clock_trim_hold_floor [expr { min(0.0, $clock_trim_hold) }]
set clock_trim_swapped {}
set clock_trim_boundary [dict create]
dict for {index inst} [partition_instances] {
  dict set clock_trim_boundary $index [partition_boundary_registers $index]
}

# The top's own side first. No shift of a partition's branch narrows the spread of the top's
# boundary registers, and on run 021's routed top the broadcast registers' arrivals spread over
# 48.3 ps, with four leaves about 10 ps behind the rest. The leaf buffer of the latest boundary
# register is made one flavour faster, or that of the earliest one flavour slower, whichever
# narrows the worst partition's skew more, until neither does.
lassign [clock_trim_top_spread $clock_trim_boundary $clock_trim_table] spread late early
utl::info FLW 862 [format "top boundary registers: worst boundary skew %.1f ps at SS after the best shifts" $spread]
for { set step 0 } { $step < 64 } { incr step } {
  set choice ""
  foreach {leaf direction} [list $late faster $early slower] {
    if { $leaf eq "" } {
      continue
    }
    set trial [clock_trim_trial $leaf $direction \
      { lindex [clock_trim_top_spread $clock_trim_boundary $clock_trim_table] 0 }]
    if { $trial ne "" && [lindex $trial 0] < $spread - 0.05 &&
         ($choice eq "" || [lindex $trial 0] < [lindex $choice 1]) } {
      set choice [list $leaf {*}$trial]
    }
  }
  if { $choice eq "" } {
    break
  }
  lassign $choice leaf trial other
  clock_trim_take $leaf $other
  lassign [clock_trim_top_spread $clock_trim_boundary $clock_trim_table] spread late early
  utl::info FLW 863 [format "top leaf %s a %s, worst boundary skew %.1f ps at SS after the best shifts" \
    [$leaf getName] $other $spread]
}

dict for {index inst} [partition_instances] {
  set registers [dict get $clock_trim_boundary $index]
  lassign [partition_clock_shift $index $registers $clock_trim_table] shift worst best pairs
  utl::info FLW 857 [format "u_part%d: %d pairs, worst boundary skew %.1f ps at SS, %.1f ps with a shift of %+.1f ps" \
    $index $pairs $worst $best $shift]
  set cells {}
  foreach candidate [[ord::get_db_block] getInsts] {
    if { [regexp "^partition_clock_(delay|buffer)_${index}_\[0-9\]+\$" [$candidate getName]] } {
      lappend cells $candidate
    }
  }
  while { 1 } {
    set direction [expr { $shift > 0 ? "slower" : "faster" }]
    set choice ""
    foreach cell $cells {
      set trial [clock_trim_trial $cell $direction \
        { lindex [partition_clock_shift $index $registers $clock_trim_table] 1 }]
      if { $trial ne "" && [lindex $trial 0] < $worst - 0.05 &&
           ($choice eq "" || [lindex $trial 0] < [lindex $choice 1]) } {
        set choice [list $cell {*}$trial]
      }
    }
    if { $choice eq "" } {
      break
    }
    lassign $choice cell trial_worst other
    clock_trim_take $cell $other
    lassign [partition_clock_shift $index $registers $clock_trim_table] shift worst best pairs
    utl::info FLW 858 [format "u_part%d: %s a %s, worst boundary skew %.1f ps at SS" $index [$cell getName] $other $worst]
  }
}

lassign [clock_trim_slacks] clock_trim_setup clock_trim_hold
utl::info FLW 859 [format "after the boundary skew trim: setup %.1f ps, hold %.1f ps" $clock_trim_setup $clock_trim_hold]
utl::info FLW 860 "[llength $clock_trim_swapped] clock cells swapped for the boundary skew"
