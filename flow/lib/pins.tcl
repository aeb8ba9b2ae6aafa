# spread ports in the given order over [first, last] um along one die edge,
# each on a routing track of the layer
proc place_pins_along { ports edge layer first last } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]

  if { $edge in {left right} } {
    set tracks [$grid getGridY]
    set width [$tech_layer getWidth]
    set pin_size [list 0.096 [expr { double($width) / $dbu }]]
  } else {
    set tracks [$grid getGridX]
    set width [$tech_layer getWidth]
    set pin_size [list [expr { double($width) / $dbu }] 0.096]
  }

  set usable {}
  foreach track $tracks {
    if { $track >= $first * $dbu && $track <= $last * $dbu } {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if { $count > [llength $usable] / 2 } {
    utl::error FLW 720 "place_pins_along: $count pins do not fit between $first and $last um on $layer"
  }

  set step [expr { $count > 1 ? double([llength $usable] - 1) / ($count - 1) : 0 }]
  set index 0
  foreach port $ports {
    set track [lindex $usable [expr { int(round($index * $step)) }]]
    set along [expr { double($track) / $dbu }]
    switch $edge {
      left { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
      right { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
      bottom { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      top { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    incr index
  }
}

# the bits of a bus from low to high, as port names
proc bus_bits { name low high } {
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
