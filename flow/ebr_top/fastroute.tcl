source flow/ebr_top/geometry.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# long top nets stay on M4 to M7, so M2 and M3 keep half their capacity for local wiring
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.25

# the feeds to u_part0 and u_part1 hold no cells and no straps, and their broadcast needs M3
# beside M5 and M7: about 439 nets against 437 tracks of M5 and M7 in the 12 um channel, so M3
# gets its full capacity there
set placed 1
dict for {index inst} [partition_instances] {
  if { ![$inst isPlaced] } {
    set placed 0
  }
}
if { $placed } {
  foreach feed [vertical_feeds] {
    set_global_routing_region_adjustment $feed -layer M3 -adjustment 0.0
  }
}
