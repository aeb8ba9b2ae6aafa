# a net's wiring as a count of steps and a checksum of its points and vias,
# or for a supply of its shapes
proc net_wiring { net decoder } {
  set steps 0
  set sum 0
  if { [$net isSpecial] } {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        incr steps
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set sum [expr { ($sum * 31 + $value) % 2147483647 }]
        }
      }
    }
    return [list $steps $sum]
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {0 0}
  }
  $decoder begin $wire
  while { [set op [$decoder next]] != 12 } {
    incr steps
    if { $op == 4 || $op == 5 } {
      lassign [$decoder getPoint] x y
      set sum [expr { ($sum * 31 + $x * 7 + $y) % 2147483647 }]
    } elseif { $op == 7 } {
      set sum [expr { ($sum * 31 + [string length [[$decoder getTechVia] getName]]) % 2147483647 }]
    } else {
      set sum [expr { ($sum * 31 + $op) % 2147483647 }]
    }
  }
  return [list $steps $sum]
}
