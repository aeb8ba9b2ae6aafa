# Timing repair on the routed partition by threshold flavour: the analysis that
# flow/lib/flavour_eco.tcl runs in a session of its own ahead of the final report. A flavour
# has the same footprint and pins as the cell it replaces, so nothing moves and no wire
# changes; the swaps are written for the final report's session.
#
# Setup: each endpoint whose setup slack at SS on the extracted wires is under the margin has
# the slowest RVT cell of its worst path swapped to the LVT cell of the same name, one cell at
# a time until the endpoint meets the margin; a swap that takes hold through the cell under the
# hold margin at FF is undone and the cell passed over. Revision B's ECO on run 015's
# partition missed setup at SS by 36.8 ps through the arbiter's grant, whose fanout tree of
# RVT buffers carries most of the path: one of them made LVT gave +2.4 ps on that database.
#
# Hold: each endpoint whose hold slack at FF is under the margin has its launching register
# swapped from the LVT cell to the RVT cell. Run 015's routed partition left one scan hop at
# -2.2 ps at FF after the tree stage's repair had met it with 6 ps to spare. A hold buffer
# there was tried first: its detailed route, with every other wire kept, swept the whole
# partition and stood at 840,322 violations after half of its first pass.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/lib/flavour_eco.tcl

# The flow's setup at SS on the extracted wires is the sign-off's (both -36.8 ps on Revision B's
# ECO of run 015), so setup is repaired to zero; hold keeps a margin for the difference between
# flat and stand-alone timing inside a partition.
set setup_eco_margin 0.0
set hold_eco_margin 2.0
set block [ord::get_db_block]
set db [ord::get_db]

proc hold_eco_paths { margin } {
  return [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1]
}

proc hold_eco_setup { inst } {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set path [lindex [find_timing_paths -path_delay max -corner slow -through $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if { $path ne "" && ($worst eq "" || [get_property $path slack] < $worst) } {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

proc setup_eco_paths { margin } {
  return [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1]
}

# worst hold slack at FF of the paths through a cell's outputs
proc setup_eco_hold { inst } {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay min -corner fast -through $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if { $path ne "" && ($worst eq "" || [get_property $path slack] < $worst) } {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

# the RVT cell with the largest delay on the worst setup path to an endpoint, skipping refused cells
proc setup_eco_candidate { path refused } {
  set best ""
  set best_delay -1
  set previous ""
  set start [get_full_name [get_property $path startpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # the data path only, from the launching register's clock pin on
    if { $previous eq "" && [get_full_name $pin] ne $start } {
      continue
    }
    if { $previous ne "" && [get_property $pin direction] eq "output" } {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [[$inst getMaster] getName]
      set delay [expr { $arrival - $previous }]
      if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] && [$::db findMaster $faster] ne "NULL"
           && [lsearch -exact $refused [$inst getName]] < 0 && $delay > $best_delay } {
        set best [list $inst $faster $delay]
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  return $best
}

set_propagated_clock [all_clocks]
flavour_eco_parasitics 6_timing_eco

set setup_endpoints [lmap path [setup_eco_paths $setup_eco_margin] { get_full_name [get_property $path endpoint] }]
utl::info FLW 843 "[llength $setup_endpoints] endpoints under $setup_eco_margin ps of setup slack at SS"
set setup_swapped {}
set refused {}
foreach endpoint $setup_endpoints {
  while { 1 } {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set slack [get_property $path slack]
    if { $slack >= $setup_eco_margin } {
      break
    }
    set candidate [setup_eco_candidate $path $refused]
    if { $candidate eq "" } {
      utl::error FLW 844 [format "%s: %.1f ps of setup at SS, and no RVT cell left on its path" $endpoint $slack]
    }
    lassign $candidate inst faster delay
    set slower [$inst getMaster]
    $inst swapMaster [$db findMaster $faster]
    set hold [setup_eco_hold $inst]
    if { $hold ne "" && $hold < $hold_eco_margin } {
      $inst swapMaster $slower
      lappend refused [$inst getName]
      utl::info FLW 845 [format "%s: %s a %s would leave %.1f ps of hold at FF, kept" $endpoint \
        [$inst getName] $faster $hold]
      continue
    }
    lappend setup_swapped $inst
    set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint \
      -group_path_count 1 -endpoint_path_count 1] 0] slack]
    utl::info FLW 846 [format "%s: %.1f ps at SS, %.1f ps with %s (%.1f ps on the path) a %s" $endpoint \
      $slack $after [$inst getName] $delay $faster]
  }
}
set left [setup_eco_paths 0.0]
if { [llength $left] > 0 } {
  utl::error FLW 847 "[llength $left] endpoints still miss setup at SS, worst [get_full_name [get_property [lindex $left 0] endpoint]]"
}
utl::info FLW 848 "[llength $setup_swapped] cells swapped to LVT for setup at SS"

# the endpoints by name, since a swap leaves the paths found before it invalid
set endpoints [lmap path [hold_eco_paths $hold_eco_margin] { get_full_name [get_property $path endpoint] }]
utl::info FLW 825 "[llength $endpoints] endpoints under $hold_eco_margin ps of hold slack at FF"

set swapped {}
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set slack [get_property $path slack]
  if { $slack >= $hold_eco_margin } {
    continue
  }
  set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
  set name [[$start getMaster] getName]
  if { ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] || [$db findMaster $slower] eq "NULL" } {
    utl::error FLW 826 "$endpoint: $slack ps at FF, and its launching register [$start getName] ($name) has no slower flavour"
  }
  $start swapMaster [$db findMaster $slower]
  lappend swapped $start
  set after [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint \
    -group_path_count 1 -endpoint_path_count 1] 0] slack]
  utl::info FLW 827 [format "%s: %.1f ps at FF, %.1f ps with %s a %s" $endpoint $slack $after \
    [$start getName] $slower]
}

set left [hold_eco_paths 0.0]
if { [llength $left] > 0 } {
  utl::error FLW 828 "[llength $left] endpoints still miss hold at FF, worst [get_full_name [get_property [lindex $left 0] endpoint]]"
}
foreach inst $swapped {
  set worst [hold_eco_setup $inst]
  if { $worst ne "" && $worst < 0 } {
    utl::error FLW 829 [format "setup through %s reads %.1f ps at SS after its swap" [$inst getName] $worst]
  }
  if { $worst ne "" } {
    utl::info FLW 830 [format "setup through %s: %.1f ps at SS" [$inst getName] $worst]
  }
}
flavour_eco_write [concat $setup_swapped $swapped]
utl::info FLW 831 "[llength $swapped] launching registers swapped to RVT; hold at FF passes on the extracted wires"
