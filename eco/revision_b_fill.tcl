source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb

# The rerouted nets' wiring as the router wrote it in DEF, written into the
# database that still holds every other net's wires.
proc write_routes { def_path names } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [read [open $def_path]]
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set entries [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    if { [regexp {^\s*-\s+(\S+)} $entry -> name] } {
      dict set entries $name $entry
    }
  }

  set encoder [odb::dbWireEncoder]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || ![dict exists $entries $name] } {
      utl::error FLW 830 "net $name is missing from the database or from $def_path"
    }
    set entry [dict get $entries $name]
    set routed [string first "+ ROUTED" $entry]
    if { $routed < 0 } {
      utl::error FLW 831 "net $name has no route in $def_path"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string range $entry [expr { $routed + 8 }] end]]
    set index 0
    set x 0
    set y 0
    while { $index < [llength $tokens] } {
      set token [lindex $tokens $index]
      if { $token eq "NEW" } {
        incr index
        set token [lindex $tokens $index]
      }
      if { [$tech findLayer $token] ne "NULL" && [lindex $tokens [expr { $index + 1 }]] eq "(" } {
        $encoder newPath [$tech findLayer $token] ROUTED
        incr index
      } elseif { $token eq "(" } {
        set point {}
        incr index
        while { [lindex $tokens $index] ne ")" } {
          lappend point [lindex $tokens $index]
          incr index
        }
        incr index
        lassign $point point_x point_y extension
        if { $point_x ne "*" } {
          set x $point_x
        }
        if { $point_y ne "*" } {
          set y $point_y
        }
        if { $extension eq "" } {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      } elseif { $token eq "RECT" } {
        lassign [lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]] left bottom right top
        $encoder addRect $left $bottom $right $top
        incr index 7
      } elseif { [$tech findVia $token] ne "NULL" } {
        $encoder addTechVia [$tech findVia $token]
        incr index
      } elseif { [$block findVia $token] ne "NULL" } {
        $encoder addVia [$block findVia $token]
        incr index
      } else {
        utl::error FLW 832 "net $name: cannot read '$token' of its route"
      }
    }
    $encoder end
  }
  $encoder -delete
}

set names {}
foreach list {6_eco_nets.txt 6_eco_neighbours.txt} {
  set names [concat $names [split [string trim [read [open $::env(RESULTS_DIR)/$list]]] "\n"]]
}
set names [lsort -unique $names]
write_routes $::env(RESULTS_DIR)/6_eco_routed.def $names
utl::info FLW 833 "routes of [llength $names] nets taken from 6_eco_routed.def"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
