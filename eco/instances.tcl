# every instance of a database (name, master, kind, placement and place) and
# every net's wiring, as a count of steps and a checksum of its points and
# vias, or for the supplies of their shapes
read_db $::env(INSTANCES_DB)
set block [ord::get_db_block]

set stream [open $::env(INSTANCES_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ? "physical" : [string tolower [$master getType]] }]
  lassign [$inst getLocation] x y
  puts $stream [join [list [$inst getName] [$master getName] $kind [$inst getPlacementStatus] $x $y [$inst getOrient]] "\t"]
}
close $stream

set stream [open $::env(NETS_OUT) w]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    set boxes 0
    set sum 0
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        incr boxes
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set sum [expr { ($sum * 31 + $value) % 2147483647 }]
        }
      }
    }
    puts $stream [join [list [$net getName] [$net getSigType] $boxes $sum] "\t"]
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts $stream [join [list [$net getName] [$net getSigType] 0 0] "\t"]
    continue
  }
  $decoder begin $wire
  set steps 0
  set sum 0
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
  puts $stream [join [list [$net getName] [$net getSigType] $steps $sum] "\t"]
}
close $stream
