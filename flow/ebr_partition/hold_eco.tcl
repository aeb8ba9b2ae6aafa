# Hold repair on the routed partition by threshold flavour: the analysis that
# flow/lib/flavour_eco.tcl runs in a session of its own ahead of the final report. Each
# endpoint whose hold slack at FF on the extracted wires is under the margin has its launching
# register swapped from the LVT cell to the RVT cell of the same name, which has the same
# footprint and pins; the swaps are written for the final report's session. Run 015's routed partition
# left one scan hop at -2.2 ps at FF after the tree stage's repair had met it with 6 ps to
# spare. A hold buffer there was tried first: its detailed route, with every other wire kept,
# swept the whole partition and stood at 840,322 violations after half of its first pass.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/lib/flavour_eco.tcl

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

set_propagated_clock [all_clocks]
flavour_eco_parasitics 6_hold_eco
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
flavour_eco_write $swapped
utl::info FLW 831 "[llength $swapped] launching registers swapped to RVT; hold at FF passes on the extracted wires"
