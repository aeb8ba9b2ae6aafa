# Boundary skew trim on the routed top by threshold flavour, inside the analysis session of
# flow/ebr_top/slew_eco.tcl, on the extracted wires. The tree stage aims each partition's clock
# branch on estimated wires, which ordered run 015's four branches unlike the routed ones (the
# wire between a branch's two buffers took 8.1 to 14.2 ps routed where the estimate gave 5.8 to
# 9.7). Here each partition's branch cells (its delay buffers and its two branch buffers) move
# one flavour at a time, slower (LVT to RVT, SLVT to LVT) while the partition needs a later
# clock and faster (RVT to LVT, LVT to SLVT) while it needs an earlier one, taking the cell that
# centres its boundary skews best, until no swap improves them. A flavour has the same footprint
# and pins, so nothing moves and no wire changes.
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

set clock_trim_table [partition_insertion_table slow]
lassign [clock_trim_slacks] clock_trim_setup clock_trim_hold
set clock_trim_setup_floor [expr { min(0.0, $clock_trim_setup) }]
set clock_trim_hold_floor [expr { min(0.0, $clock_trim_hold) }]
set clock_trim_swapped {}
dict for {index inst} [partition_instances] {
  set registers [partition_boundary_registers $index]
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
      set original [$cell getMaster]
      set other [clock_trim_flavour [$original getName] $direction]
      if { $other eq "" } {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $other]
      lassign [partition_clock_shift $index $registers $clock_trim_table] trial_shift trial_worst
      lassign [clock_trim_slacks] trial_setup trial_hold
      $cell swapMaster $original
      if { $trial_setup < $clock_trim_setup_floor || $trial_hold < $clock_trim_hold_floor } {
        continue
      }
      if { $trial_worst < $worst - 0.05 && ($choice eq "" || $trial_worst < [lindex $choice 1]) } {
        set choice [list $cell $trial_worst $other]
      }
    }
    if { $choice eq "" } {
      break
    }
    lassign $choice cell trial_worst other
    $cell swapMaster [[ord::get_db] findMaster $other]
    if { [lsearch $clock_trim_swapped $cell] < 0 } {
      lappend clock_trim_swapped $cell
    }
    lassign [partition_clock_shift $index $registers $clock_trim_table] shift worst best pairs
    utl::info FLW 858 [format "u_part%d: %s a %s, worst boundary skew %.1f ps at SS" $index [$cell getName] $other $worst]
  }
}

lassign [clock_trim_slacks] clock_trim_setup clock_trim_hold
utl::info FLW 859 [format "after the boundary skew trim: setup %.1f ps, hold %.1f ps" $clock_trim_setup $clock_trim_hold]
utl::info FLW 860 "[llength $clock_trim_swapped] partition clock branch cells swapped for the boundary skew"
