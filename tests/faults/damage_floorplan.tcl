# writes a copy of a placed level with one macro turned and one pin moved to the top edge
# usage: openroad -exit -no_init tests/faults/damage_floorplan.tcl with IN_DB and OUT_DB in the environment
read_db $::env(IN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "turned [$inst getName]"
    break
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    puts "moved [$bterm getName] to the top edge"
    break
  }
}

write_db $::env(OUT_DB)
