# the muon lane registers of group 3 were locked only for global placement
foreach inst $::lane_register_cells {
  $inst setPlacementStatus PLACED
}
utl::info FLW 726 "released [llength $::lane_register_cells] muon lane cells of group 3"
