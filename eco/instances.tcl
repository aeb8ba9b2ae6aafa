# every instance of a database (name, master, kind, placement and place) and
# every net's wiring
source [file join [file dirname [info script]] wiring.tcl]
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
  puts $stream [join [concat [list [$net getName] [$net getSigType]] [net_wiring $net $decoder]] "\t"]
}
close $stream
