# Slew repair on the routed top by threshold flavour: the analysis that flow/lib/flavour_eco.tcl
# runs in a session of its own ahead of the final report. Each data pin whose slew at SS on the
# extracted wires is within the margin of the 320 ps limit has its net's driver swapped to the
# next faster flavour of the same cell (RVT to LVT, LVT to SLVT), which has the same footprint
# and pins; the swaps are written for the final report's session. Run 015's routed top left two pins over the limit at SS (a
# 111 um wire from a BUFx2 and a feed repeater's leg into u_part1), and repair buffers on a
# routed top had broken its routing before (run 010).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/lib/flavour_eco.tcl

set slew_eco_limit 320.0
set slew_eco_margin 10.0
set block [ord::get_db_block]
set db [ord::get_db]

# pins over the limit at SS, from the checker's own report
proc slew_eco_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew] } {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

proc slew_eco_faster { name } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [regsub "${from}\$" $name $to faster] } {
      return $faster
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
flavour_eco_parasitics 6_slew_eco

# the partitions' clock branches first, since they change the clock arrival behind every
# boundary pair (flow/ebr_top/clock_trim.tcl)
source flow/ebr_top/clock_trim.tcl

# the margin as a tighter limit for this session only; the final report and sign-off read
# the constraints as written
set_max_transition [expr { $slew_eco_limit - $slew_eco_margin }] [current_design]
set violators [slew_eco_violators]
utl::info FLW 832 "[llength $violators] pins within $slew_eco_margin ps of the $slew_eco_limit ps slew limit at SS"

set swapped {}
foreach entry $violators {
  lassign $entry name slew
  set pin [get_pins $name]
  if { [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK" } {
    utl::error FLW 833 "$name: a clock pin at $slew, which a flavour swap does not repair"
  }
  set driver ""
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [$candidate instance]]
  }
  if { $driver eq "" || $driver eq "NULL" || [lsearch $swapped $driver] >= 0 } {
    continue
  }
  set master [[$driver getMaster] getName]
  set faster [slew_eco_faster $master]
  if { $faster eq "" || [$db findMaster $faster] eq "NULL" } {
    utl::error FLW 834 "$name: its driver [$driver getName] ($master) has no faster flavour"
  }
  $driver swapMaster [$db findMaster $faster]
  lappend swapped $driver
  utl::info FLW 835 "$name: $slew at SS, driver [$driver getName] made a $faster"
}

# A pin that a faster flavour leaves within the margin stops the stage. On run 020's top a feed
# leg into u_part1 read 350.3 ps, 311.4 ps even from a BUFx6f, and 362.6 ps once routed again
# with wide wires, since its wire held most of the delay; its cure was in the placement round the
# feed's foot (run 021).
set left [slew_eco_violators]
if { [llength $left] > 0 } {
  utl::error FLW 836 "[llength $left] pins still within the margin of the slew limit at SS: $left"
}
# hold through the faster drivers
foreach inst $swapped {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay min -corner fast -through $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if { $path ne "" && [get_property $path slack] < 0 } {
      utl::error FLW 837 [format "hold through %s reads %.1f ps at FF after its swap" [$inst getName] \
        [get_property $path slack]]
    }
  }
}
flavour_eco_write [concat $clock_trim_swapped $swapped]
utl::info FLW 838 "[llength $swapped] drivers swapped to a faster flavour; slew at SS within $slew_eco_margin ps of the limit nowhere"
